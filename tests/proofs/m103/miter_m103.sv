// Phase fitter against its mutant 103, under the sequencer, with cfo read as the interleaver reads it
module miter_m103 (
  input logic             clk,
  input logic             rst_n,
  input logic             enable,
  input logic             set_valid,
  input logic             antenna_start,
  input logic             start_set,
  input logic             fill_done,
  input logic             fill_error,
  input logic [10:0]      out_remaining,
  input logic             out_done,
  input logic [1:0][1:0]  cfg_comb,
  input logic             angle_valid,
  input logic [15:0]      angle,
  input logic [2:0]       angle_index,
  input logic [15:0]      weight_value,
  input logic [15:0]      free_saturated
);

  logic                  start_allowed;
  logic                  corr_start;
  logic                  corr_bank;
  logic                  corr_set;
  logic                  out_start;
  logic                  out_bank;
  logic                  out_error;
  logic                  fit_done;
  logic                  mutant_fit_done;
  logic                  weight_set;
  logic                  mutant_weight_set;
  logic [5:0]            weight_index;
  logic [5:0]            mutant_weight_index;
  logic [1:0][7:0][15:0] phases;
  logic [1:0][7:0][15:0] mutant_phases;
  logic [1:0][15:0]      cfo;
  logic [1:0][15:0]      mutant_cfo;
  logic                  started = 1'b0;
  logic                  filling;

  sequencer u_sequencer (
    .clk (clk), .rst_n (rst_n), .test_enable (1'b0), .enable (enable), .set_valid (set_valid),
    .antenna_start (antenna_start), .start_set (start_set), .fill_done (fill_done), .fill_error (fill_error),
    .fit_done (fit_done), .out_remaining (out_remaining), .out_done (out_done), .fill_clip (1'b0),
    .out_clip (1'b0),
    .start_allowed (start_allowed), .last_allowed (), .fill_bank (), .fill_set (), .corr_start (corr_start),
    .corr_bank (corr_bank), .corr_set (corr_set), .out_start (out_start), .out_bank (out_bank), .out_set (),
    .out_error (out_error), .out_clipped (), .set_busy ()
  );

  // One fitter holds both the RTL's cfo and the mutant's, since cfo feeds nothing inside it; the
  // value stored is cut loose, since only when it is stored and read matters
  phase_fitter_both u_fitter (
    .clk (clk), .rst_n (rst_n), .test_enable (~rst_n), .corr_start (corr_start), .corr_bank (corr_bank),
    .corr_set (corr_set), .cfg_comb (cfg_comb), .angle_valid (angle_valid), .angle (angle),
    .angle_index (angle_index), .weight_set (), .weight_index (), .weight_value (weight_value),
    .fit_done (fit_done), .phases (), .cfo (cfo), .mutant_cfo (mutant_cfo),
    .free_saturated (free_saturated)
  );

  // The same environment as the sequencer's proof of mutant 34
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      filling <= 1'b0;
    else
      filling <= (filling | antenna_start) & ~fill_done;
  end

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // The interleaver takes cfo[out_bank] at out_start, and nothing else reads cfo
  always_comb begin
    if (!started) assume (!rst_n);
    if (antenna_start) assume (start_allowed && !filling);
    if (fill_done) assume (filling);
    if (started) begin
      if (out_start && !out_error) assert (cfo[out_bank] == mutant_cfo[out_bank]);
    end
  end

endmodule
