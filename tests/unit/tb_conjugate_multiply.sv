// Conjugate product unit test
`timescale 1ns/1ps
module tb_conjugate_multiply;
  import focsani_pkg::*;

  localparam int MAX_COUNT = 32768;

  logic                       clk = 1'b0;
  logic [31:0]                count_word [1];
  logic [95:0]                vectors [MAX_COUNT];
  logic                       enable;
  logic                       in_valid;
  logic [CONJUGATE_LATENCY:1] valid;
  logic signed [15:0]         real_in;
  logic signed [15:0]         imag_in;
  logic signed [11:0]         cosine;
  logic signed [11:0]         sine;
  logic signed [15:0]         real_out;
  logic signed [15:0]         imag_out;
  int                         count;
  int                         sent = 0;
  int                         checked = 0;
  int                         errors = 0;

  always #0.452 clk = ~clk;

  conjugate_multiply dut (
    .clk      (clk),
    .enable   (enable),
    .real_in  (real_in),
    .imag_in  (imag_in),
    .cosine   (cosine),
    .sine     (sine),
    .real_out (real_out),
    .imag_out (imag_out)
  );

  // Keep loading while a product is in flight, as the units do
  assign enable = in_valid | (|valid[CONJUGATE_LATENCY-1:1]);

  // Check each result in order
  always @(posedge clk) begin
    valid <= {valid[CONJUGATE_LATENCY-1:1], in_valid};
    if (valid[CONJUGATE_LATENCY]) begin
      if (real_out !== vectors[checked][31:16] || imag_out !== vectors[checked][15:0]) begin
        errors++;
        if (errors < 10) begin
          $display("mismatch %0d: got %h %h want %h %h", checked, real_out, imag_out,
                   vectors[checked][31:16], vectors[checked][15:0]);
        end
      end
      checked++;
    end
  end

  // Send the vectors with random gaps
  initial begin
    $readmemh("conjugate_count.hex", count_word);
    count = count_word[0];
    $readmemh("conjugate.hex", vectors, 0, count - 1);
    valid = '0;
    in_valid = 1'b0;
    real_in = '0;
    imag_in = '0;
    cosine = '0;
    sine = '0;
    while (sent < count) begin
      @(negedge clk);
      in_valid = ($urandom % 4) != 0;
      if (in_valid) begin
        real_in = vectors[sent][95:80];
        imag_in = vectors[sent][79:64];
        cosine = vectors[sent][59:48];
        sine = vectors[sent][43:32];
        sent++;
        if (sent % 5000 == 0) begin
          $display("sent %0d of %0d vectors", sent, count);
        end
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (CONJUGATE_LATENCY + 2) @(negedge clk);
    if (checked != count) begin
      errors++;
    end
    $display("conjugate_multiply: %0d checked, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $error("FAIL");
    end
    $finish;
  end

endmodule
