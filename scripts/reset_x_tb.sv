// Control outputs after reset from an unknown start
`timescale 1ns/1ps

module reset_x_tb;

  // Minimum reset lengths of the specification, in clk cycles
  localparam int RST_N_CYCLES = 16;
  localparam int ARESETN_CYCLES = 8;
  localparam int CORE_RESET_CYCLES = 7;
  localparam int UNKNOWN_CYCLES = 4;
  localparam int AFTER_CYCLES = 300;

  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic        rst_n = 1'bx;
  logic        aresetn = 1'bx;
  logic        tone_valid = 1'bx;
  logic [15:0] tone_i = 'x;
  logic [15:0] tone_q = 'x;
  logic [2:0]  tone_symbol = 'x;
  logic [11:0] tone_index = 'x;
  logic        tone_last = 1'bx;
  logic        grid_ready = 1'bx;
  logic        s_axi_awvalid = 1'bx;
  logic [11:0] s_axi_awaddr = 'x;
  logic        s_axi_wvalid = 1'bx;
  logic [31:0] s_axi_wdata = 'x;
  logic [3:0]  s_axi_wstrb = 'x;
  logic        s_axi_bready = 1'bx;
  logic        s_axi_arvalid = 1'bx;
  logic [11:0] s_axi_araddr = 'x;
  logic        s_axi_rready = 1'bx;
  logic        scan_en = 1'bx;
  logic        scan_mode = 1'bx;
  logic [15:0] scan_in = 'x;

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
  logic [15:0] scan_out;

  // Clocks: aclk rises on every second rising edge of clk
  always begin
    #0.452;
    clk = 1'b1;
    aclk = ~aclk;
    #0.452;
    clk = 1'b0;
  end

  focsani dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .aclk          (aclk),
    .aresetn       (aresetn),
    .tone_valid    (tone_valid),
    .tone_ready    (tone_ready),
    .tone_i        (tone_i),
    .tone_q        (tone_q),
    .tone_symbol   (tone_symbol),
    .tone_index    (tone_index),
    .tone_last     (tone_last),
    .grid_valid    (grid_valid),
    .grid_ready    (grid_ready),
    .grid_data     (grid_data),
    .grid_first    (grid_first),
    .grid_last     (grid_last),
    .grid_error    (grid_error),
    .grid_cfo      (grid_cfo),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Control outputs, one bit each
  localparam int OUTPUTS = 26;
  string names [OUTPUTS];
  int    unknown [OUTPUTS];
  int    first_unknown [OUTPUTS];
  int    samples = 0;

  function automatic logic [OUTPUTS-1:0] controls();
    return {scan_out, s_axi_rvalid, s_axi_bvalid, s_axi_arready, s_axi_wready, s_axi_awready,
            grid_error, grid_last, grid_first, grid_valid, tone_ready};
  endfunction

  task automatic sample(input int cycle);
    logic [OUTPUTS-1:0] values;
    values = controls();
    samples++;
    for (int index = 0; index < OUTPUTS; index++) begin
      if ($isunknown(values[index])) begin
        if (unknown[index] == 0) begin
          first_unknown[index] = cycle;
        end
        unknown[index]++;
      end
    end
  endtask

  initial begin
    int failed;
    int cycle;
    names[0] = "tone_ready";
    names[1] = "grid_valid";
    names[2] = "grid_first";
    names[3] = "grid_last";
    names[4] = "grid_error";
    names[5] = "s_axi_awready";
    names[6] = "s_axi_wready";
    names[7] = "s_axi_arready";
    names[8] = "s_axi_bvalid";
    names[9] = "s_axi_rvalid";
    for (int index = 0; index < 16; index++) begin
      names[10 + index] = $sformatf("scan_out[%0d]", index);
    end
    foreach (unknown[index]) begin
      unknown[index] = 0;
    end

    // Start with every input unknown
    $display("reset X check: %0d cycles with every input unknown", UNKNOWN_CYCLES);
    repeat (UNKNOWN_CYCLES) @(negedge clk);
    begin
      logic [OUTPUTS-1:0] values;
      int count;
      values = controls();
      count = 0;
      for (int index = 0; index < OUTPUTS; index++) begin
        count += int'($isunknown(values[index]));
      end
      $display("reset X check: %0d of %0d control outputs unknown before the resets", count, OUTPUTS);
    end

    // Assert both resets together, with the other inputs idle
    $display("reset X check: rst_n low for %0d clk cycles, aresetn for %0d", RST_N_CYCLES, ARESETN_CYCLES);
    rst_n = 1'b0;
    aresetn = 1'b0;
    tone_valid = 1'b0;
    tone_i = '0;
    tone_q = '0;
    tone_symbol = '0;
    tone_index = '0;
    tone_last = 1'b0;
    grid_ready = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    // Check from the specification's bound on the core reset on
    for (cycle = 1; cycle <= RST_N_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle == ARESETN_CYCLES) begin
        aresetn = 1'b1;
      end
      if (cycle > CORE_RESET_CYCLES) begin
        sample(cycle);
      end
    end
    rst_n = 1'b1;
    $display("reset X check: resets released, checking %0d cycles", AFTER_CYCLES);

    for (cycle = RST_N_CYCLES + 1; cycle <= RST_N_CYCLES + AFTER_CYCLES; cycle++) begin
      @(negedge clk);
      sample(cycle);
    end

    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] != 0) begin
        failed++;
        $display("FAIL  %s unknown in %0d of %0d samples, first %0d cycles after the resets fell", names[index],
                 unknown[index], samples, first_unknown[index]);
      end else begin
        $display("pass  %s known in all %0d samples", names[index], samples);
      end
    end
    if (failed == 0) begin
      $display("reset X check: PASS");
    end else begin
      $display("reset X check: FAIL, %0d of %0d outputs unknown", failed, OUTPUTS);
    end
    $finish;
  end

endmodule
