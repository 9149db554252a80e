// Sequencer against its mutant 34, under the inputs that the rest of the block can give
module miter_m34 (
  input logic        clk,
  input logic        rst_n,
  input logic        enable,
  input logic        set_valid,
  input logic        antenna_start,
  input logic        start_set,
  input logic        fill_done,
  input logic        fill_error,
  input logic        fit_done,
  input logic [10:0] out_remaining,
  input logic        out_done,
  input logic        fill_clip,
  input logic        out_clip
);

  logic [17:0] golden_out;
  logic [17:0] mutant_out;
  logic        started = 1'b0;
  logic        filling;

  sequencer golden (
    .clk (clk), .rst_n (rst_n), .test_enable (1'b0), .enable (enable), .set_valid (set_valid),
    .antenna_start (antenna_start), .start_set (start_set), .fill_done (fill_done), .fill_error (fill_error),
    .fit_done (fit_done), .out_remaining (out_remaining), .out_done (out_done), .fill_clip (fill_clip),
    .out_clip (out_clip),
    .start_allowed (golden_out[0]), .last_allowed (golden_out[1]), .fill_bank (golden_out[2]),
    .fill_set (golden_out[3]), .corr_start (golden_out[4]), .corr_bank (golden_out[5]), .corr_set (golden_out[6]),
    .out_start (golden_out[7]), .out_bank (golden_out[8]), .out_set (golden_out[9]), .out_error (golden_out[10]),
    .out_clipped (golden_out[11]), .set_busy (golden_out[13:12])
  );

  sequencer_m34 mutant (
    .clk (clk), .rst_n (rst_n), .test_enable (1'b0), .enable (enable), .set_valid (set_valid),
    .antenna_start (antenna_start), .start_set (start_set), .fill_done (fill_done), .fill_error (fill_error),
    .fit_done (fit_done), .out_remaining (out_remaining), .out_done (out_done), .fill_clip (fill_clip),
    .out_clip (out_clip),
    .start_allowed (mutant_out[0]), .last_allowed (mutant_out[1]), .fill_bank (mutant_out[2]),
    .fill_set (mutant_out[3]), .corr_start (mutant_out[4]), .corr_bank (mutant_out[5]), .corr_set (mutant_out[6]),
    .out_start (mutant_out[7]), .out_bank (mutant_out[8]), .out_set (mutant_out[9]), .out_error (mutant_out[10]),
    .out_clipped (mutant_out[11]), .set_busy (mutant_out[13:12])
  );
  assign golden_out[17:14] = '0;
  assign mutant_out[17:14] = '0;

  // An antenna starts only when the sequencer allows it, and its fill ends once, at least a cycle
  // after its start (the ingress pops a start tone only with start_allowed; the writer reports the
  // end two registers after the last tone)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      filling <= 1'b0;
    else
      filling <= (filling | antenna_start) & ~fill_done;
  end

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
    if (antenna_start) assume (golden_out[0] && !filling);
    if (fill_done) assume (filling);
    if (started) assert (golden_out == mutant_out);
  end

endmodule
