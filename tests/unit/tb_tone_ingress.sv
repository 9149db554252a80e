// Tone ingress unit test
`timescale 1ns/1ps
module tb_tone_ingress;
  import focsani_pkg::*;

  logic clk = 0;
  logic rst_n = 1;
  initial #1 rst_n = 0;
  always #5 clk = ~clk;

  logic            tone_valid = 0;
  logic [15:0]     tone_i = 0;
  logic [15:0]     tone_q = 0;
  logic [2:0]      tone_symbol = 0;
  logic [11:0]     tone_index = 0;
  logic            tone_last = 0;
  logic            tone_ready;
  logic            start_allowed = 0;
  logic            last_allowed = 0;
  logic            committed_set = 0;
  logic [1:0][1:0] cfg_comb;
  logic [1:0][8:0] cfg_bandwidth;
  logic            antenna_start;
  logic            start_set;
  logic            out_valid;
  tone_t           out_tone;
  logic            event_discard;
  logic [1:0]      held_sets;

  tone_ingress dut (
    .clk (clk), .rst_n (rst_n), .test_enable (1'b0),
    .tone_valid (tone_valid), .tone_i (tone_i), .tone_q (tone_q), .tone_symbol (tone_symbol),
    .tone_index (tone_index), .tone_last (tone_last), .tone_ready (tone_ready),
    .start_allowed (start_allowed), .last_allowed (last_allowed), .committed_set (committed_set),
    .cfg_comb (cfg_comb), .cfg_bandwidth (cfg_bandwidth),
    .antenna_start (antenna_start), .start_set (start_set), .out_valid (out_valid), .out_tone (out_tone),
    .event_discard (event_discard), .held_sets (held_sets)
  );

  typedef struct {
    logic [15:0] i;
    logic [15:0] q;
    logic [2:0]  symbol;
    logic [11:0] index;
    bit          last;
    bit          last_allowed_before;
    bit          set;
  } port_tone_t;

  typedef struct {
    int symbols;
    int tones;
  } size_t;

  // Tones waiting to be offered, and tones taken
  port_tone_t offered [$];
  port_tone_t taken [$];
  bit         start_sets [$];

  int errors = 0;
  int discards_seen = 0;
  int discards_expected = 0;
  int antennas_seen = 0;
  int broken_seen = 0;
  int tones_seen = 0;
  int full_rate_stalls = 0;
  int port_count = 0;
  int held_cycles = 0;
  bit full_rate_phase = 0;
  bit last_allowed_before = 0;
  bit in_antenna = 0;
  int last_hold = 0;
  int start_hold = 0;
  int generated_antennas = 0;
  int commits_while_waiting = 0;

  // Model state
  bit    receiving = 0;
  size_t size;
  int    place = 0;
  bit    model_broken = 0;

  function automatic size_t size_of(input logic [1:0] comb, input logic [8:0] bandwidth);
    size_t result;
    result.symbols = comb == 2'd0 ? 2 : comb == 2'd1 ? 4 : 8;
    result.tones = 12 * int'(bandwidth);
    return result;
  endfunction

  // Next antenna tone of the specification's sequence
  task automatic expect_next(output tone_t expected);
    port_tone_t tone;
    int         per_symbol;
    bit         tone_error;
    bit         ends;
    forever begin
      if (taken.size() == 0) begin
        $error("output tone without a taken tone");
        errors++;
        expected = 'x;
        return;
      end
      tone = taken.pop_front();
      if (!receiving) begin
        if (tone.symbol != 0 || tone.index != 0) begin
          discards_expected++;
          continue;
        end
        // The antenna takes the set committed when its first tone was taken
        if (start_sets.size() == 0) begin
          $error("antenna tone without antenna_start");
          errors++;
        end else if (start_sets.pop_front() != tone.set) begin
          $error("start_set %0d, but set %0d was committed when the start tone was taken", !tone.set, tone.set);
          errors++;
        end
        size = size_of(cfg_comb[tone.set], cfg_bandwidth[tone.set]);
        receiving = 1;
        place = 0;
        model_broken = 0;
      end
      per_symbol = size.tones / size.symbols;
      tone_error = tone.symbol != place / per_symbol || tone.index != place % per_symbol;
      if (tone.last && place < size.tones - 1) tone_error = 1;
      if (place == size.tones - 1 && !tone.last) tone_error = 1;
      if (place == size.tones - 1 && !tone.last_allowed_before) begin
        $error("T-th tone taken while last_allowed was low");
        errors++;
      end
      ends = tone.last || place == size.tones - 1;
      expected.i = tone.i;
      expected.q = tone.q;
      expected.symbol = 3'(place / per_symbol);
      expected.position = 11'(place % per_symbol);
      expected.symbol_first = place % per_symbol == 0;
      expected.symbol_last = place % per_symbol == per_symbol - 1 || ends;
      expected.antenna_last = ends;
      expected.error = model_broken || tone_error;
      model_broken = model_broken || tone_error;
      place++;
      if (ends) receiving = 0;
      return;
    end
  endtask

  // Monitor the port and the outputs
  always @(posedge clk) begin
    tone_t expected;
    if (rst_n) begin
      if (tone_valid && tone_ready) begin
        taken.push_back('{i: tone_i, q: tone_q, symbol: tone_symbol, index: tone_index, last: tone_last,
                          last_allowed_before: last_allowed_before, set: committed_set});
      end
      // Count stalls between an antenna's first and T-th tone at full rate
      if (full_rate_phase && port_count > 0 && tone_valid && !tone_ready) begin
        full_rate_stalls++;
      end
      if (tone_valid && tone_ready) begin
        if (port_count == 0 && tone_symbol == 0 && tone_index == 0) port_count = 1;
        else if (port_count > 0) port_count++;
        if (port_count == 12 * 272) port_count = 0;
      end
      if (antenna_start) begin
        if (!start_allowed) begin
          $error("antenna_start while start_allowed is low");
          errors++;
        end
        start_sets.push_back(start_set);
        if (start_set != committed_set) commits_while_waiting++;
      end
      if (event_discard) discards_seen++;
      if (tone_valid && !tone_ready && !last_allowed_before && dut.at_last) held_cycles++;
      if (out_valid) begin
        tones_seen++;
        expect_next(expected);
        if (out_tone !== expected) begin
          $error("tone %0d: got %p, expected %p", tones_seen, out_tone, expected);
          errors++;
        end
        if (out_tone.antenna_last) begin
          antennas_seen++;
          if (out_tone.error) broken_seen++;
        end
      end
      last_allowed_before = last_allowed;
    end
  end

  // Play the sequencer: one antenna at a time, last tone held back at random
  always @(posedge clk) begin
    if (rst_n) begin
      if (antenna_start) begin
        in_antenna <= 1;
        start_allowed <= 0;
        if (!full_rate_phase && $urandom_range(0, 1) == 0) begin
          last_allowed <= 0;
          last_hold <= $urandom_range(0, 400);
        end else begin
          last_allowed <= 1;
        end
      end else begin
        if (last_hold > 0) begin
          last_hold <= last_hold - 1;
        end else begin
          last_allowed <= 1;
        end
        if (out_valid && out_tone.antenna_last) begin
          in_antenna <= 0;
          start_hold <= full_rate_phase ? 0 : $urandom_range(1, 30);
        end else if (!in_antenna && !start_allowed) begin
          if (start_hold > 0) begin
            start_hold <= start_hold - 1;
          end else begin
            start_allowed <= 1;
          end
        end
        if (!full_rate_phase && !in_antenna && $urandom_range(0, 200) == 0) begin
          start_allowed <= 0;
          start_hold <= $urandom_range(1, 20);
        end
        if (!full_rate_phase && $urandom_range(0, 3000) == 0) begin
          committed_set <= ~committed_set;
        end
      end
    end
  end

  // Offer the queued tones with random gaps
  initial begin
    port_tone_t tone;
    forever begin
      @(negedge clk);
      if (tone_valid && !tone_ready) continue;
      tone_valid = 0;
      if (offered.size() != 0 && (full_rate_phase || $urandom_range(0, 7) != 0)) begin
        tone = offered.pop_front();
        tone_valid = 1;
        tone_i = tone.i;
        tone_q = tone.q;
        tone_symbol = tone.symbol;
        tone_index = tone.index;
        tone_last = tone.last;
      end
    end
  end

  task automatic offer(input int symbol, input int index, input bit last);
    offered.push_back('{i: 16'($urandom()), q: 16'($urandom()), symbol: 3'(symbol), index: 12'(index),
                        last: last, last_allowed_before: 0, set: 0});
  endtask

  // Queue one antenna of the given size, broken in one way at random
  task automatic queue_antenna(input size_t antenna, input bit clean);
    int per_symbol;
    int fault;
    int fault_place;
    per_symbol = antenna.tones / antenna.symbols;
    fault = clean ? 0 : $urandom_range(0, 15);
    fault_place = $urandom_range(1, antenna.tones - 1);
    generated_antennas++;

    // Junk before the start
    if (fault == 1) begin
      repeat ($urandom_range(1, 5)) offer($urandom_range(0, 7), $urandom_range(0, 50), $urandom_range(0, 1));
    end

    for (int tone_place = 0; tone_place < antenna.tones; tone_place++) begin
      int symbol;
      int index;
      bit last;
      symbol = tone_place / per_symbol;
      index = tone_place % per_symbol;
      last = tone_place == antenna.tones - 1;
      if (tone_place == fault_place) begin
        case (fault)
          2: continue;
          3: index = index ^ 1;
          4: symbol = symbol + 1;
          5: begin
            offer(symbol, index, 1);
            return;
          end
          6: last = 0;
          7: begin
            offer(symbol, index, 0);
            offer(symbol, index, 0);
            continue;
          end
          default: ;
        endcase
      end
      if (fault == 6 && last) last = 0;
      offer(symbol, index, last);
    end

    // Junk after the end
    if (fault == 8) begin
      repeat ($urandom_range(1, 5)) offer($urandom_range(1, 7), $urandom_range(0, 50), 0);
    end
  endtask

  task automatic drain();
    int idle;
    idle = 0;
    while (idle < 50) begin
      @(negedge clk);
      if (offered.size() == 0 && !tone_valid && !out_valid) idle++;
      else idle = 0;
    end
  endtask

  initial begin
    size_t antenna;
    cfg_comb[0] = 2'd2;
    cfg_bandwidth[0] = 9'd4;
    cfg_comb[1] = 2'd0;
    cfg_bandwidth[1] = 9'd8;

    $display("tone_ingress: reset");
    repeat (4) @(negedge clk);
    rst_n = 1;
    if ($isunknown({tone_ready, out_valid, antenna_start, event_discard})) begin
      $error("control output unknown after reset");
      errors++;
    end
    if (tone_ready !== 1'b0) begin
      $error("tone_ready high while start_allowed is low");
      errors++;
    end

    $display("tone_ingress: full band at full rate");
    full_rate_phase = 1;
    cfg_comb[0] = 2'd2;
    cfg_bandwidth[0] = 9'd272;
    committed_set = 0;
    @(negedge clk);
    queue_antenna(size_of(2'd2, 9'd272), 1);
    queue_antenna(size_of(2'd2, 9'd272), 1);
    drain();
    full_rate_phase = 0;
    $display("tone_ingress: %0d cycles of tone_ready low inside full-rate antennas", full_rate_stalls);
    if (full_rate_stalls != 0) begin
      $error("tone_ready dropped inside an antenna at full rate");
      errors++;
    end

    $display("tone_ingress: random sizes, faults, gaps and held last tones");
    for (int batch = 0; batch < 40; batch++) begin
      // Change the sets only while no start tone can be waiting
      drain();
      cfg_comb[0] = 2'($urandom_range(0, 2));
      cfg_bandwidth[0] = 9'(4 * $urandom_range(1, 12));
      cfg_comb[1] = 2'($urandom_range(0, 2));
      cfg_bandwidth[1] = 9'(4 * $urandom_range(1, 12));
      for (int count = 0; count < 10; count++) begin
        antenna = size_of(cfg_comb[committed_set], cfg_bandwidth[committed_set]);
        queue_antenna(antenna, 0);
      end
      while (offered.size() != 0) @(negedge clk);
    end
    drain();

    // Remaining taken tones can only be discards
    while (taken.size() != 0) begin
      port_tone_t tone;
      tone = taken.pop_front();
      if (!receiving && (tone.symbol != 0 || tone.index != 0)) discards_expected++;
      else begin
        $error("antenna tone left unsent");
        errors++;
      end
    end

    $display("tone_ingress: %0d tones, %0d antennas (%0d broken), %0d discards, %0d cycles holding a T-th tone",
             tones_seen, antennas_seen, broken_seen, discards_seen, held_cycles);
    $display("tone_ingress: %0d antennas started after a commit that followed their first tone",
             commits_while_waiting);
    if (discards_seen != discards_expected) begin
      $error("discard events %0d, expected %0d", discards_seen, discards_expected);
      errors++;
    end
    if (antennas_seen < 300 || broken_seen < 50 || held_cycles < 1000 || errors != 0) begin
      $fatal(1, "tone_ingress: FAIL with %0d errors", errors);
    end
    $display("tone_ingress: PASS");
    $finish;
  end

endmodule
