// Bank writer
module bank_writer_m15
  import focsani_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,

  input  logic            in_valid,
  input  tone_t           in_tone,
  input  logic            fill_bank,
  input  logic            fill_set,
  input  logic [1:0][1:0] cfg_comb,

  output logic            write_valid,
  output logic            write_bank,
  output logic [1:0]      write_sram,
  output logic [7:0]      write_address,
  output logic [127:0]    write_data,
  output logic            fill_done,
  output logic            fill_error
);

  logic       gated_clk;
  logic [1:0] lane;
  logic [8:0] word;
  logic [1:0] comb;
  logic       word_end;
  logic       antenna_end;

  // Gate the clock while idle
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (in_valid | write_valid | antenna_end | fill_done),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  assign lane = in_tone.position[1:0];
  assign word = in_tone.position[10:2];
  assign comb = cfg_comb[fill_set];
  assign word_end = in_valid & ((lane == 2'd3) | in_tone.symbol_last);

  // Pack the tones, clearing the rest of the word on its first tone
  // The packed word doubles as the write data, because the buffer takes it at the
  // end of the write cycle, the same edge at which the next tone is packed.
  always_ff @(posedge gated_clk) begin
    if (in_valid) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (lane == slot[1:0]) begin
          write_data[32*slot +: 32] <= {in_tone.q, in_tone.i};
        end else if (lane == 2'd0) begin
          write_data[32*slot +: 32] <= '0;
        end
      end
    end
  end

  // Place the finished word
  always_ff @(posedge gated_clk) begin
    if (word_end) begin
      write_bank <= fill_bank;
      write_sram <= word_sram(comb, in_tone.symbol, word);
      write_address <= word_address(comb, in_tone.symbol, word);
    end
  end

  // fill_done without its reset
  always_ff @(posedge gated_clk) begin
    fill_done <= antenna_end;
  end

  // Report the antenna after its last word
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      antenna_end <= 1'b0;
      fill_error <= 1'b0;
    end else begin
      write_valid <= word_end;
      antenna_end <= in_valid & in_tone.antenna_last;

      if (in_valid & in_tone.antenna_last) begin
        fill_error <= in_tone.error;
      end
    end
  end

endmodule
