// Full-scale flag unit test
`timescale 1ns/1ps
module tb_conjugate_full_scale;
  import focsani_pkg::*;

  localparam int COUNT = 14;

  // Each row: real in, imaginary in, cosine, sine, real out, imaginary out, full scale
  // Entries of -2048 turn a part exactly, so each output lands on the value named.
  typedef struct {
    int    real_in;
    int    imag_in;
    int    cosine;
    int    sine;
    int    real_out;
    int    imag_out;
    bit    full_scale;
    string what;
  } vector_t;

  vector_t vectors [COUNT] = '{
    '{-32767, 0, -2048, 0, 32767, 0, 1'b1, "real +32767"},
    '{-32766, 0, -2048, 0, 32766, 0, 1'b0, "real +32766"},
    '{16384, 16384, -2048, -2048, -32768, 0, 1'b1, "real -32768"},
    '{16384, 16383, -2048, -2048, -32767, 1, 1'b0, "real -32767"},
    '{32767, 0, 0, -2048, 0, 32767, 1'b1, "imaginary +32767"},
    '{32766, 0, 0, -2048, 0, 32766, 1'b0, "imaginary +32766"},
    '{-32768, 0, 0, -2048, 0, -32768, 1'b1, "imaginary -32768"},
    '{-32767, 0, 0, -2048, 0, -32767, 1'b0, "imaginary -32767"},
    '{-32768, -32768, -2048, 0, 32767, 32767, 1'b1, "both saturated high"},
    '{32767, 32767, 1448, -1448, 0, 32767, 1'b1, "imaginary saturated high"},
    '{-32768, -32768, 1448, -1448, 0, -32768, 1'b1, "imaginary saturated low"},
    '{-32766, -32767, -2048, 0, 32766, 32767, 1'b1, "imaginary +32767 beside real +32766"},
    '{32767, 32767, -2048, 0, -32767, -32767, 1'b0, "both -32767"},
    '{1000, -2000, 2047, 0, 1000, -1999, 1'b0, "small"}
  };

  logic                       clk = 1'b0;
  logic                       in_valid = 1'b0;
  logic [CONJUGATE_LATENCY:1] valid = '0;
  logic signed [15:0]         real_in = '0;
  logic signed [15:0]         imag_in = '0;
  logic signed [11:0]         cosine = '0;
  logic signed [11:0]         sine = '0;
  logic signed [15:0]         real_out;
  logic signed [15:0]         imag_out;
  logic                       full_scale;
  int                         checked = 0;
  int                         flagged = 0;
  int                         errors = 0;

  always #0.452 clk = ~clk;

  conjugate_multiply dut (
    .clk        (clk),
    .enable     (in_valid | (|valid[CONJUGATE_LATENCY-1:1])),
    .real_in    (real_in),
    .imag_in    (imag_in),
    .cosine     (cosine),
    .sine       (sine),
    .real_out   (real_out),
    .imag_out   (imag_out),
    .full_scale (full_scale)
  );

  // Check each result in order
  always @(posedge clk) begin
    valid <= {valid[CONJUGATE_LATENCY-1:1], in_valid};
    if (valid[CONJUGATE_LATENCY]) begin
      if (real_out !== 16'(vectors[checked].real_out) || imag_out !== 16'(vectors[checked].imag_out)
          || full_scale !== vectors[checked].full_scale) begin
        errors++;
        $display("FAIL %s: got %0d %0d flag %b, want %0d %0d flag %b", vectors[checked].what, real_out, imag_out,
                 full_scale, vectors[checked].real_out, vectors[checked].imag_out, vectors[checked].full_scale);
      end else begin
        $display("%s: %0d %0d flag %b", vectors[checked].what, real_out, imag_out, full_scale);
      end
      flagged += int'(full_scale === 1'b1);
      checked++;
    end
  end

  // Send the vectors back to back
  initial begin
    for (int index = 0; index < COUNT; index++) begin
      @(negedge clk);
      in_valid = 1'b1;
      real_in = 16'(vectors[index].real_in);
      imag_in = 16'(vectors[index].imag_in);
      cosine = 12'(vectors[index].cosine);
      sine = 12'(vectors[index].sine);
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (CONJUGATE_LATENCY + 2) @(negedge clk);
    if (checked != COUNT) begin
      errors++;
    end
    $display("conjugate_multiply full scale: %0d checked, %0d flagged, %0d errors", checked, flagged, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $error("FAIL");
    end
    $finish;
  end

endmodule
