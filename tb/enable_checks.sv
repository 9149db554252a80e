// Tone buffer enable checks
`timescale 1ns/1ps

module tone_buffer_enable_checks (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,

  input  logic            write_valid,
  input  logic            write_bank,
  input  logic [1:0]      write_sram,
  input  logic            pair_read_valid,
  input  logic            pair_read_bank,
  input  logic [1:0][1:0] pair_read_sram,
  input  logic            output_read_valid,
  input  logic            output_read_bank,
  input  logic [1:0]      output_read_sram,

  input  logic [1:0][3:0] sram_ce,
  input  logic [1:0][3:0] sram_we,
  input  logic            gated_clk,
  input  logic [1:0]      sram_clk,
  input  logic [1:0][3:0] capture_clk
);

  logic            request;
  logic            read;
  logic [1:0][3:0] named;
  logic [1:0][3:0] write_named;

  logic            request_last;
  logic [2:0]      read_history;
  logic [1:0][3:0] named_last;
  logic [1:0][3:0] write_named_last;
  logic [1:0][3:0] read_only_second;

  logic            root_expected;
  logic [1:0]      sram_gate_expected;
  logic [1:0][3:0] capture_gate_expected;

  logic            root_toggle = 1'b0;
  logic            root_seen;
  logic            root_due;

  // Report the checks in each run's log
  initial begin
    $display("ENABLE CHECKS on %m");
  end

  // Decode the requests at the ports
  // An access is one word that a request port names: a write, either word of a
  // pair read, or an output read. The decode is from the ports alone, so that a
  // fault in the tone buffer's own hit and access terms shows.
  assign request = write_valid | pair_read_valid | output_read_valid;
  assign read = pair_read_valid | output_read_valid;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int index = 0; index < 4; index++) begin
        write_named[bank][index] = write_valid && write_bank == bank[0] && write_sram == index[1:0];
        named[bank][index] = write_named[bank][index]
                           || (pair_read_valid && pair_read_bank == bank[0] && pair_read_sram[0] == index[1:0])
                           || (pair_read_valid && pair_read_bank == bank[0] && pair_read_sram[1] == index[1:0])
                           || (output_read_valid && output_read_bank == bank[0] && output_read_sram == index[1:0]);
      end
    end
  end

  // Keep the requests of the last three cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_last <= 1'b0;
      read_history <= '0;
      named_last <= '0;
      write_named_last <= '0;
      read_only_second <= '0;
    end else begin
      request_last <= request;
      read_history <= {read_history[1:0], read};
      named_last <= named;
      write_named_last <= write_named;
      read_only_second <= named_last & ~write_named_last;
    end
  end

  // Open each gate only for the accesses that its registers take
  // The root gate serves a request in its cycle, the channel registers in the
  // next, the capture registers in the one after and the read valid delay up to
  // the third. The test enable opens every gate, in scan and during the core
  // reset.
  assign root_expected = test_enable | request | request_last | read_history[1] | read_history[2];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      sram_gate_expected[bank] = test_enable | (|named_last[bank]);
      for (int index = 0; index < 4; index++) begin
        capture_gate_expected[bank][index] = test_enable | read_only_second[bank][index];
      end
    end
  end

  // Count each gated clock's edges by a toggle
  // On every clk edge the toggle's last value and the expected opening are
  // registered, and the next edge compares them, after the gated clock's own
  // registers have settled.
  always_ff @(posedge gated_clk) begin
    root_toggle <= ~root_toggle;
  end

  always_ff @(posedge clk) begin
    root_seen <= root_toggle;
    root_due <= root_expected;
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (root_toggle != root_seen) == root_due)
  else $error("tone buffer root gate: %s at the edge before, against the requests of the last three cycles",
              root_due ? "shut" : "open");

  for (genvar bank = 0; bank < 2; bank++) begin : g_sram_gate
    logic sram_toggle = 1'b0;
    logic sram_seen;
    logic sram_due;

    always_ff @(posedge sram_clk[bank]) begin
      sram_toggle <= ~sram_toggle;
    end

    always_ff @(posedge clk) begin
      sram_seen <= sram_toggle;
      sram_due <= sram_gate_expected[bank];
    end

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      (sram_toggle != sram_seen) == sram_due)
    else $error("bank %0d SRAM gate: %s at the edge before, against the accesses of the cycle before it",
                bank, sram_due ? "shut" : "open");
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_capture_bank
    for (genvar index = 0; index < 4; index++) begin : g_capture_index
      logic capture_toggle = 1'b0;
      logic capture_seen;
      logic capture_due;

      always_ff @(posedge capture_clk[bank][index]) begin
        capture_toggle <= ~capture_toggle;
      end

      always_ff @(posedge clk) begin
        capture_seen <= capture_toggle;
        capture_due <= capture_gate_expected[bank][index];
      end

      assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        (capture_toggle != capture_seen) == capture_due)
      else $error("capture gate b%0d_%0d: %s at the edge before, against the reads two cycles before it",
                  bank, index, capture_due ? "shut" : "open");
    end
  end

  // Enable each SRAM only in the cycle after a request names it
  for (genvar bank = 0; bank < 2; bank++) begin : g_sram_check
    for (genvar index = 0; index < 4; index++) begin : g_index
      assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        sram_ce[bank][index] == named_last[bank][index])
      else $error("SRAM b%0d_%0d: ce_in %b with %s access requested the cycle before",
                  bank, index, sram_ce[bank][index], named_last[bank][index] ? "an" : "no");

      assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        sram_we[bank][index] == write_named_last[bank][index])
      else $error("SRAM b%0d_%0d: we_in %b with %s write requested the cycle before",
                  bank, index, sram_we[bank][index], write_named_last[bank][index] ? "a" : "no");
    end
  end

  // Hold every gate open during the core reset
  // Registers behind a shut gate would miss the reset's effect in a simulator
  // that sees no clock edge, so the core reset raises the test enable.
  assert property (@(posedge clk) rst_n === 1'b0 |-> test_enable === 1'b1)
  else $error("tone buffer test enable low during the core reset");

endmodule

bind tone_buffer tone_buffer_enable_checks u_enable_checks (
  .clk               (clk),
  .rst_n             (rst_n),
  .test_enable       (test_enable),
  .write_valid       (write_valid),
  .write_bank        (write_bank),
  .write_sram        (write_sram),
  .pair_read_valid   (pair_read_valid),
  .pair_read_bank    (pair_read_bank),
  .pair_read_sram    (pair_read_sram),
  .output_read_valid (output_read_valid),
  .output_read_bank  (output_read_bank),
  .output_read_sram  (output_read_sram),
  .sram_ce           (sram_ce),
  .sram_we           (sram_we),
  .gated_clk         (gated_clk),
  .sram_clk          (sram_clk),
  .capture_clk       (capture_clk)
);
