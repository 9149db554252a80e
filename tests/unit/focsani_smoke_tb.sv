// Top-level smoke test
`timescale 1ns/1ps
module focsani_smoke_tb;
  import focsani_pkg::*;

  localparam int TONE_LINES   = 32768;
  localparam int GRID_LINES   = 16384;
  localparam int CONFIG_LINES = 1024;
  localparam int TIMEOUT      = 200000;

  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        aresetn = 1'b0;

  logic        tone_valid = 1'b0;
  logic        tone_ready;
  logic [15:0] tone_i = '0;
  logic [15:0] tone_q = '0;
  logic [2:0]  tone_symbol = '0;
  logic [11:0] tone_index = '0;
  logic        tone_last = 1'b0;

  logic        grid_valid;
  logic        grid_ready = 1'b1;
  logic [63:0] grid_data;
  logic        grid_first;
  logic        grid_last;
  logic        grid_error;
  logic [15:0] grid_cfo;

  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  logic [15:0] scan_out;

  focsani dut (
    .clk, .rst_n, .aclk, .aresetn,
    .tone_valid, .tone_ready, .tone_i, .tone_q, .tone_symbol, .tone_index, .tone_last,
    .grid_valid, .grid_ready, .grid_data, .grid_first, .grid_last, .grid_error, .grid_cfo,
    .s_axi_awvalid, .s_axi_awready, .s_axi_awaddr, .s_axi_wvalid, .s_axi_wready, .s_axi_wdata, .s_axi_wstrb,
    .s_axi_bvalid, .s_axi_bready, .s_axi_bresp, .s_axi_arvalid, .s_axi_arready, .s_axi_araddr,
    .s_axi_rvalid, .s_axi_rready, .s_axi_rdata, .s_axi_rresp,
    .scan_en (1'b0), .scan_mode (1'b0), .scan_in (16'b0), .scan_out
  );

  // Clocks from one root, aclk rising with every other clk edge
  initial begin
    forever begin
      #0.452;
      clk  = 1'b1;
      aclk = 1'b1;
      #0.452;
      clk  = 1'b0;
      #0.452;
      clk  = 1'b1;
      #0.452;
      clk  = 1'b0;
      aclk = 1'b0;
    end
  end

  // Case files
  string       case_folder;
  int          antenna_limit;
  logic [43:0] config_line  [CONFIG_LINES];
  logic [47:0] antenna_line [64];
  logic [47:0] tone_line    [TONE_LINES];
  logic [83:0] grid_line    [GRID_LINES];
  int          config_first [16];
  int          antenna_count;
  int          expected_beats;
  int          expected_antennas;

  // Progress
  int          cycle = 0;
  int          errors = 0;
  int          beats_compared = 0;
  int          antennas_sent = 0;
  int          last_tone_cycle [$];
  int          worst_latency = 0;
  int          latency;
  logic [83:0] expected;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // AXI4-Lite accesses
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    @(posedge aclk);
    #0.1;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = address;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    fork
      begin
        do @(posedge aclk); while (!s_axi_awready);
        #0.1;
        s_axi_awvalid = 1'b0;
      end
      begin
        do @(posedge aclk); while (!s_axi_wready);
        #0.1;
        s_axi_wvalid = 1'b0;
      end
    join
    s_axi_bready = 1'b1;
    do @(posedge aclk); while (!s_axi_bvalid);
    response = s_axi_bresp;
    #0.1;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    @(posedge aclk);
    #0.1;
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    do @(posedge aclk); while (!s_axi_arready);
    #0.1;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b1;
    do @(posedge aclk); while (!s_axi_rvalid);
    data     = s_axi_rdata;
    response = s_axi_rresp;
    #0.1;
    s_axi_rready = 1'b0;
  endtask

  task automatic write_checked(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response != AXI_OKAY) begin
      $display("FAIL write 0x%03h = 0x%08h answered %0d", address, data, response);
      errors++;
    end
  endtask

  // Write a configuration into the set that the commit makes current
  task automatic load_config(input int index);
    logic [31:0] status;
    logic [1:0]  response;
    logic        target;

    do begin
      axi_read(REG_SET_STATUS, status, response);
      target = ~status[0];
    end while (status[2 + int'(target)]);

    $display("smoke: configuration %0d into set %0d", index, target);
    for (int line = config_first[index]; config_line[line][43:32] != 12'hFFE; line++) begin
      write_checked(config_line[line][43:32] + (target ? 12'h400 : 12'h000), config_line[line][31:0]);
    end
    write_checked(REG_COMMIT, 32'd1);
  endtask

  // Offer the tones of each antenna
  task automatic send_antennas();
    int tone = 0;
    int loaded_config = 0;

    for (int antenna = 0; antenna < antenna_limit; antenna++) begin
      int config_index = int'(antenna_line[antenna][47:40]);
      int gap          = int'(antenna_line[antenna][39:16]);
      int tone_count   = int'(antenna_line[antenna][15:0]);

      if (config_index != loaded_config) begin
        load_config(config_index);
        loaded_config = config_index;
      end

      $display("smoke: antenna %0d, %0d tones after %0d idle cycles, configuration %0d", antenna, tone_count, gap,
               config_index);
      repeat (gap) @(posedge clk);

      @(posedge clk);
      #0.1;
      for (int count = 0; count < tone_count; count++) begin
        tone_valid  = 1'b1;
        tone_last   = tone_line[tone][47];
        tone_symbol = tone_line[tone][46:44];
        tone_index  = tone_line[tone][43:32];
        tone_q      = tone_line[tone][31:16];
        tone_i      = tone_line[tone][15:0];
        do @(posedge clk); while (!tone_ready);
        #0.1;
        tone++;
      end
      tone_valid = 1'b0;
      last_tone_cycle.push_back(cycle - 1);
    end
  endtask

  // Compare every beat with the model's grid
  always @(posedge clk) begin
    if (grid_valid && grid_ready && beats_compared < expected_beats) begin
      expected = grid_line[beats_compared];

      if (grid_first && last_tone_cycle.size() > 0) begin
        latency = cycle - last_tone_cycle.pop_front();
        $display("smoke: antenna %0d first beat %0d cycles after its last tone", antennas_sent, latency);
        if (latency > worst_latency) worst_latency = latency;
      end

      if ({grid_error, grid_first, grid_last, grid_cfo, grid_data} !== expected[82:0]) begin
        if (errors < 10) begin
          $display("FAIL beat %0d: error %b first %b last %b cfo %04h data %016h, want error %b first %b last %b cfo %04h data %016h",
                   beats_compared, grid_error, grid_first, grid_last, grid_cfo, grid_data,
                   expected[82], expected[81], expected[80], expected[79:64], expected[63:0]);
        end
        errors++;
      end

      if (grid_last) antennas_sent++;
      beats_compared++;
    end
  end

  initial begin
    logic [31:0] value;
    logic [1:0]  response;
    int          config_count;
    int          antennas_seen;
    int          waited;

    if (!$value$plusargs("case=%s", case_folder)) case_folder = "tests/cases/axi";
    if (!$value$plusargs("antennas=%d", antenna_limit)) antenna_limit = 64;

    // Read the case, with all ones past the end of each file
    for (int line = 0; line < 64; line++) antenna_line[line] = '1;
    for (int line = 0; line < CONFIG_LINES; line++) config_line[line] = '1;
    for (int line = 0; line < GRID_LINES; line++) grid_line[line] = '1;
    $readmemh({case_folder, "/config.hex"}, config_line);
    $readmemh({case_folder, "/antennas.hex"}, antenna_line);
    $readmemh({case_folder, "/tones.hex"}, tone_line);
    $readmemh({case_folder, "/grid.hex"}, grid_line);

    config_count = 0;
    config_first[0] = 0;
    for (int line = 0; line < CONFIG_LINES && config_line[line] != '1; line++) begin
      if (config_line[line][43:32] == 12'hFFE) begin
        config_count++;
        config_first[config_count] = line + 1;
      end
    end

    antenna_count = 0;
    while (antenna_count < 64 && antenna_line[antenna_count] != '1) antenna_count++;
    if (antenna_limit > antenna_count) antenna_limit = antenna_count;

    expected_beats = 0;
    antennas_seen = 0;
    while (antennas_seen < antenna_limit && grid_line[expected_beats] != '1) begin
      if (grid_line[expected_beats][80]) antennas_seen++;
      expected_beats++;
    end
    expected_antennas = antennas_seen;
    $display("smoke: case %s, %0d configurations, %0d of %0d antennas, %0d beats expected", case_folder, config_count,
             antenna_limit, antenna_count, expected_beats);

    // Reset both domains
    repeat (40) @(posedge clk);
    #0.1;
    rst_n   = 1'b1;
    aresetn = 1'b1;
    repeat (20) @(posedge clk);

    // Configure and enable
    axi_read(REG_ID, value, response);
    $display("smoke: ID 0x%08h", value);
    if (value != BLOCK_ID) begin
      $display("FAIL ID 0x%08h", value);
      errors++;
    end
    load_config(0);
    write_checked(REG_CONTROL, 32'd1);

    // Stream the antennas and wait for their grids
    send_antennas();
    waited = 0;
    while (beats_compared < expected_beats && waited < TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    repeat (20) @(posedge clk);

    // Status after the last antenna
    axi_read(REG_ANTENNA_COUNT, value, response);
    if (value != 32'(antennas_sent) || antennas_sent != expected_antennas) begin
      $display("FAIL ANTENNA_COUNT %0d, %0d antennas sent, %0d expected", value, antennas_sent, expected_antennas);
      errors++;
    end
    axi_read(REG_LAST_CFO, value, response);
    if (expected_beats > 0 && value != {{16{grid_line[expected_beats-1][79]}}, grid_line[expected_beats-1][79:64]}) begin
      $display("FAIL LAST_CFO 0x%08h", value);
      errors++;
    end
    axi_read(REG_EVENTS, value, response);
    if (value[0] != (expected_antennas > 0)) begin
      $display("FAIL EVENTS 0x%08h", value);
      errors++;
    end

    $display("smoke: %0d of %0d beats compared, %0d antennas, worst latency %0d cycles", beats_compared,
             expected_beats, antennas_sent, worst_latency);
    if (errors == 0 && beats_compared == expected_beats) begin
      $display("PASS focsani smoke");
    end else begin
      $error("FAIL focsani smoke: %0d errors", errors);
    end
    $finish;
  end

endmodule
