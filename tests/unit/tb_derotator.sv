// Derotator unit test
`timescale 1ns/1ps
module tb_derotator;
  import focsani_pkg::*;

  localparam int MAX_CASES = 64;
  localparam int BEATS = 256;
  localparam int TAG_BITS = 11;

  logic                       clk = 1'b0;
  logic                       rst_n;
  logic [31:0]                count_word [1];
  logic [15:0]                phase_words [MAX_CASES * 8];
  logic [79:0]                in_words [MAX_CASES * BEATS];
  logic [63:0]                out_words [MAX_CASES * BEATS];
  logic                       load;
  logic                       load_done;
  logic [7:0][15:0]           load_phases;
  logic                       in_valid;
  logic [1:0][31:0]           in_tones;
  logic [1:0][2:0]            in_symbols;
  logic [TAG_BITS-1:0]        in_tag;
  logic                       out_valid;
  logic [1:0][31:0]           out_tones;
  logic [TAG_BITS-1:0]        out_tag;
  logic [DEROTATOR_LATENCY:1] valid_history;
  int                         cases;
  int                         sent = 0;
  int                         checked = 0;
  int                         errors = 0;
  int                         cycle = 0;
  int                         load_cycle = 0;
  int                         load_cycles = 0;

  always #0.452 clk = ~clk;

  derotator #(
    .TAG_BITS (TAG_BITS)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .load        (load),
    .load_phases (load_phases),
    .load_done   (load_done),
    .in_valid    (in_valid),
    .in_tones    (in_tones),
    .in_symbols  (in_symbols),
    .in_tag      (in_tag),
    .out_valid   (out_valid),
    .out_tones   (out_tones),
    .out_tag     (out_tag)
  );

  // Check the latency and each beat in order
  always @(posedge clk) begin
    cycle++;
    if (load) begin
      load_cycle = cycle;
    end
    valid_history <= {valid_history[DEROTATOR_LATENCY-1:1], in_valid};
    if (out_valid !== valid_history[DEROTATOR_LATENCY]) begin
      errors++;
      if (errors < 10) begin
        $display("out_valid %b at cycle %0d, want %b", out_valid, cycle, valid_history[DEROTATOR_LATENCY]);
      end
    end
    if (out_valid) begin
      if (out_tones !== out_words[checked] || out_tag !== TAG_BITS'(checked)) begin
        errors++;
        if (errors < 10) begin
          $display("mismatch %0d: got %h tag %0d want %h", checked, out_tones, out_tag, out_words[checked]);
        end
      end
      checked++;
    end
  end

  task automatic start_load(input int test);
    for (int symbol = 0; symbol < 8; symbol++) begin
      load_phases[symbol] = phase_words[test * 8 + symbol];
    end
    load = 1'b1;
    @(negedge clk);
    load = 1'b0;
    if (load_done !== 1'b0) begin
      errors++;
      $display("load_done still high after load");
    end
  endtask

  // Load each antenna's phases, then send its beats with random gaps
  initial begin
    rst_n = 1'b1;
    #0.1;
    rst_n = 1'b0;
    $readmemh("derotator_in_count.hex", count_word);
    cases = count_word[0] / BEATS;
    $readmemh("derotator_phases.hex", phase_words, 0, cases * 8 - 1);
    $readmemh("derotator_in.hex", in_words, 0, cases * BEATS - 1);
    $readmemh("derotator_out.hex", out_words, 0, cases * BEATS - 1);
    valid_history = '0;
    load = 1'b0;
    load_phases = '0;
    in_valid = 1'b0;
    in_tones = '0;
    in_symbols = '0;
    in_tag = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    start_load(0);
    for (int test = 0; test < cases; test++) begin
      // Wait for the entries, then change the phases, which are no longer read
      while (load_done !== 1'b1) begin
        @(negedge clk);
      end
      load_cycles = cycle - load_cycle;
      load_phases = {$urandom, $urandom, $urandom, $urandom};
      for (int beat = 0; beat < BEATS; beat++) begin
        while (test > 0 && ($urandom % 4) == 0) begin
          in_valid = 1'b0;
          in_tones = {$urandom, $urandom};
          in_symbols = 6'($urandom);
          @(negedge clk);
        end
        in_valid = 1'b1;
        in_tones = in_words[sent][63:0];
        in_symbols = {in_words[sent][74:72], in_words[sent][66:64]};
        in_tag = TAG_BITS'(sent);
        sent++;
        // Load the next antenna with the last beat of this one, or after it
        if (beat == BEATS - 1 && test + 1 < cases && test % 2 == 0) begin
          start_load(test + 1);
          in_valid = 1'b0;
        end else begin
          @(negedge clk);
        end
      end
      in_valid = 1'b0;
      if (test + 1 < cases && test % 2 == 1) begin
        repeat ($urandom % 4) @(negedge clk);
        start_load(test + 1);
      end
      $display("ran %0d of %0d antennas", test + 1, cases);
    end
    repeat (DEROTATOR_LATENCY + 3) @(negedge clk);
    if (checked != cases * BEATS) begin
      errors++;
    end
    $display("derotator: %0d beats checked, %0d errors, latency %0d, load_done %0d cycles after load",
             checked, errors, DEROTATOR_LATENCY, load_cycles);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $error("FAIL");
    end
    $finish;
  end

endmodule
