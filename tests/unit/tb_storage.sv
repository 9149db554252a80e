// Storage path unit test
`timescale 1ns/1ps
module tb_storage #(
  parameter int LANES = 2
);
  import focsani_pkg::*;

  localparam int MAX_CASES = 64;
  localparam int MAX_TONES = 65536;
  localparam int MAX_SUMS = 512;

  logic clk = 0;
  logic rst_n = 1;
  initial #1 rst_n = 0;
  always #5 clk = ~clk;

  // Writer side
  logic              in_valid = 0;
  tone_t             in_tone;
  logic              fill_bank = 0;
  logic              fill_set = 0;
  logic [1:0][1:0]   cfg_comb;
  logic [1:0][8:0]   cfg_bandwidth;
  logic              write_valid;
  logic              write_bank;
  logic [1:0]        write_sram;
  logic [7:0]        write_address;
  logic [127:0]      write_data;
  logic              fill_done;
  logic              fill_error;

  // Correlator side
  logic              corr_start = 0;
  logic              corr_bank = 0;
  logic              corr_set = 0;
  logic              pair_read_valid;
  logic              pair_read_bank;
  logic [1:0][1:0]   pair_read_sram;
  logic [1:0][7:0]   pair_read_address;
  logic [1:0][127:0] pair_read_data;
  logic              pair_read_data_valid;
  logic              pair_valid;
  logic signed [39:0] pair_re;
  logic signed [39:0] pair_im;
  logic [2:0]        pair_index;
  logic              pair_ready = 0;
  logic              corr_busy;

  // Output read side
  logic              output_read_valid = 0;
  logic              output_read_bank = 0;
  logic [1:0]        output_read_sram = 0;
  logic [7:0]        output_read_address = 0;
  logic [127:0]      output_read_data;
  logic              output_read_data_valid;

  bank_writer u_writer (
    .clk (clk), .rst_n (rst_n), .test_enable (1'b0),
    .in_valid (in_valid), .in_tone (in_tone), .fill_bank (fill_bank), .fill_set (fill_set),
    .cfg_comb (cfg_comb),
    .write_valid (write_valid), .write_bank (write_bank), .write_sram (write_sram),
    .write_address (write_address), .write_data (write_data),
    .fill_done (fill_done), .fill_error (fill_error)
  );

  tone_buffer u_buffer (
    .clk (clk), .rst_n (rst_n), .test_enable (1'b0),
    .write_valid (write_valid), .write_bank (write_bank), .write_sram (write_sram),
    .write_address (write_address), .write_data (write_data),
    .pair_read_valid (pair_read_valid), .pair_read_bank (pair_read_bank),
    .pair_read_sram (pair_read_sram), .pair_read_address (pair_read_address),
    .pair_read_data (pair_read_data), .pair_read_data_valid (pair_read_data_valid),
    .output_read_valid (output_read_valid), .output_read_bank (output_read_bank),
    .output_read_sram (output_read_sram), .output_read_address (output_read_address),
    .output_read_data (output_read_data), .output_read_data_valid (output_read_data_valid)
  );

  correlator #(.LANES (LANES)) u_correlator (
    .clk (clk), .rst_n (rst_n), .test_enable (1'b0),
    .corr_start (corr_start), .corr_bank (corr_bank), .corr_set (corr_set),
    .cfg_comb (cfg_comb), .cfg_bandwidth (cfg_bandwidth),
    .pair_read_valid (pair_read_valid), .pair_read_bank (pair_read_bank),
    .pair_read_sram (pair_read_sram), .pair_read_address (pair_read_address),
    .pair_read_data (pair_read_data), .pair_read_data_valid (pair_read_data_valid),
    .pair_valid (pair_valid), .pair_re (pair_re), .pair_im (pair_im), .pair_index (pair_index),
    .pair_ready (pair_ready), .busy (corr_busy)
  );

  logic [1:0]  case_comb [MAX_CASES];
  logic [8:0]  case_bandwidth [MAX_CASES];
  logic [31:0] case_tones [MAX_CASES];
  logic [31:0] case_sums [MAX_CASES];
  logic [31:0] tones [MAX_TONES];
  logic [79:0] sums [MAX_SUMS];

  int errors = 0;
  int case_count = 0;
  int words_checked = 0;
  int pairs_checked = 0;
  int cycle = 0;
  int ready_style = 0;

  always @(posedge clk) begin
    cycle++;
    if (cycle > 1000000) begin
      $fatal(1, "storage: FAIL, no progress after %0d cycles", cycle);
    end
  end

  function automatic int comb_symbols_of(input logic [1:0] comb);
    return comb == 2'd0 ? 2 : comb == 2'd1 ? 4 : 8;
  endfunction

  // Storage map of the specification, written out apart from the package
  function automatic void place_word(input logic [1:0] comb, input int symbol, input int word,
                                     output logic [1:0] sram, output logic [7:0] address);
    case (comb)
      2'd2: begin
        sram = 2'(symbol % 4);
        address = 8'(128 * (symbol / 4) + word);
      end
      2'd1: begin
        sram = 2'(symbol);
        address = 8'(word);
      end
      default: begin
        sram = 2'(2 * symbol + word % 2);
        address = 8'(word / 2);
      end
    endcase
  endfunction

  // Send one antenna as the ingress would, with random gaps
  task automatic fill(input int index, input logic bank, input logic set);
    logic [1:0] comb;
    logic [8:0] bandwidth;
    int symbols;
    int per_symbol;
    int first;
    comb = case_comb[index];
    bandwidth = case_bandwidth[index];
    first = int'(case_tones[index]);
    symbols = comb_symbols_of(comb);
    per_symbol = 12 * int'(bandwidth) / symbols;
    cfg_comb[set] = comb;
    cfg_bandwidth[set] = bandwidth;
    @(negedge clk);
    fill_bank = bank;
    fill_set = set;
    for (int symbol = 0; symbol < symbols; symbol++) begin
      for (int position = 0; position < per_symbol; position++) begin
        while ($urandom_range(0, 5) == 0) begin
          in_valid = 0;
          @(negedge clk);
        end
        in_valid = 1;
        in_tone.i = tones[first + symbol * per_symbol + position][15:0];
        in_tone.q = tones[first + symbol * per_symbol + position][31:16];
        in_tone.symbol = 3'(symbol);
        in_tone.position = 11'(position);
        in_tone.symbol_first = position == 0;
        in_tone.symbol_last = position == per_symbol - 1;
        in_tone.antenna_last = symbol == symbols - 1 && position == per_symbol - 1;
        in_tone.error = 0;
        @(negedge clk);
      end
    end
    in_valid = 0;
    while (!fill_done) @(negedge clk);
    if (fill_error !== 1'b0) begin
      $error("case %0d: fill_error %b", index, fill_error);
      errors++;
    end
  endtask

  // Read every word of the antenna back through the output port
  task automatic read_back(input int index, input logic bank);
    logic [1:0] comb;
    logic [8:0] bandwidth;
    int symbols;
    int per_symbol;
    int words;
    int first;
    logic [127:0] expected [$];
    comb = case_comb[index];
    bandwidth = case_bandwidth[index];
    first = int'(case_tones[index]);
    symbols = comb_symbols_of(comb);
    per_symbol = 12 * int'(bandwidth) / symbols;
    words = (per_symbol + 3) / 4;
    fork
      begin
        for (int symbol = 0; symbol < symbols; symbol++) begin
          for (int word = 0; word < words; word++) begin
            logic [127:0] packed_word;
            packed_word = '0;
            for (int slot = 0; slot < 4; slot++) begin
              if (4 * word + slot < per_symbol) begin
                packed_word[32*slot +: 32] = tones[first + symbol * per_symbol + 4 * word + slot];
              end
            end
            expected.push_back(packed_word);
            output_read_valid = 1;
            output_read_bank = bank;
            place_word(comb, symbol, word, output_read_sram, output_read_address);
            @(negedge clk);
          end
        end
        output_read_valid = 0;
      end
      begin
        int remaining;
        remaining = symbols * words;
        while (remaining > 0) begin
          @(posedge clk);
          if (output_read_data_valid) begin
            if (output_read_data !== expected[0]) begin
              $error("case %0d: stored word %h, expected %h", index, output_read_data, expected[0]);
              errors++;
            end
            void'(expected.pop_front());
            words_checked++;
            remaining--;
          end
        end
      end
    join
  endtask

  // Correlate the bank and compare each pair with the model
  task automatic correlate(input int index, input logic bank, input logic set);
    logic [1:0] comb;
    int symbols;
    int first_sum;
    int expected_pair;
    int start_cycle;
    int pass_cycles;
    comb = case_comb[index];
    first_sum = int'(case_sums[index]);
    symbols = comb_symbols_of(comb);
    @(negedge clk);
    corr_start = 1;
    corr_bank = bank;
    corr_set = set;
    start_cycle = cycle;
    @(negedge clk);
    corr_start = 0;
    expected_pair = 1;
    while (expected_pair < symbols) begin
      @(posedge clk);
      if (!corr_busy) begin
        $error("case %0d: busy low before the last pair", index);
        errors++;
      end
      if (pair_valid && pair_ready) begin
        if (pair_index !== 3'(expected_pair) || pair_re !== sums[first_sum + expected_pair - 1][79:40]
            || pair_im !== sums[first_sum + expected_pair - 1][39:0]) begin
          $error("case %0d pair %0d: got %0d (%0d, %0d), expected (%0d, %0d)", index, expected_pair, pair_index,
                 pair_re, pair_im, $signed(sums[first_sum + expected_pair - 1][79:40]),
                 $signed(sums[first_sum + expected_pair - 1][39:0]));
          errors++;
        end
        pairs_checked++;
        expected_pair++;
        pass_cycles = cycle - start_cycle;
      end
    end
    @(posedge clk);
    if (corr_busy) begin
      $error("case %0d: busy high after the last pair", index);
      errors++;
    end
    $display("storage: case %0d comb %0d bandwidth %0d correlated in %0d cycles", index, symbols,
             int'(case_bandwidth[index]), pass_cycles);
  endtask

  // Take the pair sums at random, sometimes holding them for long
  always @(negedge clk) begin
    case (ready_style)
      0: pair_ready = 1;
      1: pair_ready = $urandom_range(0, 3) == 0;
      default: pair_ready = $urandom_range(0, 40) == 0;
    endcase
  end

  initial begin
    logic [79:0] case_line [MAX_CASES];
    for (int index = 0; index < MAX_CASES; index++) case_line[index] = '0;
    $readmemh("correlator_cases.hex", case_line);
    $readmemh("correlator_tones.hex", tones);
    $readmemh("correlator_sums.hex", sums);
    for (int index = 0; index < MAX_CASES; index++) begin
      if (case_line[index] === '0) break;
      case_comb[index] = case_line[index][77:76];
      case_bandwidth[index] = case_line[index][72:64];
      case_tones[index] = case_line[index][63:32];
      case_sums[index] = case_line[index][31:0];
      case_count++;
    end
    $display("storage: LANES %0d, %0d cases", LANES, case_count);

    repeat (3) @(negedge clk);
    rst_n = 1;
    @(negedge clk);
    if ($isunknown({write_valid, fill_done, pair_read_valid, pair_read_data_valid, pair_valid, corr_busy,
                    output_read_data_valid})) begin
      $error("control output unknown after reset");
      errors++;
    end

    fill(0, 1'b0, 1'b0);
    read_back(0, 1'b0);
    for (int index = 0; index < case_count; index++) begin
      ready_style = index % 3;
      fork
        if (index + 1 < case_count) begin
          fill(index + 1, 1'((index + 1) % 2), 1'((index + 1) % 2));
          read_back(index + 1, 1'((index + 1) % 2));
        end
        correlate(index, 1'(index % 2), 1'(index % 2));
      join
    end

    $display("storage: %0d stored words and %0d pair sums checked", words_checked, pairs_checked);
    if (errors != 0 || pairs_checked == 0) begin
      $fatal(1, "storage: FAIL with %0d errors", errors);
    end
    $display("storage: PASS");
    $finish;
  end

endmodule
