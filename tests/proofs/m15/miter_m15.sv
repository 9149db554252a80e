// Bank writer against its mutant 15, with the core reset from a clk register as reset_control makes it
module miter_m15
  import focsani_pkg::*;
(
  input logic            clk,
  input logic            reset_request_n,
  input logic            in_valid,
  input tone_t           in_tone,
  input logic            fill_bank,
  input logic            fill_set,
  input logic [1:0][1:0] cfg_comb
);

  logic         core_rst_n;
  logic         started = 1'b0;
  logic         golden_valid;
  logic         golden_bank;
  logic [1:0]   golden_sram;
  logic [7:0]   golden_address;
  logic [127:0] golden_data;
  logic         golden_done;
  logic         golden_error;
  logic         mutant_valid;
  logic         mutant_bank;
  logic [1:0]   mutant_sram;
  logic [7:0]   mutant_address;
  logic [127:0] mutant_data;
  logic         mutant_done;
  logic         mutant_error;

  // The core reset changes only at clk edges
  always_ff @(posedge clk) begin
    core_rst_n <= reset_request_n;
    started <= 1'b1;
  end

  bank_writer golden (
    .clk (clk), .rst_n (core_rst_n), .test_enable (~core_rst_n), .in_valid (in_valid), .in_tone (in_tone),
    .fill_bank (fill_bank), .fill_set (fill_set), .cfg_comb (cfg_comb), .write_valid (golden_valid),
    .write_bank (golden_bank), .write_sram (golden_sram), .write_address (golden_address),
    .write_data (golden_data), .fill_done (golden_done), .fill_error (golden_error)
  );

  bank_writer_m15 mutant (
    .clk (clk), .rst_n (core_rst_n), .test_enable (~core_rst_n), .in_valid (in_valid), .in_tone (in_tone),
    .fill_bank (fill_bank), .fill_set (fill_set), .cfg_comb (cfg_comb), .write_valid (mutant_valid),
    .write_bank (mutant_bank), .write_sram (mutant_sram), .write_address (mutant_address),
    .write_data (mutant_data), .fill_done (mutant_done), .fill_error (mutant_error)
  );

  // The block starts in the core reset; the sequencer, which alone reads fill_done, is held in
  // reset with it, so fill_done counts only outside the reset. The word registers have no reset in
  // either copy and the same logic, so only the registers with a reset are compared.
  always_comb begin
    if (!started) assume (!reset_request_n);
    if (started && core_rst_n) begin
      assert (golden_done == mutant_done && golden_valid == mutant_valid && golden_error == mutant_error);
    end
  end

endmodule
