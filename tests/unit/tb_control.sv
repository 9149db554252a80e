// Control path testbench
module tb_control;
  timeunit 1ps;
  timeprecision 1ps;

  import focsani_pkg::*;

  localparam int CLK_HALF = 452;

  // Clocks: aclk rises with every second clk edge
  logic clk = 1'b0;
  logic aclk;
  logic rst_n = 1'b1;
  logic aresetn = 1'b1;
  logic scan_mode = 1'b0;
  logic test_enable = 1'b0;

  logic core_rst_n, axi_rst_n, axi_clear, core_open, phase;

  logic        awvalid = 0, awready, wvalid = 0, wready, bvalid, bready = 0;
  logic        arvalid = 0, arready, rvalid, rready = 0;
  logic [11:0] awaddr = 0, araddr = 0;
  logic [31:0] wdata = 0, rdata;
  logic [3:0]  wstrb = 0;
  logic [1:0]  bresp, rresp;

  logic        req_valid, req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata, resp_rdata;
  logic [3:0]  req_wstrb;
  logic        resp_error;

  logic enable, set_valid, committed_set;
  logic [1:0][1:0]  cfg_comb;
  logic [1:0][8:0]  cfg_bandwidth;
  logic [1:0][23:0] cfg_offsets;
  logic [1:0][39:0] cfg_zc_phase, cfg_zc_step, cfg_zc_delta;
  logic        weight_set = 0;
  logic [5:0]  weight_index = 0;
  logic [15:0] weight_value;
  logic [1:0]  set_busy = 0;
  logic        event_done = 0, event_error = 0, event_discard = 0, event_clipped = 0;
  logic [15:0] event_cfo = 0;

  int errors = 0;
  logic checking = 0;
  int start_phase = 0;
  int core_reset_clk = 16;
  int axi_reset_clk = 8;
  int power_reset_clk = 16;

  initial begin
    if (!$value$plusargs("start_phase=%d", start_phase))
      start_phase = 0;
    if (!$value$plusargs("core_reset_clk=%d", core_reset_clk))
      core_reset_clk = 16;
    if (!$value$plusargs("axi_reset_clk=%d", axi_reset_clk))
      axi_reset_clk = 8;
    if (!$value$plusargs("power_reset_clk=%d", power_reset_clk))
      power_reset_clk = 16;
    aclk = (start_phase != 0);
    forever begin
      #CLK_HALF;
      aclk = ~aclk;
      clk = 1'b1;
      #CLK_HALF;
      clk = 1'b0;
    end
  end

  reset_control u_reset (
    .clk, .aclk, .rst_n, .aresetn, .scan_mode,
    .core_rst_n, .axi_rst_n, .axi_clear, .core_open, .phase
  );

  axi_lite_slave u_axi (
    .aclk, .axi_rst_n, .axi_clear, .core_open,
    .s_axi_awvalid (awvalid), .s_axi_awready (awready), .s_axi_awaddr (awaddr),
    .s_axi_wvalid (wvalid), .s_axi_wready (wready), .s_axi_wdata (wdata), .s_axi_wstrb (wstrb),
    .s_axi_bvalid (bvalid), .s_axi_bready (bready), .s_axi_bresp (bresp),
    .s_axi_arvalid (arvalid), .s_axi_arready (arready), .s_axi_araddr (araddr),
    .s_axi_rvalid (rvalid), .s_axi_rready (rready), .s_axi_rdata (rdata), .s_axi_rresp (rresp),
    .req_valid, .req_write, .req_addr, .req_wdata, .req_wstrb, .resp_rdata, .resp_error
  );

  csr u_csr (
    .clk, .rst_n (core_rst_n), .test_enable, .phase,
    .req_valid, .req_write, .req_addr, .req_wdata, .req_wstrb, .resp_rdata, .resp_error,
    .enable, .set_valid, .committed_set,
    .cfg_comb, .cfg_bandwidth, .cfg_offsets, .cfg_zc_phase, .cfg_zc_step, .cfg_zc_delta,
    .weight_set, .weight_index, .weight_value,
    .set_busy, .event_done, .event_error, .event_clipped, .event_cfo, .event_discard
  );

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t ps: %s", $time, text);
    if (errors > 20)
      $fatal(1, "too many errors");
  endtask

  // Reference model of the register file
  logic        m_enable, m_committed, m_valid;
  logic [5:0]  m_events;
  logic [31:0] m_count;
  logic [15:0] m_cfo;
  logic [1:0]  m_comb [2];
  logic [8:0]  m_bandwidth [2];
  logic [23:0] m_offsets [2];
  logic [39:0] m_zc_phase [2], m_zc_step [2], m_zc_delta [2];
  logic [15:0] m_weight [2][63];

  function automatic void model_reset();
    m_enable = 0;
    m_committed = 0;
    m_valid = 0;
    m_events = 0;
    m_count = 0;
    m_cfo = 0;
    for (int s = 0; s < 2; s++) begin
      m_comb[s] = 2'd2;
      m_bandwidth[s] = 9'd272;
      m_offsets[s] = 24'hFAC688;
      m_zc_phase[s] = 0;
      m_zc_step[s] = 0;
      m_zc_delta[s] = 0;
      for (int i = 0; i < 63; i++)
        m_weight[s][i] = 0;
    end
  endfunction

  function automatic logic model_in_use(input int s, input logic [1:0] busy);
    return (m_valid && m_committed == 1'(s)) || busy[s];
  endfunction

  // Apply one request, giving its response
  function automatic void model_access(input logic write, input logic [11:0] addr, input logic [31:0] data,
                                       input logic [3:0] strobe, input logic [1:0] busy,
                                       output logic error, output logic [31:0] read_data, output logic reject);
    int s;
    int offset;
    logic is_set_register;
    logic mapped;
    error = 0;
    read_data = 0;
    reject = 0;
    mapped = 1;
    is_set_register = 0;
    offset = addr[9:0];
    s = (addr[11:10] == 2'b10) ? 1 : 0;
    if (addr[1:0] != 0) begin
      error = 1;
      return;
    end
    if (addr[11:10] == 2'b00) begin
      case (addr)
        12'h000: read_data = 32'h53444331;
        12'h004: read_data = {31'd0, m_enable};
        12'h008: read_data = 0;
        12'h00C: read_data = {28'd0, model_in_use(1, busy), model_in_use(0, busy), m_valid, m_committed};
        12'h010: read_data = {26'd0, m_events};
        12'h014: read_data = m_count;
        12'h018: read_data = {{16{m_cfo[15]}}, m_cfo};
        default: mapped = 0;
      endcase
    end else if (addr[11:10] == 2'b11) begin
      mapped = 0;
    end else begin
      is_set_register = 1;
      if (offset == 'h000) read_data = 32'(m_comb[s]);
      else if (offset == 'h004) read_data = 32'(m_bandwidth[s]);
      else if (offset == 'h008) read_data = 32'(m_offsets[s]);
      else if (offset == 'h010) read_data = m_zc_phase[s][31:0];
      else if (offset == 'h014) read_data = 32'(m_zc_phase[s][39:32]);
      else if (offset == 'h018) read_data = m_zc_step[s][31:0];
      else if (offset == 'h01C) read_data = 32'(m_zc_step[s][39:32]);
      else if (offset == 'h020) read_data = m_zc_delta[s][31:0];
      else if (offset == 'h024) read_data = 32'(m_zc_delta[s][39:32]);
      else if (offset >= 'h100 && offset < 'h1FC) read_data = {{16{m_weight[s][(offset - 'h100) / 4][15]}}, m_weight[s][(offset - 'h100) / 4]};
      else if (offset == 'h1FC) is_set_register = 0;
      else begin
        mapped = 0;
        is_set_register = 0;
      end
    end
    if (!mapped) begin
      error = 1;
      read_data = 0;
      return;
    end
    if (!write)
      return;
    read_data = 0;
    if (is_set_register && model_in_use(s, busy))
      reject = 1;
    if (strobe != 4'hF || reject)
      error = 1;
    if (is_set_register && offset == 'h000 && data[1:0] == 2'd3)
      error = 1;
    if (is_set_register && offset == 'h004 && (data[1:0] != 0 || data[8:0] < 4 || data[8:0] > 272))
      error = 1;
    if (error)
      return;
    if (addr[11:10] == 2'b00) begin
      case (addr)
        12'h004: m_enable = data[0];
        12'h008: if (data[0]) begin
          m_committed = ~m_committed;
          m_valid = 1;
        end
        12'h010: m_events = m_events & ~data[5:0];
        default: ;
      endcase
    end else if (is_set_register) begin
      if (offset == 'h000) m_comb[s] = data[1:0];
      else if (offset == 'h004) m_bandwidth[s] = data[8:0];
      else if (offset == 'h008) m_offsets[s] = data[23:0];
      else if (offset == 'h010) m_zc_phase[s][31:0] = data;
      else if (offset == 'h014) m_zc_phase[s][39:32] = data[7:0];
      else if (offset == 'h018) m_zc_step[s][31:0] = data;
      else if (offset == 'h01C) m_zc_step[s][39:32] = data[7:0];
      else if (offset == 'h020) m_zc_delta[s][31:0] = data;
      else if (offset == 'h024) m_zc_delta[s][39:32] = data[7:0];
      else m_weight[s][(offset - 'h100) / 4] = data[15:0];
    end
  endfunction

  // Expected responses, in the order performed
  typedef struct {
    logic        issued;
    logic        error;
    logic [31:0] read_data;
  } expect_t;

  expect_t expect_write [$];
  expect_t expect_read [$];
  int acts = 0;
  int act_rejects = 0;

  // Act on the model where the register file acts
  always @(negedge core_rst_n) model_reset();

  always @(posedge clk) begin
    logic error;
    logic reject;
    logic [31:0] read_data;
    expect_t entry;
    if (checking && core_rst_n === 1'b1) begin
      reject = 0;
      if (req_valid && phase) begin
        model_access(req_write, req_addr, req_wdata, req_wstrb, set_busy, error, read_data, reject);
        entry.issued = 1;
        entry.error = error;
        entry.read_data = read_data;
        if (req_write)
          expect_write.push_back(entry);
        else
          expect_read.push_back(entry);
        acts++;
        if (reject)
          act_rejects++;
      end
      // DONE here is after the access's clear, so a last beat with DONE cleared sets no OVERRUN
      m_events = m_events | {event_done & m_events[0], event_clipped, reject, event_discard, event_error, event_done};
      if (event_done) begin
        m_count = m_count + 1;
        m_cfo = event_cfo;
      end
    end
  end

  // Record accesses answered without a request
  always @(posedge aclk) begin
    expect_t entry;
    if (checking && axi_rst_n && u_axi.request_stage && !req_valid) begin
      entry.issued = 0;
      entry.error = 1;
      entry.read_data = 0;
      if (u_axi.access_write)
        expect_write.push_back(entry);
      else
        expect_read.push_back(entry);
    end
  end

  // Compare outputs with the model between edges
  always @(negedge clk) begin
    logic [15:0] expected_weight;
    if (checking && core_rst_n === 1'b1 && !scan_mode) begin
      if (enable !== m_enable || set_valid !== m_valid || committed_set !== m_committed)
        fail($sformatf("control outputs %b%b%b, model %b%b%b", enable, set_valid, committed_set,
                       m_enable, m_valid, m_committed));
      for (int s = 0; s < 2; s++) begin
        if (cfg_comb[s] !== m_comb[s] || cfg_bandwidth[s] !== m_bandwidth[s] || cfg_offsets[s] !== m_offsets[s]
            || cfg_zc_phase[s] !== m_zc_phase[s] || cfg_zc_step[s] !== m_zc_step[s] || cfg_zc_delta[s] !== m_zc_delta[s])
          fail($sformatf("configuration set %0d differs from the model", s));
      end
      expected_weight = (weight_index == 63) ? 16'd0 : m_weight[weight_set][weight_index];
      if (weight_value !== expected_weight)
        fail($sformatf("weight %0d.%0d is %h, model %h", weight_set, weight_index, weight_value, expected_weight));
    end
  end

  // Check the phase flag against aclk
  int clear_low_edges = 0;

  always @(posedge aclk) begin
    if (axi_clear !== 1'b0)
      clear_low_edges <= 0;
    else if (clear_low_edges < 4)
      clear_low_edges <= clear_low_edges + 1;
  end

  always @(posedge clk) begin
    if (checking && clear_low_edges >= 2 && !scan_mode && phase !== aclk)
      fail($sformatf("phase %b at a clk edge where aclk is %b", phase, aclk));
  end

  // Check the request: one aclk cycle, from an aclk edge, acted on once
  int request_clk_cycles = 0;
  int request_acts = 0;

  always @(posedge clk) begin
    if (!checking) begin
      request_clk_cycles = 0;
      request_acts = 0;
    end else if (req_valid === 1'b1) begin
      request_clk_cycles++;
      if (phase)
        request_acts++;
      if (request_clk_cycles == 1 && aclk)
        fail("request starts between aclk edges");
    end else if (request_clk_cycles != 0) begin
      if (request_clk_cycles != 2 || request_acts != 1)
        fail($sformatf("request held %0d clk cycles, acted on %0d times", request_clk_cycles, request_acts));
      request_clk_cycles = 0;
      request_acts = 0;
    end
  end

  // Check that the response holds for whole aclk cycles
  logic [31:0] last_resp_rdata;
  logic        last_resp_error;

  always @(posedge clk) begin
    if (checking && aclk && core_rst_n === 1'b1 && (resp_rdata !== last_resp_rdata || resp_error !== last_resp_error))
      fail("response changed between aclk edges");
    last_resp_rdata <= resp_rdata;
    last_resp_error <= resp_error;
  end

  // Check that requests are whole accesses issued by the master
  typedef struct {
    logic        write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          generation;
  } access_t;

  int generation = 0;

  access_t issued [$];

  always @(posedge aclk) begin
    logic found;
    if (checking && req_valid === 1'b1) begin
      found = 0;
      foreach (issued[i]) begin
        if (!found && issued[i].write == req_write && issued[i].addr == req_addr
            && (!req_write || (issued[i].data == req_wdata && issued[i].strobe == req_wstrb))) begin
          issued.delete(i);
          found = 1;
        end
      end
      if (!found)
      begin
        fail($sformatf("request %b %h %h %h matches no access", req_write, req_addr, req_wdata, req_wstrb));
        foreach (issued[i])
          $display("  issued %b %h %h %h", issued[i].write, issued[i].addr, issued[i].data, issued[i].strobe);
      end
    end
  end

  // Check the readies while the core is in reset
  int rst_low_edges = 0;
  logic aresetn_seen = 1;

  always @(posedge aclk) begin
    rst_low_edges <= rst_n ? 0 : rst_low_edges + 1;
    if (checking && !scan_mode && (rst_low_edges >= 3 || core_rst_n === 1'b0) && (awready || wready || arready))
      fail("ready high while the core is in reset");
    aresetn_seen <= aresetn;
    if (checking && !scan_mode && aresetn === 1'b0 && aresetn_seen === 1'b0 && (awready || wready || arready || bvalid || rvalid))
      fail("port active during aresetn");
  end

  // Measure the release of each reset, in aclk edges
  int core_release_edge = -1;
  int axi_release_edge = -1;
  int core_ready_edge = -1;
  int axi_ready_edge = -1;
  int core_reset_release_edge = -1;
  int aclk_edges = 0;
  logic rst_n_seen = 1;
  logic aresetn_edge_seen = 1;
  logic core_rst_n_seen = 1;

  always @(posedge aclk) begin
    aclk_edges <= aclk_edges + 1;
    rst_n_seen <= rst_n;
    aresetn_edge_seen <= aresetn;
    if (rst_n && !rst_n_seen) begin
      core_release_edge <= aclk_edges;
      core_ready_edge <= -1;
    end
    if (aresetn && !aresetn_edge_seen) begin
      axi_release_edge <= aclk_edges;
      axi_ready_edge <= -1;
    end
    if (awready && core_ready_edge < 0)
      core_ready_edge <= aclk_edges;
    if (awready && axi_ready_edge < 0)
      axi_ready_edge <= aclk_edges;
  end

  // Count aclk edges with the port closed
  int closed_edges = 0;

  always @(posedge aclk)
    closed_edges <= closed_edges + ((core_open === 1'b1) ? 0 : 1);

  // Count aclk edges with the core in reset
  int core_reset_edges = 0;

  always @(posedge aclk)
    core_reset_edges <= core_reset_edges + ((core_rst_n === 1'b1) ? 0 : 1);

  // AXI master
  int stall_cycles = 40;
  logic abandon = 0;

  // Drive and sample at the falling aclk edge, for the next rising edge
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           input int aw_delay, input int w_delay,
                           output logic [1:0] resp, output logic answered);
    int accept_closed;
    int accept_reset;
    int response_closed;
    int waited;
    logic taken;
    logic aw_taken;
    logic w_taken;
    int aw_stalled;
    int w_stalled;
    access_t access;
    expect_t entry;
    accept_closed = -1;
    accept_reset = -1;
    response_closed = -1;
    waited = 0;
    aw_stalled = 0;
    w_stalled = 0;
    answered = 0;
    resp = 2'bxx;
    access.write = 1;
    access.addr = addr;
    access.data = data;
    access.strobe = strobe;
    access.generation = generation;
    issued.push_back(access);
    fork
      begin
        repeat (aw_delay + 1) @(negedge aclk);
        awvalid = 1;
        awaddr = addr;
        forever begin
          aw_taken = awready;
          if (aw_taken && accept_closed < 0) begin
            accept_closed = closed_edges;
            accept_reset = core_reset_edges;
          end
          @(negedge aclk);
          if (aw_taken || abandon)
            break;
          if (++aw_stalled > stall_cycles) begin
            fail($sformatf("write address %h not accepted", addr));
            break;
          end
        end
        awvalid = 0;
      end
      begin
        repeat (w_delay + 1) @(negedge aclk);
        wvalid = 1;
        wdata = data;
        wstrb = strobe;
        forever begin
          w_taken = wready;
          if (w_taken && accept_closed < 0) begin
            accept_closed = closed_edges;
            accept_reset = core_reset_edges;
          end
          @(negedge aclk);
          if (w_taken || abandon)
            break;
          if (++w_stalled > stall_cycles) begin
            fail($sformatf("write data for %h not accepted", addr));
            break;
          end
        end
        wvalid = 0;
      end
    join
    bready = ($urandom_range(0, 3) != 0);
    while (!abandon) begin
      if (bvalid && response_closed < 0)
        response_closed = closed_edges;
      taken = bvalid && bready;
      if (taken)
        resp = bresp;
      @(negedge aclk);
      if (taken) begin
        answered = 1;
        break;
      end
      bready = ($urandom_range(0, 3) != 0);
      if (++waited > stall_cycles) begin
        fail($sformatf("no write response for %h", addr));
        break;
      end
    end
    bready = 0;
    if (!answered)
      return;
    if (expect_write.size() == 0) begin
      fail("write response without a performed write");
      return;
    end
    entry = expect_write.pop_front();
    if (response_closed != accept_closed) begin
      if (resp !== AXI_SLVERR)
        fail($sformatf("write %h caught by the core reset answered %b", addr, resp));
    end else begin
      if (core_reset_edges != accept_reset)
        fail($sformatf("write %h: core reset without the port closing", addr));
      if (resp !== (entry.error ? AXI_SLVERR : AXI_OKAY))
        fail($sformatf("write %h data %h strobe %h answered %b, expected error %b", addr, data, strobe, resp, entry.error));
    end
  endtask

  task automatic axi_read(input logic [11:0] addr, input int ar_delay,
                          output logic [31:0] data, output logic [1:0] resp, output logic answered);
    int accept_closed;
    int response_closed;
    int waited;
    logic taken;
    access_t access;
    expect_t entry;
    accept_closed = -1;
    response_closed = -1;
    waited = 0;
    answered = 0;
    data = 'x;
    resp = 2'bxx;
    access.write = 0;
    access.addr = addr;
    access.data = 0;
    access.strobe = 0;
    access.generation = generation;
    issued.push_back(access);
    repeat (ar_delay + 1) @(negedge aclk);
    arvalid = 1;
    araddr = addr;
    forever begin
      taken = arready;
      if (taken && accept_closed < 0)
        accept_closed = closed_edges;
      @(negedge aclk);
      if (taken || abandon)
        break;
      if (++waited > stall_cycles) begin
        fail($sformatf("read address %h not accepted", addr));
        break;
      end
    end
    waited = 0;
    arvalid = 0;
    rready = ($urandom_range(0, 3) != 0);
    while (!abandon) begin
      if (rvalid && response_closed < 0)
        response_closed = closed_edges;
      taken = rvalid && rready;
      if (taken) begin
        resp = rresp;
        data = rdata;
      end
      @(negedge aclk);
      if (taken) begin
        answered = 1;
        break;
      end
      rready = ($urandom_range(0, 3) != 0);
      if (++waited > stall_cycles) begin
        fail($sformatf("no read response for %h", addr));
        break;
      end
    end
    rready = 0;
    if (!answered)
      return;
    if (expect_read.size() == 0) begin
      fail("read response without a performed read");
      return;
    end
    entry = expect_read.pop_front();
    if (response_closed != accept_closed) begin
      if (resp !== AXI_SLVERR || data !== 0)
        fail($sformatf("read %h caught by the core reset answered %b %h", addr, resp, data));
    end else if (resp !== (entry.error ? AXI_SLVERR : AXI_OKAY) || data !== entry.read_data) begin
      fail($sformatf("read %h gave %b %h, expected %b %h", addr, resp, data,
                     entry.error ? AXI_SLVERR : AXI_OKAY, entry.read_data));
    end
  endtask

  // Short forms
  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] resp;
    logic answered;
    axi_write(addr, data, 4'hF, $urandom_range(0, 2), $urandom_range(0, 2), resp, answered);
    if (answered && resp !== expected)
      fail($sformatf("write %h = %h answered %b, expected %b", addr, data, resp, expected));
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    logic answered;
    axi_read(addr, $urandom_range(0, 2), data, resp, answered);
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    read_reg(addr, data);
    if (data !== expected)
      fail($sformatf("read %h gave %h, expected %h", addr, data, expected));
  endtask

  // Read every register against the model
  task automatic read_all();
    logic [31:0] data;
    for (int addr = 0; addr < 'h20; addr += 4)
      read_reg(12'(addr), data);
    for (int s = 1; s <= 2; s++) begin
      for (int offset = 0; offset < 'h28; offset += 4)
        read_reg(12'(s * 'h400 + offset), data);
      for (int offset = 'h100; offset <= 'h1FC; offset += 4)
        read_reg(12'(s * 'h400 + offset), data);
    end
  endtask

  // Events and status from the core
  logic random_events = 0;
  logic random_busy = 0;

  logic inject_events = 0;
  logic injected = 0;
  logic done_draw;

  // Last beats placed by the tests: one a cycle after beat_pending is set between edges, or at offsets
  // -1 to 2 from the clk edge that releases the core reset (release_beats bit offset + 1)
  logic beat_pending = 0;
  logic [3:0] release_beats = 0;
  logic release_beat;
  int since_release = 1000;
  longint clk_cycle = 0;
  longint beat_cycles [$];
  longint events_access_cycle = 0;
  longint write_access_cycle = 0;
  longint busy_change_cycle = 0;
  logic [1:0] busy_seen = 0;

  always @(posedge clk) begin
    // Number the cycle that ends here, and record its last beat and EVENTS access
    clk_cycle++;
    if (event_done === 1'b1)
      beat_cycles.push_back(clk_cycle);
    if (req_valid === 1'b1 && phase === 1'b1 && req_addr == 12'h010)
      events_access_cycle = clk_cycle;
    if (req_valid === 1'b1 && phase === 1'b1 && req_write === 1'b1)
      write_access_cycle = clk_cycle;
    if (set_busy !== busy_seen)
      busy_change_cycle = clk_cycle;
    busy_seen = set_busy;

    // The aclk edge at which a3 rises starts the last cycle of the core reset
    if (u_reset.core_a2 === 1'b1 && u_reset.core_a3 === 1'b0 && aclk)
      since_release = -1;
    else if (since_release < 1000)
      since_release++;
    release_beat = (since_release >= -1 && since_release <= 2) ? release_beats[since_release + 1] : 1'b0;

    if (inject_events) begin
      event_done <= req_valid && !phase && req_write && !injected;
      event_clipped <= req_valid && !phase && req_write && !injected;
      event_discard <= req_valid && !phase && req_write && !injected;
      event_cfo <= 16'h8001;
      if (req_valid && !phase && req_write)
        injected <= 1;
    end else if (!random_events) begin
      event_done <= beat_pending | release_beat;
      event_clipped <= 0;
      event_discard <= 0;
      injected <= 0;
      if (beat_pending | release_beat)
        event_cfo <= 16'(clk_cycle);
      beat_pending = 0;
    end
    // CLIPPED comes only with DONE, as the sequencer gives it
    if (random_events) begin
      done_draw = ($urandom_range(0, 15) == 0);
      event_done <= done_draw;
      event_clipped <= done_draw && ($urandom_range(0, 3) == 0);
      event_error <= ($urandom_range(0, 31) == 0);
      event_discard <= ($urandom_range(0, 15) == 0);
      event_cfo <= 16'($urandom);
    end
    if (random_busy && $urandom_range(0, 7) == 0)
      set_busy <= 2'($urandom);
    weight_set <= $urandom_range(0, 1);
    weight_index <= 6'($urandom);
  end

  // An event in the cycle in which a write acts
  task automatic inject_with_write(input logic [11:0] addr, input logic [31:0] data);
    inject_events = 1;
    write_reg(addr, data, AXI_OKAY);
    inject_events = 0;
    wait (!injected);
  endtask

  // Read a register and compare, naming the check
  task automatic check_register(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_reg(addr, data);
    if (data !== expected)
      fail($sformatf("%s: %h reads %h, expected %h", what, addr, data, expected));
  endtask

  // DONE and OVERRUN by the interface's rules, in bits 0 and 5 of a value

  // A last beat sets DONE, and OVERRUN if DONE was set
  function automatic logic [5:0] after_beat(input logic [5:0] value);
    return {value[5] | value[0], 4'd0, 1'b1};
  endfunction

  // A write of 1 clears the bit
  function automatic logic [5:0] after_clear(input logic [5:0] value, input logic [5:0] bits);
    return value & ~bits;
  endfunction

  // A last beat in the cycle of the write: DONE stays set, and OVERRUN is set only if the write leaves
  // DONE; an overrun in the cycle of OVERRUN's clear keeps it
  function automatic logic [5:0] after_beat_in_write(input logic [5:0] value, input logic [5:0] bits);
    return {(value[5] & ~bits[5]) | (value[0] & ~bits[0]), 4'd0, 1'b1};
  endfunction

  // Apply the write and the last beats at their offsets from the write's cycle, in order
  function automatic logic [5:0] events_after_write(input logic [5:0] value, input logic [5:0] bits,
                                                    input longint offsets [$]);
    logic written;
    written = 0;
    foreach (offsets[index]) begin
      if (offsets[index] > 0 && !written) begin
        value = after_clear(value, bits);
        written = 1;
      end
      if (offsets[index] == 0) begin
        value = after_beat_in_write(value, bits);
        written = 1;
      end else begin
        value = after_beat(value);
      end
    end
    if (!written)
      value = after_clear(value, bits);
    return value;
  endfunction

  function automatic string offsets_text(input longint offsets [$]);
    string text;
    text = "";
    foreach (offsets[index])
      text = {text, (index == 0) ? "" : " and ", $sformatf("%0d", offsets[index])};
    return text;
  endfunction

  // A read shows the last beats of earlier cycles only
  function automatic logic [5:0] events_at_read(input logic [5:0] value, input longint offsets [$]);
    foreach (offsets[index]) begin
      if (offsets[index] < 0)
        value = after_beat(value);
    end
    return value;
  endfunction

  // One last beat between accesses
  task automatic last_beat();
    @(negedge clk);
    beat_pending = 1;
    wait_clk(3);
  endtask

  // Set DONE and OVERRUN with last beats and clears, and read them back
  task automatic set_done_overrun(input logic done, input logic overrun);
    write_reg(12'h010, 32'h3F, AXI_OKAY);
    if (done || overrun)
      last_beat();
    if (overrun)
      last_beat();
    if (overrun && !done)
      write_reg(12'h010, 32'h1, AXI_OKAY);
    check_register(12'h010, {26'd0, overrun, 4'd0, done}, "EVENTS set up by last beats and clears");
  endtask

  // An access to EVENTS with last beats offered delay and delay + 3 clk cycles after it starts;
  // gives the beats' cycles less the access's
  task automatic access_with_beats(input logic write, input logic [31:0] bits, input int delay, input int beats,
                                   output longint offsets [$], output logic [31:0] data);
    logic [1:0] resp;
    logic answered;
    @(negedge clk);
    beat_cycles.delete();
    fork
      if (write)
        axi_write(12'h010, bits, 4'hF, 0, 0, resp, answered);
      else
        axi_read(12'h010, 0, data, resp, answered);
      begin
        repeat (delay) @(negedge clk);
        beat_pending = 1;
        if (beats > 1) begin
          repeat (3) @(negedge clk);
          beat_pending = 1;
        end
      end
    join
    wait_clk(3);
    if (beat_cycles.size() != beats)
      fail($sformatf("%0d last beats seen, %0d placed", beat_cycles.size(), beats));
    offsets.delete();
    foreach (beat_cycles[index])
      offsets.push_back(beat_cycles[index] - events_access_cycle);
  endtask

  int sweep_writes = 0;
  int sweep_reads = 0;
  longint sweep_first = 0;
  longint sweep_last = 0;

  // Writes of bits to EVENTS with last beats swept over the cycles around the write's cycle
  task automatic sweep_write_against_beats(input logic done, input logic overrun, input logic [5:0] bits,
                                           input int beats);
    longint offsets [$];
    logic [31:0] data;
    logic [5:0] start;
    logic [5:0] expected;
    bit seen [longint];
    start = {overrun, 4'd0, done};
    for (int delay = 0; delay < 12; delay++) begin
      set_done_overrun(done, overrun);
      access_with_beats(1, 32'(bits), delay, beats, offsets, data);
      expected = events_after_write(start, bits, offsets);
      read_reg(12'h010, data);
      if (data !== 32'(expected))
        fail($sformatf("write %h to EVENTS %h with last beats at %s: reads %h, expected %h", bits, start,
                       offsets_text(offsets), data, expected));
      seen[offsets[0]] = 1;
      sweep_first = (offsets[0] < sweep_first) ? offsets[0] : sweep_first;
      sweep_last = (offsets[0] > sweep_last) ? offsets[0] : sweep_last;
      sweep_writes++;
    end
    for (longint offset = -3; offset <= 3; offset++) begin
      if (!seen.exists(offset))
        fail($sformatf("write %h to EVENTS %h: no last beat at offset %0d", bits, start, offset));
    end
  endtask

  // Reads of EVENTS with last beats swept over the cycles around the read's cycle
  task automatic sweep_read_against_beats(input logic done, input logic overrun, input int beats);
    longint offsets [$];
    logic [31:0] data;
    logic [5:0] start;
    logic [5:0] expected;
    bit seen [longint];
    start = {overrun, 4'd0, done};
    for (int delay = 0; delay < 12; delay++) begin
      set_done_overrun(done, overrun);
      access_with_beats(0, 32'h0, delay, beats, offsets, data);
      expected = events_at_read(start, offsets);
      if (data !== 32'(expected))
        fail($sformatf("read of EVENTS %h with last beats at %s gave %h, expected %h", start, offsets_text(offsets),
                       data, expected));
      expected = start;
      repeat (beats)
        expected = after_beat(expected);
      check_register(12'h010, 32'(expected), "EVENTS after a read with last beats");
      seen[offsets[0]] = 1;
      sweep_reads++;
    end
    for (longint offset = -3; offset <= 3; offset++) begin
      if (!seen.exists(offset))
        fail($sformatf("read of EVENTS %h: no last beat at offset %0d", start, offset));
    end
  endtask

  // Writes to the set that is not committed as set_busy frees or takes it, swept over the cycles around
  // the write's cycle. The write is refused if the set is in use in that cycle.
  task automatic sweep_write_against_busy(input logic becomes_busy);
    logic [31:0] data;
    logic [1:0] resp;
    logic answered;
    logic [11:0] addr;
    logic [15:0] weight;
    longint offset;
    logic refused;
    bit seen [longint];
    read_reg(12'h00C, data);
    addr = data[0] ? 12'h500 : 12'h900;
    for (int delay = 0; delay < 12; delay++) begin
      set_busy = becomes_busy ? 2'b00 : 2'b11;
      write_reg(12'h010, 32'h3F, AXI_OKAY);
      weight = 16'($urandom);
      @(negedge clk);
      fork
        axi_write(addr, 32'(weight), 4'hF, 0, 0, resp, answered);
        begin
          repeat (delay) @(negedge clk);
          set_busy = becomes_busy ? 2'b11 : 2'b00;
        end
      join
      wait_clk(3);
      offset = busy_change_cycle - write_access_cycle;
      refused = becomes_busy ? (offset <= 0) : (offset > 0);
      set_busy = 2'b00;
      if (resp !== (refused ? AXI_SLVERR : AXI_OKAY))
        fail($sformatf("write as set_busy %s at offset %0d answered %b", becomes_busy ? "rises" : "falls", offset,
                       resp));
      check_register(12'h010, refused ? 32'h8 : 32'h0, $sformatf("EVENTS after a write as set_busy changes (%0d)",
                                                                 offset));
      if (!refused)
        check_register(addr, {{16{weight[15]}}, weight}, $sformatf("WEIGHT[0] after a write as set_busy changes (%0d)",
                                                                    offset));
      seen[offset] = 1;
    end
    for (longint offset = -3; offset <= 3; offset++) begin
      if (!seen.exists(offset))
        fail($sformatf("set_busy never changed at offset %0d from a write", offset));
    end
  endtask

  // Last beats at offsets -1 to 2 from the clk edge that releases the core reset, with DONE and OVERRUN
  // set before it
  task automatic beats_at_release(input logic [3:0] beats, input logic [31:0] expected_events,
                                  input logic [31:0] expected_count);
    write_reg(12'h010, 32'h3F, AXI_OKAY);
    last_beat();
    last_beat();
    check_register(12'h010, 32'h21, "EVENTS before the core reset");
    release_beats = beats;
    core_reset(core_reset_clk);
    wait_open();
    wait_clk(4);
    release_beats = 0;
    check_register(12'h010, expected_events, $sformatf("EVENTS after last beats %b around the release", beats));
    check_register(12'h014, expected_count, $sformatf("ANTENNA_COUNT after last beats %b around the release", beats));
  endtask

  // Reset helpers
  task automatic core_reset(input int clk_cycles);
    @(posedge clk);
    rst_n <= 0;
    repeat (clk_cycles) @(posedge clk);
    rst_n <= 1;
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_open();
    int waited = 0;
    forever begin
      @(negedge aclk);
      if (awready && wready && arready)
        break;
      @(posedge aclk);
      if (++waited > 40) begin
        fail("port did not open");
        break;
      end
    end
  endtask

  task automatic check_known(input string when);
    if ($isunknown({core_rst_n, axi_rst_n, axi_clear, core_open, phase, awready, wready, arready, bvalid, rvalid,
                    req_valid, enable, set_valid, committed_set, cfg_comb, cfg_bandwidth, cfg_offsets,
                    cfg_zc_phase, cfg_zc_step, cfg_zc_delta, weight_value}))
      fail($sformatf("unknown control output %s", when));
  endtask

  // Random configuration value for a set register
  function automatic logic [31:0] legal_value(input int offset);
    case (offset)
      'h000: return 32'($urandom_range(0, 2)) | (32'($urandom) & 32'hFFFF_FFFC);
      'h004: return 32'($urandom_range(1, 68) * 4);
      default: return $urandom;
    endcase
  endfunction

  logic [31:0] data;
  logic [1:0]  resp;
  logic        answered;
  int          set_base;
  int          committed_before;
  int          caught = 0;
  int          choice;
  logic [11:0] addr;
  logic [31:0] read_data;
  logic [1:0]  read_resp;
  logic        read_answered;

  initial begin
    $display("Control path test, aclk rising with clk edge %0d, resets of %0d and %0d clk cycles",
             start_phase, core_reset_clk, axi_reset_clk);
    model_reset();

    // Power-up with both resets, from high so that every derived reset sees an edge
    wait_clk(10);
    rst_n <= 0;
    aresetn <= 0;
    wait_clk(power_reset_clk);
    @(negedge aclk);
    if (power_reset_clk >= 8 && (awready || wready || arready))
      fail("ready during power-up reset");
    checking = 1;
    model_reset();
    expect_write.delete();
    expect_read.delete();
    issued.delete();
    aresetn <= 1;
    rst_n <= 1;
    wait_open();
    check_known("after power-up");
    $display("Power-up reset done at %0t ps", $time);

    // Reset values
    read_expect(12'h000, 32'h53444331);
    read_all();
    $display("Reset values read, %0d accesses", acts);

    // Configuration sets, each register
    for (int s = 1; s <= 2; s++) begin
      for (int offset = 0; offset < 'h28; offset += 4)
        write_reg(12'(s * 'h400 + offset), legal_value(offset), (offset == 'h00C) ? AXI_SLVERR : AXI_OKAY);
      for (int offset = 'h100; offset <= 'h1FC; offset += 4)
        write_reg(12'(s * 'h400 + offset), $urandom, AXI_OKAY);
    end
    read_all();
    $display("Configuration written and read back, %0d accesses", acts);

    // Commit, taken exactly once
    read_reg(12'h00C, data);
    committed_before = data[0];
    write_reg(12'h008, 32'h1, AXI_OKAY);
    read_expect(12'h00C, {28'd0, committed_before == 0, committed_before == 1, 1'b1, 1'(committed_before == 0)});
    write_reg(12'h008, 32'h0, AXI_OKAY);
    read_expect(12'h00C, {28'd0, committed_before == 0, committed_before == 1, 1'b1, 1'(committed_before == 0)});
    read_expect(12'h008, 32'h0);
    $display("Commit flips the set once");

    // Writes to the committed set are refused
    set_base = (committed_before == 0) ? 'h800 : 'h400;
    write_reg(12'(set_base + 'h004), 32'd8, AXI_SLVERR);
    write_reg(12'(set_base + 'h100), 32'h1234, AXI_SLVERR);
    write_reg(12'(set_base + 'h1FC), 32'h1234, AXI_OKAY);
    read_expect(12'h010, 32'h8);
    write_reg(12'h010, 32'h8, AXI_OKAY);
    read_expect(12'h010, 32'h0);
    write_reg(12'((set_base ^ 'hC00) + 'h004), 32'd8, AXI_OKAY);
    set_busy <= (committed_before == 0) ? 2'b01 : 2'b10;
    write_reg(12'((set_base ^ 'hC00) + 'h004), 32'd12, AXI_SLVERR);
    read_expect(12'h00C, {28'd0, 2'b11, 1'b1, 1'(committed_before == 0)});
    set_busy <= 0;
    write_reg(12'h010, 32'hF, AXI_OKAY);
    $display("Sets in use refuse writes and flag REJECTED");

    // Refused requests
    write_reg(12'h006, 32'h1, AXI_SLVERR);
    write_reg(12'h401, 32'h1, AXI_SLVERR);
    write_reg(12'h01C, 32'h1, AXI_SLVERR);
    write_reg(12'h3FC, 32'h1, AXI_SLVERR);
    write_reg(12'hC00, 32'h1, AXI_SLVERR);
    write_reg(12'(set_base ^ 'hC00) + 12'h00C, 32'h1, AXI_SLVERR);
    write_reg(12'(set_base ^ 'hC00) + 12'h028, 32'h1, AXI_SLVERR);
    write_reg(12'(set_base ^ 'hC00) + 12'h200, 32'h1, AXI_SLVERR);
    write_reg(12'(set_base ^ 'hC00) + 12'h3FC, 32'h1, AXI_SLVERR);
    write_reg(12'(set_base ^ 'hC00), 32'h3, AXI_SLVERR);
    write_reg(12'(set_base ^ 'hC00) + 12'h004, 32'd0, AXI_SLVERR);
    write_reg(12'(set_base ^ 'hC00) + 12'h004, 32'd2, AXI_SLVERR);
    write_reg(12'(set_base ^ 'hC00) + 12'h004, 32'd5, AXI_SLVERR);
    write_reg(12'(set_base ^ 'hC00) + 12'h004, 32'd273, AXI_SLVERR);
    write_reg(12'(set_base ^ 'hC00) + 12'h004, 32'd276, AXI_SLVERR);
    write_reg(12'(set_base ^ 'hC00) + 12'h004, 32'd511, AXI_SLVERR);
    write_reg(12'(set_base ^ 'hC00) + 12'h004, 32'h204, AXI_OKAY);
    write_reg(12'(set_base ^ 'hC00) + 12'h004, 32'd272, AXI_OKAY);
    write_reg(12'(set_base ^ 'hC00) + 12'h004, 32'd4, AXI_OKAY);
    for (int strobe = 0; strobe < 15; strobe++) begin
      axi_write(12'h004, 32'h1, 4'(strobe), 0, 0, resp, answered);
      if (resp !== AXI_SLVERR)
        fail($sformatf("strobe %h answered %b", strobe, resp));
    end
    axi_read(12'h002, 0, data, resp, answered);
    if (resp !== AXI_SLVERR || data !== 0)
      fail("misaligned read answered");
    axi_read(12'hC04, 0, data, resp, answered);
    if (resp !== AXI_SLVERR || data !== 0)
      fail("unmapped read answered");
    write_reg(12'h000, 32'h0, AXI_OKAY);
    write_reg(12'h00C, 32'hF, AXI_OKAY);
    write_reg(12'h014, 32'hF, AXI_OKAY);
    read_all();
    $display("Refused requests answered SLVERR, %0d accesses", acts);

    // Events and W1C
    write_reg(12'h004, 32'h1, AXI_OKAY);
    random_events = 1;
    random_busy = 1;
    for (int i = 0; i < 300; i++) begin
      choice = $urandom_range(0, 9);
      addr = 12'(($urandom_range(1, 2) * 'h400) + ($urandom_range(0, 1) ? 4 * $urandom_range(0, 9) : 'h100 + 4 * $urandom_range(0, 63)));
      case (choice)
        0: write_reg(12'h010, $urandom, AXI_OKAY);
        1: read_reg(12'h010, data);
        2: read_reg(12'h014, data);
        3: read_reg(12'h00C, data);
        4: axi_write(12'h008, 32'($urandom_range(0, 1)), 4'hF, 0, 0, resp, answered);
        5: axi_write(addr, legal_value(addr[9:0]), 4'hF, $urandom_range(0, 3), $urandom_range(0, 3), resp, answered);
        6: read_reg(addr, data);
        7: read_reg(12'h018, data);
        default: begin
          fork
            axi_write(addr, legal_value(addr[9:0]), ($urandom_range(0, 7) == 0) ? 4'h3 : 4'hF,
                      $urandom_range(0, 3), $urandom_range(0, 3), resp, answered);
            axi_read(12'(4 * $urandom_range(0, 6)), $urandom_range(0, 3), read_data, read_resp, read_answered);
          join
        end
      endcase
    end
    random_events = 0;
    random_busy = 0;
    event_done <= 0;
    event_clipped <= 0;
    event_error <= 0;
    event_discard <= 0;
    wait_clk(4);
    set_busy <= 0;
    wait_clk(4);
    read_all();
    $display("Random traffic with events and busy sets done, %0d accesses, %0d refused as in use", acts, act_rejects);

    // Event in the same cycle as its clear
    inject_with_write(12'h010, 32'h3F);
    read_expect(12'h010, 32'h15);
    read_expect(12'h018, 32'hFFFF8001);
    write_reg(12'h010, 32'h15, AXI_OKAY);
    read_expect(12'h010, 32'h0);
    $display("An event wins over its clear");

    // OVERRUN from a last beat with DONE set, unless the same write clears DONE
    inject_with_write(12'h004, 32'h1);
    read_expect(12'h010, 32'h15);
    inject_with_write(12'h004, 32'h1);
    read_expect(12'h010, 32'h35);
    inject_with_write(12'h010, 32'h1);
    read_expect(12'h010, 32'h35);
    write_reg(12'h010, 32'h20, AXI_OKAY);
    read_expect(12'h010, 32'h15);
    inject_with_write(12'h010, 32'h14);
    read_expect(12'h010, 32'h35);
    inject_with_write(12'h010, 32'h3F);
    read_expect(12'h010, 32'h15);
    inject_with_write(12'h010, 32'h14);
    read_expect(12'h010, 32'h35);
    inject_with_write(12'h010, 32'h20);
    read_expect(12'h010, 32'h35);
    inject_with_write(12'h004, 32'h1);
    read_expect(12'h010, 32'h35);
    $display("OVERRUN set by a last beat with DONE set and not cleared, and kept over its own clear");

    // Last beats in each cycle around EVENTS writes and reads, at both clk phases, from each state of
    // DONE and OVERRUN
    for (int state = 0; state < 4; state++) begin
      for (int beats = 1; beats <= 2; beats++) begin
        sweep_write_against_beats(1'(state), 1'(state >> 1), 6'h01, beats);
        sweep_write_against_beats(1'(state), 1'(state >> 1), 6'h20, beats);
        sweep_write_against_beats(1'(state), 1'(state >> 1), 6'h21, beats);
        sweep_write_against_beats(1'(state), 1'(state >> 1), 6'h10, beats);
        sweep_read_against_beats(1'(state), 1'(state >> 1), beats);
      end
    end
    $display("DONE and OVERRUN with a last beat at offsets %0d to %0d from %0d EVENTS writes, and around %0d reads",
             sweep_first, sweep_last, sweep_writes, sweep_reads);

    // Writes to a set as it becomes free or in use
    sweep_write_against_busy(1'b0);
    sweep_write_against_busy(1'b1);
    $display("Writes to a set refused exactly when it is in use in the write's cycle");

    // Core reset alone, at each clk cycle of an access
    for (int offset = 0; offset < 16; offset++) begin
      addr = 12'h400 + 12'h100 + 12'(4 * offset);
      fork
        axi_write(addr, 32'h5A5A, 4'hF, (offset % 2) ? 3 * (offset / 2) : 0, (offset % 2) ? 0 : 3 * (offset / 2),
                  resp, answered);
        begin
          wait_clk(offset);
          core_reset(core_reset_clk);
        end
      join
      if (!answered)
        fail("write caught by the core reset got no response");
      wait_open();
      read_expect(addr, (resp === AXI_OKAY) ? 32'h5A5A : 32'h0);
      caught += (resp === AXI_SLVERR);
      read_all();
      write_reg(12'h004, 32'h1, AXI_OKAY);
      fork
        axi_read(12'h014, 0, data, resp, answered);
        begin
          wait_clk(offset);
          core_reset(core_reset_clk);
        end
      join
      if (!answered)
        fail("read caught by the core reset got no response");
      issued.delete();
    end
    $display("Core reset in each cycle of an access: %0d of 16 writes caught and answered SLVERR, configuration cleared", caught);

    // Access in the first cycle after the core reset
    for (int offset = 0; offset < 2; offset++) begin
      core_reset(core_reset_clk);
      wait_clk(offset);
      axi_write(12'h404, 32'd100, 4'hF, 0, 0, resp, answered);
      if (resp !== AXI_OKAY)
        fail("first write after the core reset refused");
      read_expect(12'h404, 32'd100);
      $display("Core reset released: rst_n seen high at aclk edge %0d, first acceptance possible at edge %0d",
               core_release_edge, core_ready_edge);
    end

    // Last beats as the core reset is released. The register file holds its reset up to and including
    // the clk edge that releases it, so a beat in the cycle ending there is lost. The reset cleared
    // DONE, so the first beat after the edge sets DONE alone, and a second sets OVERRUN.
    beats_at_release(4'b0001, 32'h00, 32'd0);
    beats_at_release(4'b0010, 32'h01, 32'd1);
    beats_at_release(4'b0011, 32'h01, 32'd1);
    beats_at_release(4'b0110, 32'h21, 32'd2);
    beats_at_release(4'b0100, 32'h01, 32'd1);
    beats_at_release(4'b1010, 32'h21, 32'd2);
    $display("Last beats around the release of the core reset: lost before it, DONE then OVERRUN after it");

    // AXI reset alone, at each clk cycle of an access, with OVERRUN set
    write_reg(12'h004, 32'h1, AXI_OKAY);
    inject_with_write(12'h004, 32'h1);
    inject_with_write(12'h004, 32'h1);
    read_expect(12'h010, 32'h35);
    for (int offset = 0; offset < 16; offset++) begin
      addr = 12'h400 + 12'(4 * (offset % 10));
      if (addr == 12'h40C)
        addr = 12'h410;
      fork
        axi_write(addr, legal_value(addr[9:0]), 4'hF, offset % 2, 0, resp, answered);
        begin
          wait_clk(offset);
          aresetn <= 0;
          abandon <= 1;
          wait_clk(axi_reset_clk);
          awvalid = 0;
          wvalid = 0;
          arvalid = 0;
          aresetn <= 1;
        end
      join
      abandon <= 0;
      generation++;
      // Access in the first cycle after the reset
      fork
        axi_read(12'h004, 0, data, resp, answered);
        begin
          // Drop what the reset abandoned, once a request in flight has ended
          wait_clk(3);
          expect_write.delete();
          expect_read.delete();
          for (int i = issued.size() - 1; i >= 0; i--) begin
            if (issued[i].generation != generation)
              issued.delete(i);
          end
        end
      join
      if (data !== 32'h1)
        fail("AXI reset changed CONTROL");
      if (offset == 15)
        $display("AXI reset released: aresetn seen high at aclk edge %0d, first acceptance possible at edge %0d",
                 axi_release_edge, axi_ready_edge);
      read_all();
    end
    read_expect(12'h010, 32'h35);
    $display("AXI reset in each cycle of an access: no half-write, configuration and events kept");

    // Both resets at their minimum lengths, from either clk phase
    for (int offset = 0; offset < 2; offset++) begin
      wait_clk(offset);
      fork
        core_reset(core_reset_clk);
        begin
          aresetn <= 0;
          wait_clk(axi_reset_clk);
          aresetn <= 1;
        end
      join
      expect_write.delete();
      expect_read.delete();
      issued.delete();
      wait_open();
      check_known("after both resets");
      read_all();
    end
    $display("Both resets together at minimum length");

    // Scan mode holds the resets inactive
    rst_n <= 0;
    aresetn <= 0;
    scan_mode <= 1;
    wait_clk(10);
    if (core_rst_n !== 1 || axi_rst_n !== 1 || axi_clear !== 0)
      fail("scan mode does not hold the resets inactive");
    scan_mode <= 0;
    wait_clk(10);
    if (core_rst_n !== 0 || axi_rst_n !== 0)
      fail("resets not active after scan mode");
    rst_n <= 1;
    aresetn <= 1;
    expect_write.delete();
    expect_read.delete();
    wait_open();
    read_all();
    $display("Scan mode holds the resets inactive");

    if (expect_write.size() != 0 || expect_read.size() != 0)
      fail("responses left over");
    $display("%0d register file accesses checked", acts);
    if (errors != 0)
      $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

  initial begin
    #400ms;
    $fatal(1, "time-out");
  end

endmodule
