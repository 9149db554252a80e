// Bank sequencer
module sequencer_m34
  import focsani_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        enable,
  input  logic        set_valid,

  input  logic        antenna_start,
  input  logic        start_set,
  input  logic        fill_done,
  input  logic        fill_error,
  input  logic        fit_done,
  input  logic [10:0] out_remaining,
  input  logic        out_done,
  input  logic        fill_clip,
  input  logic        out_clip,

  output logic        start_allowed,
  output logic        last_allowed,
  output logic        fill_bank,
  output logic        fill_set,
  output logic        corr_start,
  output logic        corr_bank,
  output logic        corr_set,
  output logic        out_start,
  output logic        out_bank,
  output logic        out_set,
  output logic        out_error,
  output logic        out_clipped,
  output logic [1:0]  set_busy
);

  bank_state_t [1:0] state;
  bank_state_t [1:0] state_next;
  logic [1:0]        bank_set;
  logic [1:0]        bank_error;
  logic [1:0]        bank_clipped;
  logic              fill_pointer;
  logic              corr_pointer;
  logic              out_pointer;
  logic              corr_go;
  logic              skip_go;
  logic              out_go;
  logic              any_corr;
  logic              any_out;
  logic              any_fill_next;
  logic              fill_pointer_next;
  logic              other_ready_for_last;

  // The state runs ungated, so the scan enable has no gate to drive here
  logic unused_test_enable;
  assign unused_test_enable = test_enable;

  // Pass starts
  assign any_corr = (state[0] == BANK_CORR) | (state[1] == BANK_CORR);
  assign any_out  = (state[0] == BANK_OUT) | (state[1] == BANK_OUT);
  assign corr_go  = (state[corr_pointer] == BANK_FULL) & ~bank_error[corr_pointer] & ~any_corr;
  assign skip_go  = (state[corr_pointer] == BANK_FULL) & bank_error[corr_pointer];
  assign out_go   = (state[out_pointer] == BANK_READY) & ~any_out;

  // Next bank states
  always_comb begin
    state_next = state;

    if (antenna_start) begin
      state_next[fill_pointer] = BANK_FILL;
    end

    if (fill_done) begin
      state_next[fill_pointer] = BANK_FULL;
    end

    if (corr_go) begin
      state_next[1][1] = 1'b0;
      state_next[corr_pointer] = BANK_CORR;
    end

    if (skip_go) begin
      state_next[corr_pointer] = BANK_READY;
    end

    if (fit_done & (state[corr_pointer] == BANK_CORR)) begin
      state_next[corr_pointer] = BANK_READY;
    end

    if (out_go) begin
      state_next[out_pointer] = BANK_OUT;
    end

    if (out_done & (state[out_pointer] == BANK_OUT)) begin
      state_next[out_pointer] = BANK_FREE;
    end
  end

  assign any_fill_next     = (state_next[0] == BANK_FILL) | (state_next[1] == BANK_FILL);
  assign fill_pointer_next = fill_pointer ^ fill_done;

  // Bank states and pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= {BANK_FREE, BANK_FREE};
      fill_pointer <= 1'b0;
      corr_pointer <= 1'b0;
      out_pointer  <= 1'b0;
    end else begin
      state <= state_next;

      fill_pointer <= fill_pointer_next;

      if (skip_go | (fit_done & (state[corr_pointer] == BANK_CORR))) begin
        corr_pointer <= ~corr_pointer;
      end

      if (out_done & (state[out_pointer] == BANK_OUT)) begin
        out_pointer <= ~out_pointer;
      end
    end
  end

  // Set and error of each bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_set   <= 2'b00;
      bank_error <= 2'b00;
    end else begin
      if (antenna_start) begin
        bank_set[fill_pointer]   <= start_set;
        bank_error[fill_pointer] <= 1'b0;
      end

      if (fill_done) begin
        bank_error[fill_pointer] <= fill_error;
      end
    end
  end

  // Clip flag of each bank
  // The fill side flags the bank being filled and the output side the bank being sent, because at full
  // load the two passes run on different antennas. A set wins over the clear of the same bank.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_clipped <= 2'b00;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if ((fill_clip & (fill_pointer == 1'(bank))) | (out_clip & (out_pointer == 1'(bank)))) begin
          bank_clipped[bank] <= 1'b1;
        end else if (antenna_start & (fill_pointer == 1'(bank))) begin
          bank_clipped[bank] <= 1'b0;
        end
      end
    end
  end

  // Pass start pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_start <= 1'b0;
      out_start  <= 1'b0;
    end else begin
      corr_start <= corr_go;
      out_start  <= out_go;
    end
  end

  // Antenna start and last-tone permissions
  assign other_ready_for_last = (state[~fill_pointer] == BANK_FREE)
                              | ((state[~fill_pointer] == BANK_OUT) & (out_remaining <= 11'(LAST_TONE_BEATS)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_allowed <= 1'b0;
      last_allowed  <= 1'b0;
    end else begin
      start_allowed <= enable & set_valid & (state_next[fill_pointer_next] == BANK_FREE) & ~any_fill_next;
      last_allowed  <= other_ready_for_last;
    end
  end

  // The ingress registers its first tone, so the bank's set is loaded before it arrives
  assign fill_bank = fill_pointer;
  assign fill_set  = bank_set[fill_pointer];

  assign corr_bank = corr_pointer;
  assign corr_set  = bank_set[corr_pointer];

  assign out_bank  = out_pointer;
  assign out_set   = bank_set[out_pointer];
  assign out_error = bank_error[out_pointer];
  assign out_clipped = bank_clipped[out_pointer];

  // Sets held by banks
  always_comb begin
    set_busy = 2'b00;
    for (int bank = 0; bank < 2; bank++) begin
      if (state[bank] != BANK_FREE) begin
        set_busy[bank_set[bank]] = 1'b1;
      end
    end
  end

endmodule
