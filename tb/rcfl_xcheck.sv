// =============================================================================
// rcfl_xcheck.sv: four-state check of the control outputs
// =============================================================================

`default_nettype none

module rcfl_xcheck;

  // ---------------------------------------------------------------------------
  // Sizes and limits
  // ---------------------------------------------------------------------------

  localparam int DEQ_PORTS      = 8;
  localparam int SET_PORTS      = 4;
  localparam int ALLOC_PORTS    = 4;
  localparam int PARTITIONS     = 4;
  localparam int ID_W           = 14;
  localparam int LID_W          = 12;
  localparam int COUNT_W        = 7;
  localparam int READY_EDGE     = 4;
  localparam int RESPONSE_EDGE  = 5;
  localparam int ACK_EDGE       = 3;
  localparam int RESET_END_EDGE = 4;
  localparam int OPEN_LATEST    = 300;
  localparam int IDLE_CYCLES    = 300;
  localparam int CELLS          = 8;
  localparam int FAN_OUT        = 2;
  localparam int CMP_LATENCY    = 8;
  localparam int QUIET_CYCLES   = 64;
  localparam int STEP_TIMEOUT   = 200;
  localparam int REG_TIMEOUT    = 16;
  localparam int CYCLE_LIMIT    = 4000;
  localparam int REPORT_LIMIT   = 20;

  localparam bit [9:0] STATUS       = 10'h001;
  localparam bit [9:0] DEQ_ACCEPTED = 10'h004;
  localparam bit [9:0] SETS         = 10'h006;
  localparam bit [9:0] ALLOCS       = 10'h007;
  localparam bit [9:0] FREES        = 10'h008;
  localparam bit [9:0] ERR_FLAGS    = 10'h018;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  real  period_ns     = 1.176;
  real  reg_period_ns = 10.0;
  logic clk           = 1'b0;
  logic reg_clk       = 1'b0;

  initial
    forever #(period_ns / 2.0) clk = ~clk;

  initial begin
    #(0.313);
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  // Clocks, resets, valids, requests and scan controls start defined. Data
  // inputs and the unused pool and scan inputs stay unknown while nothing
  // qualifies them, as they may on a real chip.
  logic           rst_n           = 1'b1;
  logic [7:0]     deq_valid       = '0;
  wire  [7:0]     deq_ready;
  logic [111:0]   deq_id          = 'x;
  logic [23:0]    deq_pool        = 'x;
  logic [7:0]     cmp_valid       = '0;
  logic [3:0]     set_valid       = '0;
  wire  [3:0]     set_ready;
  logic [55:0]    set_id          = 'x;
  logic [27:0]    set_count       = 'x;
  logic [3:0]     alloc_valid     = '0;
  wire  [3:0]     alloc_ready;
  logic [11:0]    alloc_pool      = 'x;
  wire  [3:0]     alloc_rsp_valid;
  wire  [55:0]    alloc_rsp_id;
  wire  [3:0]     alloc_rsp_deny;
  logic           reg_rst_n       = 1'b1;
  logic           reg_req         = 1'b0;
  wire            reg_ack;
  logic           reg_wr          = 1'bx;
  logic [9:0]     reg_addr        = 'x;
  logic [31:0]    reg_wdata       = 'x;
  wire  [31:0]    reg_rdata;
  logic           scan_en         = 1'b0;
  logic           scan_mode       = 1'b0;
  logic [15:0]    scan_in         = 'x;
  wire  [15:0]    scan_out;

  rcfl_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .deq_valid       (deq_valid),
    .deq_ready       (deq_ready),
    .deq_id          (deq_id),
    .deq_pool        (deq_pool),
    .cmp_valid       (cmp_valid),
    .set_valid       (set_valid),
    .set_ready       (set_ready),
    .set_id          (set_id),
    .set_count       (set_count),
    .alloc_valid     (alloc_valid),
    .alloc_ready     (alloc_ready),
    .alloc_pool      (alloc_pool),
    .alloc_rsp_valid (alloc_rsp_valid),
    .alloc_rsp_id    (alloc_rsp_id),
    .alloc_rsp_deny  (alloc_rsp_deny),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_wr          (reg_wr),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ===========================================================================
  // Checks
  // ===========================================================================

  int unsigned cycle          = 0;
  int unsigned reset_edges    = 0;
  int unsigned release_edges  = 0;
  int unsigned reg_edges      = 0;
  int unsigned checked_cycles = 0;
  int unsigned checked_bits   = 0;
  int unsigned unknowns       = 0;
  int unsigned errors         = 0;
  bit          ready_due      = 1'b0;
  bit          response_due   = 1'b0;
  bit          partition_due  = 1'b0;
  bit          ack_due        = 1'b0;
  bit          reading        = 1'b0;
  bit          checked_names [string];

  function automatic void fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  // Reports stop after REPORT_LIMIT, so that one stuck output does not flood the log
  function automatic void expect_known(string name, logic [63:0] value, int width);
    string text;
    checked_names[name] = 1'b1;
    checked_bits += width;
    if (!$isunknown(value))
      return;
    unknowns++;
    if (unknowns > REPORT_LIMIT)
      return;
    text = "";
    for (int i = width - 1; i >= 0; i--)
      text = {text, $sformatf("%b", value[i])};
    $error("cycle %0d: %s is %s", cycle, name, text);
  endfunction

  `define EXPECT_KNOWN(name, signal) expect_known(name, signal, $bits(signal))

  // Each window opens on the edge after which the interface specification
  // defines the outputs, and stays open.
  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b0) begin
      reset_edges++;
      release_edges = 0;
    end else begin
      release_edges++;
    end
    ready_due     |= reset_edges >= READY_EDGE;
    response_due  |= reset_edges >= RESPONSE_EDGE;
    partition_due |= reset_edges > 0 && release_edges >= RESET_END_EDGE;
    if (cycle > CYCLE_LIMIT)
      $fatal(1, "watchdog: %0d cycles", CYCLE_LIMIT);
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b0)
      reg_edges++;
    ack_due |= reg_edges >= ACK_EDGE;
  end

  // Control outputs of rcfl_top, from the port tables of the interface
  // specification. scan_out is not defined in the functional mode.
  always @(negedge clk) begin
    if (ready_due) begin
      `EXPECT_KNOWN("deq_ready",       deq_ready);
      `EXPECT_KNOWN("set_ready",       set_ready);
      `EXPECT_KNOWN("alloc_ready",     alloc_ready);
      checked_cycles++;
    end
    if (response_due) begin
      `EXPECT_KNOWN("alloc_rsp_valid", alloc_rsp_valid);
      `EXPECT_KNOWN("alloc_rsp_deny",  alloc_rsp_deny);
    end
    if (ack_due)
      `EXPECT_KNOWN("reg_ack",         reg_ack);

    // data under its valid
    for (int p = 0; p < ALLOC_PORTS; p++)
      if (alloc_rsp_valid[p] === 1'b1)
        `EXPECT_KNOWN($sformatf("alloc_rsp_id[%0d]", p), alloc_rsp_id[ID_W*p +: ID_W]);
    if (reading && reg_ack === 1'b1)
      `EXPECT_KNOWN("reg_rdata", reg_rdata);
  end

`ifndef RCFL_XCHECK_NETLIST
  // Partition pins, so that an unknown can be placed at a partition boundary
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_cbank_pins
    always @(negedge clk) begin
      if (partition_due) begin
        `EXPECT_KNOWN($sformatf("cbank %0d credit", p),        dut.g_cbank[p].u_cbank.credit);
        `EXPECT_KNOWN($sformatf("cbank %0d free_valid", p),    dut.g_cbank[p].u_cbank.free_valid);
        `EXPECT_KNOWN($sformatf("cbank %0d free_pool", p),     dut.g_cbank[p].u_cbank.free_pool);
        `EXPECT_KNOWN($sformatf("cbank %0d err_underflow", p), dut.g_cbank[p].u_cbank.err_underflow);
        `EXPECT_KNOWN($sformatf("cbank %0d err_set_busy", p),  dut.g_cbank[p].u_cbank.err_set_busy);
        `EXPECT_KNOWN($sformatf("cbank %0d err_parity", p),    dut.g_cbank[p].u_cbank.err_parity);
        `EXPECT_KNOWN($sformatf("cbank %0d init_done", p),     dut.g_cbank[p].u_cbank.init_done);
        for (int k = 0; k < 2; k++)
          if (dut.g_cbank[p].u_cbank.free_valid[k] === 1'b1)
            `EXPECT_KNOWN($sformatf("cbank %0d free_lid[%0d]", p, k), dut.g_cbank[p].u_cbank.free_lid[LID_W*k +: LID_W]);
      end
    end
  end

  always @(negedge clk) begin
    if (partition_due) begin
      `EXPECT_KNOWN("flist free_credit",     dut.u_flist.free_credit);
      `EXPECT_KNOWN("flist fence_full",      dut.u_flist.fence_full);
      `EXPECT_KNOWN("flist err_parity",      dut.u_flist.err_parity);
      `EXPECT_KNOWN("flist init_done",       dut.u_flist.init_done);
      `EXPECT_KNOWN("flist alloc_rsp_valid", dut.u_flist.alloc_rsp_valid);
      `EXPECT_KNOWN("flist rel_valid",       dut.u_flist.rel_valid);
      `EXPECT_KNOWN("flist rel_pool",        dut.u_flist.rel_pool);
      for (int p = 0; p < ALLOC_PORTS; p++)
        if (dut.u_flist.alloc_rsp_valid[p] === 1'b1)
          `EXPECT_KNOWN($sformatf("flist alloc_rsp_id[%0d]", p), dut.u_flist.alloc_rsp_id[ID_W*p +: ID_W]);
    end
  end
`endif

  // ===========================================================================
  // Traffic
  // ===========================================================================

  logic [ID_W-1:0] cells [$];
  int unsigned     cmp_due [DEQ_PORTS][$];
  int unsigned     allocated = 0;
  int unsigned     sets_sent = 0;
  int unsigned     dequeued  = 0;

  always @(negedge clk)
    for (int p = 0; p < ALLOC_PORTS; p++)
      if (alloc_rsp_valid[p] === 1'b1)
        cells.push_back(alloc_rsp_id[ID_W*p +: ID_W]);

  // A completion is driven CMP_LATENCY edges after its transfer, in order
  always @(negedge clk)
    for (int p = 0; p < DEQ_PORTS; p++) begin
      cmp_valid[p] = cmp_due[p].size() > 0 && cmp_due[p][0] <= cycle + 1;
      if (cmp_valid[p])
        void'(cmp_due[p].pop_front());
    end

  task automatic idle(int unsigned cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // The resets fall before the first clock edge, so that the synchronizers
  // see an assertion, and are held well past four cycles of their clocks. The
  // design's own assertions wait until the reset has reached every register.
  task automatic power_on_reset();
    $assertoff;
    #(0.1);
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    repeat (6) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    idle(4);
    rst_n = 1'b1;
    $asserton;
  endtask

  task automatic wait_open();
    int unsigned waited = 0;
    while (!(deq_ready === '1 && set_ready === '1 && alloc_ready === '1)) begin
      if (waited++ > OPEN_LATEST) begin
        fail($sformatf("ports not open %0d cycles after rst_n rose", OPEN_LATEST));
        return;
      end
      @(negedge clk);
    end
    $display("cycle %0d: ports open", cycle);
  endtask

  // Two requests on each allocation port, and their responses
  task automatic allocate();
    int unsigned sent [ALLOC_PORTS];
    int unsigned waited = 0;
    for (int p = 0; p < ALLOC_PORTS; p++)
      sent[p] = 0;
    while (cells.size() < CELLS) begin
      @(negedge clk);
      for (int p = 0; p < ALLOC_PORTS; p++) begin
        alloc_valid[p] = sent[p] < CELLS / ALLOC_PORTS;
        if (alloc_valid[p] && alloc_ready[p] === 1'b1)
          sent[p]++;
      end
      if (waited++ > STEP_TIMEOUT) begin
        fail($sformatf("%0d of %0d allocations answered", cells.size(), CELLS));
        break;
      end
    end
    alloc_valid = '0;
    allocated   = cells.size();
  endtask

  // A set of fan-out FAN_OUT for each allocated cell, spread over the set ports
  task automatic set_cells();
    int unsigned next [SET_PORTS];
    int unsigned waited = 0;
    bit          busy;
    for (int s = 0; s < SET_PORTS; s++)
      next[s] = s;
    do begin
      @(negedge clk);
      busy = 1'b0;
      for (int s = 0; s < SET_PORTS; s++) begin
        set_valid[s] = next[s] < cells.size();
        set_id[ID_W*s +: ID_W]       = set_valid[s] ? cells[next[s]] : 'x;
        set_count[COUNT_W*s +: COUNT_W] = set_valid[s] ? COUNT_W'(FAN_OUT) : 'x;
        if (set_valid[s] && set_ready[s] === 1'b1) begin
          next[s] += SET_PORTS;
          sets_sent++;
        end
        busy |= set_valid[s];
      end
      if (waited++ > STEP_TIMEOUT) begin
        fail("sets not taken");
        break;
      end
    end while (busy);
  endtask

  // Copies of cell i leave on ports i and i + 3, so some meet in one cycle
  task automatic dequeue_cells();
    logic [ID_W-1:0] queue [DEQ_PORTS][$];
    int unsigned     waited = 0;
    bit              busy;
    for (int i = 0; i < cells.size(); i++) begin
      queue[i % DEQ_PORTS].push_back(cells[i]);
      queue[(i + 3) % DEQ_PORTS].push_back(cells[i]);
    end
    do begin
      @(negedge clk);
      busy = 1'b0;
      for (int p = 0; p < DEQ_PORTS; p++) begin
        deq_valid[p] = queue[p].size() > 0;
        deq_id[ID_W*p +: ID_W] = deq_valid[p] ? queue[p][0] : 'x;
        if (deq_valid[p] && deq_ready[p] === 1'b1) begin
          void'(queue[p].pop_front());
          cmp_due[p].push_back(cycle + 1 + CMP_LATENCY);
          dequeued++;
        end
        busy |= deq_valid[p];
      end
      if (waited++ > STEP_TIMEOUT) begin
        fail("dequeues not taken");
        break;
      end
    end while (busy);
  endtask

  task automatic wait_completions();
    int unsigned left;
    do begin
      @(negedge clk);
      left = 0;
      for (int p = 0; p < DEQ_PORTS; p++)
        left += cmp_due[p].size();
    end while (left > 0);
  endtask

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  task automatic wait_ack(logic level, bit [9:0] address);
    int unsigned waited = 0;
    do begin
      @(negedge reg_clk);
      if (waited++ > REG_TIMEOUT) begin
        fail($sformatf("reg_ack not %b within %0d reg_clk cycles, address 0x%03h", level, REG_TIMEOUT, address));
        return;
      end
    end while (reg_ack !== level);
  endtask

  task automatic reg_read(bit [9:0] address, bit [31:0] expected);
    logic [31:0] value;
    @(negedge reg_clk);
    reg_wr   = 1'b0;
    reg_addr = address;
    reg_req  = 1'b1;
    reading  = 1'b1;
    wait_ack(1'b1, address);
    value    = reg_rdata;
    reg_req  = 1'b0;
    reg_wr   = 1'bx;
    reg_addr = 'x;
    wait_ack(1'b0, address);
    reading  = 1'b0;
    if (value !== expected)
      fail($sformatf("register 0x%03h reads %h, expected %h", address, value, expected));
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin : main
    string names;

    power_on_reset();
    wait_open();
    idle(IDLE_CYCLES);

    allocate();
    set_cells();
    dequeue_cells();
    wait_completions();
    idle(QUIET_CYCLES);

    reg_read(STATUS,       32'd1);
    reg_read(ALLOCS,       CELLS);
    reg_read(SETS,         CELLS);
    reg_read(DEQ_ACCEPTED, CELLS * FAN_OUT);
    reg_read(FREES,        CELLS);
    reg_read(ERR_FLAGS,    32'd0);
    idle(8);

    $display("FIGURE xcheck_cycles %0d", checked_cycles);
    $display("traffic: %0d allocations, %0d sets, %0d dequeues, 6 register reads", allocated, sets_sent, dequeued);
    $display("checked: %0d bits in %0d cycles, %0d unknown", checked_bits, checked_cycles, unknowns);
    names = "";
    foreach (checked_names[name])
      names = {names, names == "" ? "" : ", ", name};
    $display("outputs: %s", names);
    if (unknowns == 0 && errors == 0 && ready_due && response_due && ack_due && partition_due)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL: %0d unknown, %0d other errors", unknowns, errors);
    $finish;
  end

endmodule

`undef EXPECT_KNOWN
`default_nettype wire
