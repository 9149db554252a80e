// Scan shift through every chain
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 5.0;
  localparam int EXTRA_BITS = 200;

  logic        clock = 1'b0;
  logic        rst_n = 1'b1;
  logic        aresetn = 1'b1;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        tone_ready;
  logic        grid_valid;
  logic [63:0] grid_data;
  logic        grid_first;
  logic        grid_last;
  logic        grid_error;
  logic [15:0] grid_cfo;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic        s_axi_bvalid;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arready;
  logic        s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  // Both clock ports on one shift waveform
  always #(PERIOD_NS / 2.0) clock = ~clock;

  focsani dut (
    .clk           (clock),
    .rst_n         (rst_n),
    .aclk          (clock),
    .aresetn       (aresetn),
    .tone_valid    (1'b0),
    .tone_ready    (tone_ready),
    .tone_i        (16'h0),
    .tone_q        (16'h0),
    .tone_symbol   (3'h0),
    .tone_index    (12'h0),
    .tone_last     (1'b0),
    .grid_valid    (grid_valid),
    .grid_ready    (1'b0),
    .grid_data     (grid_data),
    .grid_first    (grid_first),
    .grid_last     (grid_last),
    .grid_error    (grid_error),
    .grid_cfo      (grid_cfo),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'h0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'h0),
    .s_axi_wstrb   (4'h0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'h0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Chain table from the netlist: length, and bit 15 set where a chain inverts
  logic [15:0] chain_table [CHAINS];
  int          length [CHAINS];
  bit          inverts [CHAINS];
  int          longest = 0;
  int          failures = 0;

  // One pseudo-random sequence a chain
  logic [31:0] state [CHAINS];
  bit          sent [CHAINS][$];

  function automatic bit next_bit(input int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  // Shift one pattern through all chains and compare every output bit
  task automatic shift_pattern(input string label, input int seed);
    int checked [CHAINS];
    int mismatches [CHAINS];
    int first_mismatch [CHAINS];
    int cycles;
    cycles = longest + EXTRA_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ (chain * 32'h2545_F491);
      sent[chain].delete();
      checked[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    $display("scan shift: %s, %0d cycles", label, cycles);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ inverts[chain])) begin
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
            mismatches[chain]++;
          end
        end
        sent[chain].push_back(next_bit(chain));
        scan_in[chain] = sent[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] == 0 || mismatches[chain] != 0) begin
        failures++;
        $display("FAIL  %s chain %0d: %0d of %0d bits wrong after %0d flops, first at cycle %0d", label, chain,
                 mismatches[chain], checked[chain], length[chain], first_mismatch[chain]);
      end else begin
        $display("pass  %s chain %0d: %0d bits seen after %0d flops%s", label, chain, checked[chain],
                 length[chain], inverts[chain] ? ", inverted" : "");
      end
    end
  endtask

  initial begin
    string table_path;
    if (!$value$plusargs("chains=%s", table_path)) begin
      $display("scan shift: FAIL, no chain table (+chains=FILE)");
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_table[chain] = 'x;
    end
    $readmemh(table_path, chain_table);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_table[chain]) || chain_table[chain][14:0] == 0) begin
        $display("scan shift: FAIL, chain %0d has no length in %s", chain, table_path);
        $fatal(1);
      end
      length[chain] = int'(chain_table[chain][14:0]);
      inverts[chain] = chain_table[chain][15];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    $display("scan shift: 16 chains of up to %0d flops, scan_mode and scan_en at 1, %0.1f ns clock", longest,
             PERIOD_NS);

    shift_pattern("resets inactive", 1);

    // The block holds both resets inactive in scan_mode
    rst_n = 1'b0;
    aresetn = 1'b0;
    shift_pattern("resets asserted", 2);

    if (failures == 0) begin
      $display("scan shift: PASS");
    end else begin
      $display("scan shift: FAIL, %0d chain passes wrong", failures);
    end
    $finish;
  end

endmodule
