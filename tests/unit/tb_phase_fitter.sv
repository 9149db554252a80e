// Fitter unit test
`timescale 1ns/1ps
module tb_phase_fitter;
  import focsani_pkg::*;

  localparam int MAX_CASES = 256;
  localparam int WORDS = 143;

  logic                  clk = 1'b0;
  logic                  rst_n;
  logic [31:0]           count_word [1];
  logic [15:0]           vectors [MAX_CASES * WORDS];
  logic [15:0]           weights [2][63];
  logic                  corr_start;
  logic                  corr_bank;
  logic                  corr_set;
  logic [1:0][1:0]       cfg_comb;
  logic                  angle_valid;
  logic [15:0]           angle;
  logic [2:0]            angle_index;
  logic                  weight_set;
  logic [5:0]            weight_index;
  logic [15:0]           weight_value;
  logic                  fit_done;
  logic [1:0][7:0][15:0] phases;
  logic [1:0][15:0]      cfo;
  logic [7:0][15:0]      other_phases;
  logic [15:0]           other_cfo;
  int                    cases;
  int                    errors = 0;
  int                    done_count = 0;
  int                    cycle = 0;
  int                    last_angle_cycle = 0;
  int                    fit_cycles = 0;

  always #0.452 clk = ~clk;

  phase_fitter dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (1'b0),
    .corr_start   (corr_start),
    .corr_bank    (corr_bank),
    .corr_set     (corr_set),
    .cfg_comb     (cfg_comb),
    .angle_valid  (angle_valid),
    .angle        (angle),
    .angle_index  (angle_index),
    .weight_set   (weight_set),
    .weight_index (weight_index),
    .weight_value (weight_value),
    .fit_done     (fit_done),
    .phases       (phases),
    .cfo          (cfo)
  );

  // Answer the weight port without a register, as the register file does
  assign weight_value = weight_index < 6'd63 ? weights[weight_set][weight_index] : 16'hxxxx;

  // Time the fit
  always @(posedge clk) begin
    cycle++;
    if (angle_valid) begin
      last_angle_cycle = cycle;
    end
    if (fit_done) begin
      done_count++;
      fit_cycles = cycle - last_angle_cycle;
    end
  end

  // Run each case: start, angles in a random order, then check both banks
  initial begin
    rst_n = 1'b1;
    #0.1;
    rst_n = 1'b0;
    $readmemh("fitter_count.hex", count_word);
    cases = count_word[0] / WORDS;
    $readmemh("fitter.hex", vectors, 0, count_word[0] - 1);
    corr_start = 1'b0;
    corr_bank = 1'b0;
    corr_set = 1'b0;
    cfg_comb = '0;
    angle_valid = 1'b0;
    angle = '0;
    angle_index = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int test = 0; test < cases; test++) begin
      int base;
      int symbols;
      int bank;
      int set;
      int order [7];
      base = test * WORDS;
      symbols = vectors[base][11:8];
      bank = vectors[base][4];
      set = vectors[base][0];
      for (int index = 0; index < 126; index++) begin
        weights[index / 63][index % 63] = vectors[base + 8 + index];
      end
      cfg_comb[set] = symbols == 2 ? COMB_2 : symbols == 4 ? COMB_4 : COMB_8;
      cfg_comb[1 - set] = 2'($urandom % 3);
      other_phases = phases[1 - bank];
      other_cfo = cfo[1 - bank];
      done_count = 0;

      // Start the antenna
      @(negedge clk);
      corr_start = 1'b1;
      corr_bank = 1'(bank);
      corr_set = 1'(set);
      @(negedge clk);
      corr_start = 1'b0;
      corr_bank = 1'($urandom);
      corr_set = 1'($urandom);

      // Shuffle the angles
      for (int index = 0; index < symbols - 1; index++) begin
        order[index] = index + 1;
      end
      for (int index = symbols - 2; index > 0; index--) begin
        int other;
        int swap;
        other = $urandom % (index + 1);
        swap = order[index];
        order[index] = order[other];
        order[other] = swap;
      end

      // Send the angles
      for (int index = 0; index < symbols - 1; index++) begin
        repeat ($urandom % 24) @(negedge clk);
        angle_valid = 1'b1;
        angle_index = 3'(order[index]);
        angle = vectors[base + order[index]];
        @(negedge clk);
        angle_valid = 1'b0;
        angle = $urandom;
        angle_index = $urandom;
      end

      // Check the fit
      repeat (80) @(negedge clk);
      if (done_count != 1) begin
        errors++;
        $display("case %0d: %0d fit_done pulses", test, done_count);
      end
      for (int symbol = 0; symbol < symbols; symbol++) begin
        if (phases[bank][symbol] !== vectors[base + 134 + symbol]) begin
          errors++;
          $display("case %0d: phase %0d got %h want %h", test, symbol, phases[bank][symbol],
                   vectors[base + 134 + symbol]);
        end
      end
      if (cfo[bank] !== vectors[base + 142]) begin
        errors++;
        $display("case %0d: cfo got %h want %h", test, cfo[bank], vectors[base + 142]);
      end
      if (phases[1 - bank] !== other_phases || cfo[1 - bank] !== other_cfo) begin
        errors++;
        $display("case %0d: the other bank changed", test);
      end
      if (test % 10 == 9) begin
        $display("ran %0d of %0d fits", test + 1, cases);
      end
    end
    $display("phase_fitter: %0d fits checked, %0d errors, fit_done %0d cycles after the last angle at comb 8",
             cases, errors, fit_cycles);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $error("FAIL");
    end
    $finish;
  end

endmodule
