// Reference generator and descrambler unit test
`timescale 1ns/1ps
module tb_zc_descrambler;
  import focsani_pkg::*;

  localparam int MAX_COUNT = 32768;

  logic               clk = 1'b0;
  logic               rst_n;
  logic [31:0]        count_word [1];
  logic [127:0]       vectors [MAX_COUNT];
  logic [39:0]        config_words [6];
  logic [1:0][39:0]   cfg_zc_phase;
  logic [1:0][39:0]   cfg_zc_step;
  logic [1:0][39:0]   cfg_zc_delta;
  logic               fill_set;
  logic               in_valid;
  tone_t              in_tone;
  logic               reference_valid;
  tone_t              reference_tone;
  logic signed [11:0] reference_cosine;
  logic signed [11:0] reference_sine;
  logic               out_valid;
  tone_t              out_tone;
  int                 count;
  int                 sent = 0;
  int                 reference_checked = 0;
  int                 checked = 0;
  int                 errors = 0;

  always #0.452 clk = ~clk;

  zc_generator u_reference (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (1'b0),
    .fill_set     (fill_set),
    .cfg_zc_phase (cfg_zc_phase),
    .cfg_zc_step  (cfg_zc_step),
    .cfg_zc_delta (cfg_zc_delta),
    .in_valid     (in_valid),
    .in_tone      (in_tone),
    .out_valid    (reference_valid),
    .out_tone     (reference_tone),
    .out_cosine   (reference_cosine),
    .out_sine     (reference_sine)
  );

  descrambler u_descrambler (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .in_valid    (reference_valid),
    .in_tone     (reference_tone),
    .in_cosine   (reference_cosine),
    .in_sine     (reference_sine),
    .out_valid   (out_valid),
    .out_tone    (out_tone)
  );

  function automatic tone_t unpack(input logic [127:0] word);
    tone_t tone;
    tone.i = word[95:80];
    tone.q = word[79:64];
    tone.symbol = word[122:120];
    tone.position = word[106:96];
    tone.symbol_first = word[126];
    tone.symbol_last = word[125];
    tone.antenna_last = word[124];
    tone.error = word[123];
    return tone;
  endfunction

  // Check the reference and the descrambled tone in order
  always @(posedge clk) begin
    if (reference_valid) begin
      if (reference_tone !== unpack(vectors[reference_checked])
          || reference_cosine !== vectors[reference_checked][59:48]
          || reference_sine !== vectors[reference_checked][43:32]) begin
        errors++;
        if (errors < 10) begin
          $display("reference mismatch %0d: got %h %h %h want %h", reference_checked, reference_tone,
                   reference_cosine, reference_sine, vectors[reference_checked]);
        end
      end
      reference_checked++;
    end
    if (out_valid) begin
      tone_t expected;
      expected = unpack(vectors[checked]);
      expected.i = vectors[checked][31:16];
      expected.q = vectors[checked][15:0];
      if (out_tone !== expected) begin
        errors++;
        if (errors < 10) begin
          $display("descrambler mismatch %0d: got %h want %h", checked, out_tone, expected);
        end
      end
      checked++;
    end
  end

  // Send the tones with random gaps
  initial begin
    rst_n = 1'b1;
    #0.1;
    rst_n = 1'b0;
    $readmemh("reference_count.hex", count_word);
    count = count_word[0];
    $readmemh("reference.hex", vectors, 0, count - 1);
    $readmemh("reference_config.hex", config_words);
    for (int set = 0; set < 2; set++) begin
      cfg_zc_phase[set] = config_words[3 * set];
      cfg_zc_step[set] = config_words[3 * set + 1];
      cfg_zc_delta[set] = config_words[3 * set + 2];
    end
    in_valid = 1'b0;
    in_tone = '0;
    fill_set = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    while (sent < count) begin
      @(negedge clk);
      in_valid = ($urandom % 8) != 0;
      if (in_valid) begin
        fill_set = vectors[sent][127];
        in_tone = unpack(vectors[sent]);
        sent++;
        if (sent % 2000 == 0) begin
          $display("sent %0d of %0d tones", sent, count);
        end
      end else begin
        in_tone = tone_t'({$urandom, $urandom});
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (8) @(negedge clk);
    if (checked != count || reference_checked != count) begin
      errors++;
    end
    $display("zc_generator and descrambler: %0d and %0d checked, %0d errors", reference_checked, checked, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $error("FAIL");
    end
    $finish;
  end

endmodule
