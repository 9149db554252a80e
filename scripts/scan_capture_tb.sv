// Scan capture against the RTL
`timescale 1ns/1ps

module scan_capture_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 1024;
  localparam int MAX_UNCHAINED = 16;
  localparam int MAX_SRAMS = 16;
  localparam int OUTPUTS = 126;
  localparam real PERIOD_NS = 5.0;
  localparam int REPORTED = 20;

  // Both clock ports of the netlist on the shift waveform; the RTL copies get
  // only the capture edge
  logic        clock = 1'b0;
  logic        rtl_clock = 1'b0;
  logic        rst_n = 1'b1;
  logic        aresetn = 1'b1;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [15:0] rtl_scan_out [2];

  // Functional inputs, random in the capture cycle
  logic        tone_valid = 1'b0;
  logic [15:0] tone_i = '0;
  logic [15:0] tone_q = '0;
  logic [2:0]  tone_symbol = '0;
  logic [11:0] tone_index = '0;
  logic        tone_last = 1'b0;
  logic        grid_ready = 1'b0;
  logic        s_axi_awvalid = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bready = 1'b0;
  logic        s_axi_arvalid = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_rready = 1'b0;

  // Functional outputs of the netlist, the expected copy and the shadow copy
  logic [OUTPUTS-1:0] outputs [3];

  focsani_netlist netlist (
    .clk           (clock),
    .rst_n         (rst_n),
    .aclk          (clock),
    .aresetn       (aresetn),
    .tone_valid    (tone_valid),
    .tone_ready    (outputs[0][0]),
    .tone_i        (tone_i),
    .tone_q        (tone_q),
    .tone_symbol   (tone_symbol),
    .tone_index    (tone_index),
    .tone_last     (tone_last),
    .grid_valid    (outputs[0][1]),
    .grid_ready    (grid_ready),
    .grid_data     (outputs[0][65:2]),
    .grid_first    (outputs[0][66]),
    .grid_last     (outputs[0][67]),
    .grid_error    (outputs[0][68]),
    .grid_cfo      (outputs[0][84:69]),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (outputs[0][85]),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (outputs[0][86]),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (outputs[0][87]),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (outputs[0][89:88]),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (outputs[0][90]),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (outputs[0][91]),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (outputs[0][123:92]),
    .s_axi_rresp   (outputs[0][125:124]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  focsani expected (
    .clk           (rtl_clock),
    .rst_n         (rst_n),
    .aclk          (rtl_clock),
    .aresetn       (aresetn),
    .tone_valid    (tone_valid),
    .tone_ready    (outputs[1][0]),
    .tone_i        (tone_i),
    .tone_q        (tone_q),
    .tone_symbol   (tone_symbol),
    .tone_index    (tone_index),
    .tone_last     (tone_last),
    .grid_valid    (outputs[1][1]),
    .grid_ready    (grid_ready),
    .grid_data     (outputs[1][65:2]),
    .grid_first    (outputs[1][66]),
    .grid_last     (outputs[1][67]),
    .grid_error    (outputs[1][68]),
    .grid_cfo      (outputs[1][84:69]),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (outputs[1][85]),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (outputs[1][86]),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (outputs[1][87]),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (outputs[1][89:88]),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (outputs[1][90]),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (outputs[1][91]),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (outputs[1][123:92]),
    .s_axi_rresp   (outputs[1][125:124]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (rtl_scan_out[0])
  );

  // A second RTL copy whose registers that no flop holds take other random
  // values, so that any dependence of the expected values on them shows
  focsani shadow (
    .clk           (rtl_clock),
    .rst_n         (rst_n),
    .aclk          (rtl_clock),
    .aresetn       (aresetn),
    .tone_valid    (tone_valid),
    .tone_ready    (outputs[2][0]),
    .tone_i        (tone_i),
    .tone_q        (tone_q),
    .tone_symbol   (tone_symbol),
    .tone_index    (tone_index),
    .tone_last     (tone_last),
    .grid_valid    (outputs[2][1]),
    .grid_ready    (grid_ready),
    .grid_data     (outputs[2][65:2]),
    .grid_first    (outputs[2][66]),
    .grid_last     (outputs[2][67]),
    .grid_error    (outputs[2][68]),
    .grid_cfo      (outputs[2][84:69]),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (outputs[2][85]),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (outputs[2][86]),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (outputs[2][87]),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (outputs[2][89:88]),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (outputs[2][90]),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (outputs[2][91]),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (outputs[2][123:92]),
    .s_axi_rresp   (outputs[2][125:124]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (rtl_scan_out[1])
  );

  // Flops of each chain, scan input first, from the flop table
  int          length [CHAINS];
  int          longest = 0;
  bit          to_flop [CHAINS][MAX_LENGTH];
  bit          to_out [CHAINS][MAX_LENGTH];
  bit          on_aclk [CHAINS][MAX_LENGTH];
  string       flop_name [CHAINS][MAX_LENGTH];
  int          unchained = 0;
  bit          synchronizer_aclk [MAX_UNCHAINED];
  string       synchronizer_name [MAX_UNCHAINED];

  // State loaded, and the next state of each copy
  bit          chain_value [CHAINS][MAX_LENGTH];
  bit          next_value [CHAINS][MAX_LENGTH];
  logic        expected_next [CHAINS][MAX_LENGTH];
  logic        shadow_next [CHAINS][MAX_LENGTH];
  logic        expected_synchronizers [MAX_UNCHAINED];
  logic        shadow_synchronizers [MAX_UNCHAINED];
  logic        netlist_synchronizers [MAX_UNCHAINED];
  logic [127:0] sram_memory [MAX_SRAMS][256];
  logic [127:0] sram_read [MAX_SRAMS];

  // Counts by clock (0 clk, 1 aclk), and of values that the RTL leaves open:
  // unknown in the expected copy, or different in the shadow copy
  int          compared [2];
  int          wrong [2];
  int          open [2];
  int          flops [2];
  int          words_compared = 0;
  int          words_wrong = 0;
  int          words_open = 0;
  int          outputs_wrong = 0;
  int          outputs_open = 0;
  int          reported = 0;
  int          open_registers [string];

  logic [31:0] random_state;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic string output_name(input int position);
    if (position == 0) return "tone_ready";
    if (position == 1) return "grid_valid";
    if (position <= 65) return $sformatf("grid_data[%0d]", position - 2);
    if (position == 66) return "grid_first";
    if (position == 67) return "grid_last";
    if (position == 68) return "grid_error";
    if (position <= 84) return $sformatf("grid_cfo[%0d]", position - 69);
    if (position == 85) return "s_axi_awready";
    if (position == 86) return "s_axi_wready";
    if (position == 87) return "s_axi_bvalid";
    if (position <= 89) return $sformatf("s_axi_bresp[%0d]", position - 88);
    if (position == 90) return "s_axi_arready";
    if (position == 91) return "s_axi_rvalid";
    if (position <= 123) return $sformatf("s_axi_rdata[%0d]", position - 92);
    return $sformatf("s_axi_rresp[%0d]", position - 124);
  endfunction

  function automatic int all_wrong();
    return wrong[0] + wrong[1] + words_wrong + outputs_wrong;
  endfunction

  function automatic void report(input string text);
    if (reported < REPORTED) begin
      $display("FAIL  %s", text);
    end else if (reported == REPORTED) begin
      $display("FAIL  more differences, not listed");
    end
    reported++;
  endfunction

  task automatic pulse_clock(input bit capture);
    #(PERIOD_NS / 2.0);
    clock = 1'b1;
    rtl_clock = capture;
    #(PERIOD_NS / 2.0);
    clock = 1'b0;
    rtl_clock = 1'b0;
  endtask

  // Read the flop table that scan_capture.py wrote
  task automatic read_flops(input string path);
    int file;
    int chain;
    int position;
    int flop_inverts;
    int out_inverts;
    int aclk;
    string name;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan capture: FAIL, no flop table %s", path);
      $fatal(1);
    end
    while ($fscanf(file, "%d %d %d %d %d %s\n", chain, position, flop_inverts, out_inverts, aclk, name) == 6) begin
      if (chain < 0 && unchained >= MAX_UNCHAINED) begin
        $display("scan capture: FAIL, more than %0d flops off the chains in %s", MAX_UNCHAINED, path);
        $fatal(1);
      end else if (chain < 0) begin
        synchronizer_name[unchained] = name;
        synchronizer_aclk[unchained] = aclk[0];
        flops[aclk[0]]++;
        unchained++;
      end else if (chain >= CHAINS || position >= MAX_LENGTH || position != length[chain]) begin
        $display("scan capture: FAIL, flop table line out of order: chain %0d position %0d", chain, position);
        $fatal(1);
      end else begin
        to_flop[chain][position] = flop_inverts[0];
        to_out[chain][position] = out_inverts[0];
        on_aclk[chain][position] = aclk[0];
        flop_name[chain][position] = name;
        flops[aclk[0]]++;
        length[chain]++;
      end
    end
    if (!$feof(file)) begin
      $display("scan capture: FAIL, flop table %s has a line that does not parse", path);
      $fatal(1);
    end
    $fclose(file);
    for (int index = 0; index < CHAINS; index++) begin
      if (length[index] == 0) begin
        $display("scan capture: FAIL, chain %0d has no flops in %s", index, path);
        $fatal(1);
      end
      if (length[index] > longest) begin
        longest = length[index];
      end
    end
  endtask

  // Random state for every flop on the chains
  task automatic choose_state(output bit state [CHAINS][MAX_LENGTH]);
    logic [31:0] word;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < MAX_LENGTH; position++) begin
        if (position % 32 == 0) begin
          word = random_word();
        end
        state[chain][position] = word[position % 32];
      end
    end
  endtask

  // Compare one flop's value with both RTL copies
  task automatic compare_flop(input int pattern, input string name, input string place, input bit aclk,
                              input logic observed, input logic expected_value, input logic shadow_value);
    string clock_name;
    clock_name = aclk ? "aclk" : "clk";
    if ($isunknown(expected_value) || shadow_value !== expected_value) begin
      open[aclk]++;
      open_registers[name]++;
    end else begin
      compared[aclk]++;
      if (observed !== expected_value) begin
        wrong[aclk]++;
        report($sformatf("pattern %0d: %s (%s, %s) is %b, the RTL gives %b", pattern, name, place, clock_name,
                         observed, expected_value));
      end
    end
  endtask

  // Compare one SRAM word, or the read data (address -1), with both RTL copies
  task automatic compare_word(input int pattern, input string name, input int address, input logic [127:0] observed,
                              input logic [127:0] expected_word, input logic [127:0] shadow_word);
    string place;
    place = address < 0 ? "read data" : $sformatf("word %0d", address);
    if ($isunknown(expected_word) || shadow_word !== expected_word) begin
      words_open++;
      $display("note  left open by the RTL: SRAM %s %s in pattern %0d", name, place, pattern);
    end else begin
      words_compared++;
      if (observed !== expected_word) begin
        words_wrong++;
        report($sformatf("pattern %0d: SRAM %s %s differs from the RTL's", pattern, name, place));
      end
    end
  endtask

  // Shift every chain once: compare what leaves against the expected next
  // state, and load the next pattern's state
  task automatic shift(input int pattern, input bit unload, input bit load);
    for (int cycle = 0; cycle < longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = length[chain] - 1 - cycle;
        if (unload && position >= 0) begin
          compare_flop(pattern, flop_name[chain][position], $sformatf("chain %0d, flop %0d", chain, position),
                       on_aclk[chain][position], scan_out[chain] ^ to_out[chain][position],
                       expected_next[chain][position], shadow_next[chain][position]);
        end
        position = longest - 1 - cycle;
        scan_in[chain] = load && position < length[chain] ? next_value[chain][position] ^ to_flop[chain][position] : 1'b0;
      end
      pulse_clock(1'b0);
    end
  endtask

  // Compare the functional outputs of the netlist with both RTL copies
  task automatic compare_outputs(input int pattern, input string when);
    for (int position = 0; position < OUTPUTS; position++) begin
      if ($isunknown(outputs[1][position]) || outputs[2][position] !== outputs[1][position]) begin
        outputs_open++;
      end else if (outputs[0][position] !== outputs[1][position]) begin
        outputs_wrong++;
        report($sformatf("pattern %0d: output %s %s is %b in the netlist, the RTL gives %b", pattern,
                         output_name(position), when, outputs[0][position], outputs[1][position]));
      end
    end
  endtask

  // One capture cycle from the loaded state, with random inputs
  task automatic capture(input int pattern, output int changed);
    logic [31:0] word;
    changed = 0;
    scan_en = 1'b0;
    word = random_word();
    {tone_valid, tone_last, grid_ready, s_axi_awvalid, s_axi_wvalid, s_axi_bready, s_axi_arvalid, s_axi_rready} = word[7:0];
    s_axi_wstrb = word[11:8];
    scan_in = word[27:12];
    {tone_i, tone_q} = random_word();
    word = random_word();
    {tone_symbol, tone_index} = word[14:0];
    word = random_word();
    {s_axi_awaddr, s_axi_araddr} = word[23:0];
    s_axi_wdata = random_word();

    // Load the RTL copies and the SRAMs while the clocks are low
    for (int sram = 0; sram < MAX_SRAMS; sram++) begin
      for (int address = 0; address < 256; address++) begin
        sram_memory[sram][address] = {random_word(), random_word(), random_word(), random_word()};
      end
      sram_read[sram] = {random_word(), random_word(), random_word(), random_word()};
    end
    load_expected();
    load_shadow();
    load_srams();
    #1;
    compare_outputs(pattern, "before capture");

    pulse_clock(1'b1);
    #1;
    read_expected();
    read_shadow();
    read_netlist_synchronizers();
    compare_outputs(pattern, "after capture");
    compare_srams(pattern);

    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < length[chain]; position++) begin
        changed += int'(expected_next[chain][position] === !chain_value[chain][position]);
      end
    end
    for (int index = 0; index < unchained; index++) begin
      compare_flop(pattern, synchronizer_name[index], "off the chains", synchronizer_aclk[index],
                   netlist_synchronizers[index], expected_synchronizers[index], shadow_synchronizers[index]);
    end
    scan_en = 1'b1;
    {tone_valid, tone_last, grid_ready, s_axi_awvalid, s_axi_wvalid, s_axi_bready, s_axi_arvalid, s_axi_rready} = '0;
  endtask

  initial begin
    string table_path;
    int patterns;
    int seed;
    int unmapped;
    int widths_wrong;
    int failures;
    if (!$value$plusargs("flops=%s", table_path)) begin
      $display("scan capture: FAIL, no flop table (+flops=FILE)");
      $fatal(1);
    end
    if (!$value$plusargs("patterns=%d", patterns)) begin
      patterns = 8;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9E37_79B9 ^ (seed * 32'h2545_F491);

    // The RTL's SRAM pin assertions compare with a cycle before the loaded
    // state, which never ran, so they stay off in both copies
    $assertoff(0, expected);
    $assertoff(0, shadow);

    read_flops(table_path);
    check_widths(unmapped, widths_wrong);
    $display("scan capture: %0d chains of up to %0d flops, %0d synchronizer flops off the chains, %0d patterns, seed %0d",
             CHAINS, longest, unchained, patterns, seed);
    $display("scan capture: %0d bits of the RTL registers that the flops name are held by no flop, random and different in the two copies",
             unmapped);
    $display("scan capture: shift with scan_mode and scan_en at 1; capture with scan_en at 0, one %0.1f ns pulse on clk and aclk together, resets inactive",
             PERIOD_NS);

    choose_state(next_value);
    shift(0, 1'b0, 1'b1);
    for (int pattern = 1; pattern <= patterns; pattern++) begin
      int before_wrong;
      int before_open;
      int changed;
      chain_value = next_value;
      before_wrong = all_wrong();
      before_open = open[0] + open[1];
      capture(pattern, changed);
      choose_state(next_value);
      shift(pattern, 1'b1, pattern < patterns);
      $display("scan capture: pattern %0d of %0d, %0d chain flops take a new value, %0d values left open, %0d differences",
               pattern, patterns, changed, open[0] + open[1] - before_open, all_wrong() - before_wrong);
    end

    $display("scan capture: %0d flops a pattern, %0d on clk and %0d on aclk, %0d of them off the chains and read from their cells",
             flops[0] + flops[1], flops[0], flops[1], unchained);
    $display("scan capture: %0d values compared on clk and %0d on aclk, %0d wrong on clk and %0d on aclk",
             compared[0], compared[1], wrong[0], wrong[1]);
    $display("scan capture: %0d values on clk and %0d on aclk left open by the RTL, in %0d registers (listed in the log)",
             open[0], open[1], open_registers.num());
    $display("scan capture: %0d SRAM words and read data compared, %0d wrong, %0d left open; %0d output bits wrong, %0d left open",
             words_compared, words_wrong, words_open, outputs_wrong, outputs_open);
    foreach (open_registers[name]) begin
      $display("note  left open by the RTL: %s, %0d times", name, open_registers[name]);
    end
    failures = all_wrong() + widths_wrong;
    if (failures == 0 && compared[0] > 0 && compared[1] > 0) begin
      $display("scan capture: PASS");
    end else begin
      $display("scan capture: FAIL, %0d differences", failures);
    end
    $finish;
  end

  `include "scan_capture_tasks.svh"

endmodule
