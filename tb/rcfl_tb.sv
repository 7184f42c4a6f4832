// =============================================================================
// rcfl_tb.sv: self-checking top-level testbench of rcfl_top
// =============================================================================

module rcfl_tb;

  // ---------------------------------------------------------------------------
  // Sizes and limits
  // ---------------------------------------------------------------------------

  localparam int IDS             = 16384;
  localparam int DEQ_PORTS       = 8;
  localparam int SET_PORTS       = 4;
  localparam int ALLOC_PORTS     = 4;
  localparam int OUTSTANDING_MAX = 32;
  localparam int READY_LOW_MAX   = 350;
  localparam int TURN_WAIT       = 16;
  localparam int READY_RISE      = 6;
  localparam int TURN_SKIP       = 3;
  localparam int TURN_MEASURED   = 8;
  localparam int TURN_COPIES     = 40;
  localparam int ALLOC_LATENCY   = 6;
  localparam int INIT_MIN        = 128;
  localparam int READY_FALL      = 4;
  localparam int RESPONSE_FALL   = 5;
  localparam int OPEN_LATEST     = 301;
  localparam int UNANSWERED_MAX  = 8;
  localparam int REG_TIMEOUT     = 400;
  localparam int REG_ANSWER      = 9;
  localparam int REG_SETTLE      = 3;
  localparam int REG_LEAVE       = 4;
  localparam int HISTORY         = 4096;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam bit [9:0] CONTROL          = 10'h000;
  localparam bit [9:0] STATUS           = 10'h001;
  localparam bit [9:0] DEQ_ACCEPTED     = 10'h004;
  localparam bit [9:0] DEQ_MERGED       = 10'h005;
  localparam bit [9:0] SETS             = 10'h006;
  localparam bit [9:0] ALLOCS           = 10'h007;
  localparam bit [9:0] FREES            = 10'h008;
  localparam bit [9:0] DISPATCH_STALL   = 10'h009;
  localparam bit [9:0] FENCE_FULL       = 10'h00A;
  localparam bit [9:0] ERR_UNDERFLOW    = 10'h010;
  localparam bit [9:0] ERR_SET_BUSY     = 10'h011;
  localparam bit [9:0] ERR_BAD_COUNT    = 10'h012;
  localparam bit [9:0] ERR_PARITY_BANK  = 10'h013;
  localparam bit [9:0] ERR_PARITY_STACK = 10'h014;
  localparam bit [9:0] ERR_COMPLETION   = 10'h015;
  localparam bit [9:0] ERR_FLAGS        = 10'h018;
  localparam bit [9:0] ERR_WHERE        = 10'h019;
  localparam bit [9:0] POOL_LIMIT       = 10'h020;
  localparam bit [9:0] POOL_OCCUPANCY   = 10'h028;

  // expectation of a counter that the model cannot predict exactly
  localparam int ZERO = 0;
  localparam int SOME = 1;
  localparam int ANY  = 2;

  // destination of allocated IDs
  localparam int TO_TRAFFIC = 0;
  localparam int TO_HELD    = 1;
  localparam int TO_NOWHERE = 2;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  real  period_ns     = 1.176;
  real  reg_period_ns = 10.0;
  logic clk           = 1'b0;
  logic reg_clk       = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The register clock starts off the core clock's grid, as the two are asynchronous
  initial begin
    #(0.313);
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic           rst_n           = 1'b0;
  logic [7:0]     deq_valid       = '0;
  logic [7:0]     deq_ready;
  logic [111:0]   deq_id          = '0;
  logic [23:0]    deq_pool        = '0;
  logic [7:0]     cmp_valid       = '0;
  logic [3:0]     set_valid       = '0;
  logic [3:0]     set_ready;
  logic [55:0]    set_id          = '0;
  logic [27:0]    set_count       = '0;
  logic [3:0]     alloc_valid     = '0;
  logic [3:0]     alloc_ready;
  logic [11:0]    alloc_pool      = '0;
  logic [3:0]     alloc_rsp_valid;
  logic [55:0]    alloc_rsp_id;
  logic [3:0]     alloc_rsp_deny;
  logic           reg_rst_n       = 1'b0;
  logic           reg_req         = 1'b0;
  logic           reg_ack;
  logic           reg_wr          = 1'b0;
  logic [9:0]     reg_addr        = '0;
  logic [31:0]    reg_wdata       = '0;
  logic [31:0]    reg_rdata;
  logic           scan_en         = 1'b0;
  logic           scan_mode       = 1'b0;
  logic [15:0]    scan_in         = '0;
  logic [15:0]    scan_out;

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

  // ---------------------------------------------------------------------------
  // Model, scoreboard and traffic
  // ---------------------------------------------------------------------------

  rcfl_random     rng;
  rcfl_ref_model  model;
  rcfl_scoreboard board;
  rcfl_traffic    traffic;
  rcfl_requests   requests;

  string          test_name   = "workload";
  int unsigned    seed        = 1;
  int unsigned    errors      = 0;
  int unsigned    cycle       = 0;
  int unsigned    cycle_limit = 20000;
  bit             verbose     = 1'b0;

  function automatic void fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Engine state
  // ---------------------------------------------------------------------------

  // allocation requests
  int          alloc_want [ALLOC_PORTS];
  int          alloc_period = 0;
  int unsigned alloc_sent [ALLOC_PORTS][$];
  int          alloc_route = TO_TRAFFIC;
  int          backlog_limit = 1 << 30;
  int          held [$];

  // completions
  int unsigned cmp_due     [DEQ_PORTS][$];
  int unsigned cmp_last    [DEQ_PORTS];
  bit          cmp_hold    [DEQ_PORTS];
  int          cmp_extra   [DEQ_PORTS];
  int          cmp_stale   [DEQ_PORTS];
  int          latency_low [DEQ_PORTS];
  int          latency_high[DEQ_PORTS];

  // generated traffic
  bit          traffic_on        = 1'b0;
  bit [3:0]    traffic_set_ports = 4'hf;
  bit [7:0]    traffic_deq_ports = 8'hff;
  int          set_rate          = 4;
  int          deq_rate          = 8;
  bit          present_idle      = 1'b1;

  // reset tracking
  bit          model_active  = 1'b0;
  bit          rst_n_last    = 1'b1;
  bit          in_core_reset = 1'b0;
  bit          reset_seen    = 1'b0;
  bit          waiting_open  = 1'b0;
  int unsigned reset_cycle   = 0;
  int unsigned release_cycle = 0;
  int unsigned open_cycle    = 0;

  // events that a test must have seen
  int unsigned set_waits      = 0;
  int unsigned limit_hits     = 0;
  int unsigned last_dequeue   = 0;

  // cycles in a row with deq_ready low and fewer than 32 reads outstanding
  bit          watch_ready    = 1'b0;
  int unsigned ready_low      [DEQ_PORTS];
  int unsigned ready_low_most [DEQ_PORTS];

  // cycles in which each port's deq_ready rose
  bit          watch_rise     = 1'b0;
  bit          rise_last      [DEQ_PORTS];
  int unsigned rises          [DEQ_PORTS][$];

  // measurement window
  int unsigned window_from    = 0;
  int unsigned window_to      = 0;
  int unsigned window_deq     = 0;
  int unsigned window_set     = 0;
  int unsigned window_alloc   = 0;
  real         window_from_ns = 0.0;
  real         window_to_ns   = 0.0;

  // allocation answer time while every stack holds an ID
  int unsigned answer_count    = 0;
  int unsigned answer_shortest = 0;
  int unsigned answer_longest  = 0;

  // counter history, for reads made while traffic runs
  bit [31:0]   history_deq   [HISTORY];
  bit [31:0]   history_sets  [HISTORY];
  bit [31:0]   history_alloc [HISTORY];

  initial begin
    for (int p = 0; p < DEQ_PORTS; p++) begin
      cmp_last[p]     = 0;
      cmp_hold[p]     = 1'b0;
      cmp_extra[p]    = 0;
      cmp_stale[p]    = 0;
      latency_low[p]  = 8;
      latency_high[p] = 8;
      ready_low[p]      = 0;
      ready_low_most[p] = 0;
    end
    for (int p = 0; p < ALLOC_PORTS; p++)
      alloc_want[p] = 0;
    for (int i = 0; i < HISTORY; i++) begin
      history_deq[i]   = 0;
      history_sets[i]  = 0;
      history_alloc[i] = 0;
    end
  end

  // ===========================================================================
  // Cycle engine
  // ===========================================================================

  // Every core cycle the engine samples the outputs at the falling edge, checks
  // them, decides the inputs for the next rising edge and updates the model with
  // the transfers that this edge will make.
  always @(negedge clk) engine();

  task automatic engine();
    logic [7:0]   deq_r;
    logic [3:0]   set_r;
    logic [3:0]   alloc_r;
    logic [3:0]   rsp_v;
    bit   [3:0]   alloc_go;
    bit   [7:0]   cmp_go;
    bit   [55:0]  set_ids;
    bit   [27:0]  set_values;
    bit   [111:0] deq_ids;
    bit   [7:0]   set_known;

    cycle++;
    deq_r   = deq_ready;
    set_r   = set_ready;
    alloc_r = alloc_ready;
    rsp_v   = alloc_rsp_valid;

    watch_resets(deq_r, set_r, alloc_r, rsp_v);
    if (model_active && !waiting_open) begin
      if (alloc_rsp_deny !== 4'h0)
        fail($sformatf("alloc_rsp_deny %b in the base revision", alloc_rsp_deny));
      take_responses(rsp_v);
      check_outstanding(deq_r);
      check_progress();
      if (watch_ready)
        check_ready_low(deq_r);
      if (watch_rise) begin
        for (int p = 0; p < DEQ_PORTS; p++) begin
          if (deq_r[p] === 1'b1 && !rise_last[p])
            rises[p].push_back(cycle);
          rise_last[p] = deq_r[p] === 1'b1;
        end
      end
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: test %s passed its limit of %0d cycles", test_name, cycle_limit));
      $finish;
    end

    // requests
    requests.load();
    if (traffic_on)
      fill_sets(set_r);
    traffic.begin_cycle();
    set_known = known({4'h0, set_r});
    requests.gate(cycle, set_known[3:0], known(deq_r));
    for (int p = 0; p < SET_PORTS; p++) begin
      if (requests.set_go[p]) begin
        traffic.note_arrival(requests.set_slot[p].id);
        if (requests.set_slot[p].generated)
          traffic.add_copies(requests.set_slot[p].id, requests.set_slot[p].value, cycle);
      end
      if (requests.set_show[p] && !requests.set_go[p])
        set_waits++;
    end
    for (int p = 0; p < DEQ_PORTS; p++) begin
      if (requests.deq_go[p])
        traffic.note_arrival(requests.deq_slot[p].id);
    end
    if (traffic_on)
      fill_dequeues(deq_r);
    traffic.end_cycle();

    // pins
    for (int p = 0; p < SET_PORTS; p++) begin
      set_ids[14*p +: 14]  = requests.set_slot[p].id;
      set_values[7*p +: 7] = requests.set_slot[p].value;
      set_valid[p]         = requests.set_show[p];
      set_id[14*p +: 14]   = requests.set_show[p] ? requests.set_slot[p].id : 14'(rng.next());
      set_count[7*p +: 7]  = requests.set_show[p] ? requests.set_slot[p].value : 7'(rng.next());
    end
    for (int p = 0; p < DEQ_PORTS; p++) begin
      deq_ids[14*p +: 14] = requests.deq_slot[p].id;
      deq_valid[p]        = requests.deq_show[p];
      deq_id[14*p +: 14]  = requests.deq_show[p] ? requests.deq_slot[p].id : 14'(rng.next());
    end
    for (int p = 0; p < ALLOC_PORTS; p++) begin
      alloc_valid[p] = alloc_want[p] != 0 && (alloc_period == 0 || cycle % alloc_period == 0) &&
                       (alloc_route != TO_TRAFFIC || traffic.token_total + 4 * traffic.to_set.size() < backlog_limit);
      alloc_go[p]    = alloc_valid[p] && alloc_r[p] === 1'b1;
    end
    for (int p = 0; p < DEQ_PORTS; p++) begin
      cmp_go[p] = 1'b0;
      if (!cmp_hold[p] && cmp_due[p].size() > 0 && cmp_due[p][0] <= cycle) begin
        void'(cmp_due[p].pop_front());
        cmp_go[p] = 1'b1;
      end else if (cmp_extra[p] > 0 && cmp_due[p].size() == 0) begin
        cmp_extra[p]--;
        cmp_go[p] = 1'b1;
      end
      cmp_valid[p] = cmp_go[p];
    end

    // model
    if (requests.deq_go != 8'h00)
      last_dequeue = cycle;
    if (model_active) begin
      model.cycle(requests.set_go, set_ids, set_values, requests.deq_go, deq_ids, cmp_go);
      for (int i = 0; i < model.freed_id.size(); i++)
        check(board.release_cell(model.freed_id[i]));
      for (int p = 0; p < DEQ_PORTS; p++) begin
        if (requests.deq_go[p])
          schedule_completion(p);
      end
      for (int p = 0; p < ALLOC_PORTS; p++) begin
        if (alloc_go[p]) begin
          alloc_sent[p].push_back(cycle);
          if (alloc_want[p] > 0)
            alloc_want[p]--;
          if (alloc_sent[p].size() > UNANSWERED_MAX)
            fail($sformatf("allocation port %0d took a request with %0d unanswered", p, UNANSWERED_MAX));
        end
      end
    end

    // window and history
    if (cycle == window_from)
      window_from_ns = $realtime;
    if (cycle == window_to)
      window_to_ns = $realtime;
    if (cycle >= window_from && cycle < window_to) begin
      window_deq     += $countones(requests.deq_go);
      window_set     += $countones(requests.set_go);
    end
    if (verbose && cycle % 100 == 0)
      $display("cycle %0d: accepted %0d sets %0d allocs %0d frees %0d, to set %0d copies %0d, live %0d fenced %0d, outstanding %0d %0d %0d %0d %0d %0d %0d %0d, ready %b %b %b",
               cycle, model.deq_accepted, model.sets, model.allocs, model.frees, traffic.to_set.size(),
               traffic.token_total, board.live_total, board.fenced_total, model.outstanding[0],
               model.outstanding[1], model.outstanding[2], model.outstanding[3], model.outstanding[4],
               model.outstanding[5], model.outstanding[6], model.outstanding[7], deq_r, set_r, alloc_r);
    history_deq[cycle % HISTORY]   = model.deq_accepted;
    history_sets[cycle % HISTORY]  = model.sets;
    history_alloc[cycle % HISTORY] = model.allocs;
    requests.retire();
  endtask

  // an unknown ready counts as low
  function automatic bit [7:0] known(logic [7:0] value);
    bit [7:0] result;
    for (int i = 0; i < 8; i++)
      result[i] = value[i] === 1'b1;
    return result;
  endfunction

  function automatic void check(string message);
    if (message != "")
      fail(message);
  endfunction

  // ---------------------------------------------------------------------------
  // Engine steps
  // ---------------------------------------------------------------------------

  task automatic watch_resets(logic [7:0] deq_r, logic [3:0] set_r, logic [3:0] alloc_r, logic [3:0] rsp_v);
    bit rst_n_now;
    rst_n_now = rst_n === 1'b1;
    if (rst_n_last && !rst_n_now)
      core_reset_begin();
    else if (!rst_n_last && rst_n_now)
      core_reset_end();
    rst_n_last = rst_n_now;

    // no port may accept while its logic is in reset or initializing
    if (reset_seen && (in_core_reset || cycle < release_cycle + INIT_MIN)) begin
      if (cycle >= reset_cycle + READY_FALL && (deq_r !== 8'h00 || set_r !== 4'h0 || alloc_r !== 4'h0))
        fail($sformatf("ready during core reset or initialization: deq_ready %b set_ready %b alloc_ready %b",
                       deq_r, set_r, alloc_r));
      if (cycle >= reset_cycle + RESPONSE_FALL && (rsp_v !== 4'h0 || alloc_rsp_deny !== 4'h0))
        fail($sformatf("alloc_rsp_valid %b alloc_rsp_deny %b during core reset or initialization",
                       rsp_v, alloc_rsp_deny));
    end

    // the ready outputs rise together
    if (waiting_open && !in_core_reset) begin
      if (deq_r !== 8'h00 || set_r !== 4'h0 || alloc_r !== 4'h0) begin
        if (deq_r !== 8'hff || set_r !== 4'hf || alloc_r !== 4'hf)
          fail($sformatf("ready outputs rise apart: deq_ready %b set_ready %b alloc_ready %b",
                         deq_r, set_r, alloc_r));
        waiting_open = 1'b0;
        open_cycle   = cycle;
      end else if (cycle > release_cycle + OPEN_LATEST) begin
        fail($sformatf("ports still closed %0d cycles after the core reset ended", OPEN_LATEST));
        $finish;
      end
    end
  endtask

  // Reads in flight at the reset have their completions kept back, for the test to drive later.
  task automatic core_reset_begin();
    model_active  = 1'b0;
    in_core_reset = 1'b1;
    reset_seen    = 1'b1;
    waiting_open  = 1'b1;
    reset_cycle   = cycle;
    release_cycle = 32'hffff_0000;
    traffic_on    = 1'b0;
    for (int p = 0; p < DEQ_PORTS; p++) begin
      cmp_stale[p] += cmp_due[p].size();
      cmp_due[p].delete();
      cmp_last[p] = 0;
      cmp_hold[p] = 1'b0;
    end
    requests.reset();
    for (int p = 0; p < ALLOC_PORTS; p++) begin
      alloc_sent[p].delete();
      alloc_want[p] = 0;
    end
    held.delete();
    traffic.reset();
  endtask

  task automatic core_reset_end();
    in_core_reset = 1'b0;
    release_cycle = cycle;
    model.reset();
    board.reset();
    model_active = 1'b1;
  endtask

  task automatic take_responses(logic [3:0] rsp_v);
    int          id;
    int unsigned sent;
    if (rsp_v === 4'h0)
      return;
    if ($isunknown(rsp_v)) begin
      fail($sformatf("alloc_rsp_valid is %b", rsp_v));
      return;
    end
    for (int p = 0; p < ALLOC_PORTS; p++) begin
      if (rsp_v[p]) begin
        id = alloc_rsp_id[14*p +: 14];
        if (alloc_sent[p].size() == 0) begin
          fail($sformatf("allocation port %0d answered ID 0x%04h without a request", p, id));
          continue;
        end
        // The engine numbers each clock cycle at its falling edge, so sent is the
        // transfer cycle and cycle the one with the response valid.
        sent = alloc_sent[p].pop_front();
        if (board.deep())
          note_answer(cycle - sent);
        if (cycle - sent > ALLOC_LATENCY && board.deep())
          fail($sformatf("allocation port %0d answered %0d cycles after the request", p, cycle - sent));
        if (cycle == sent)
          fail($sformatf("allocation port %0d answered in the cycle of the request", p));
        check(board.allocate(id));
        model.allocs++;
        if (cycle >= window_from && cycle < window_to)
          window_alloc++;
        if (alloc_route == TO_TRAFFIC)
          traffic.to_set.push_back(id);
        else if (alloc_route == TO_HELD)
          held.push_back(id);
      end
    end
  endtask

  function automatic void note_answer(int unsigned cycles);
    if (answer_count == 0 || cycles < answer_shortest)
      answer_shortest = cycles;
    if (answer_count == 0 || cycles > answer_longest)
      answer_longest = cycles;
    answer_count++;
  endfunction

  // Dequeues waiting with an idle egress must be taken within a long while
  task automatic check_progress();
    bit idle_egress;
    idle_egress = 1'b1;
    for (int p = 0; p < DEQ_PORTS; p++) begin
      if (model.outstanding[p] != 0)
        idle_egress = 1'b0;
    end
    if (requests.deq_show == 8'h00 || !idle_egress)
      last_dequeue = cycle;
    if (cycle - last_dequeue > 1000) begin
      fail("no dequeue taken for 1000 cycles while dequeues wait and no read is outstanding");
      last_dequeue = cycle;
    end
  endtask

  task automatic check_outstanding(logic [7:0] deq_r);
    for (int p = 0; p < DEQ_PORTS; p++) begin
      if (model.outstanding[p] >= OUTSTANDING_MAX)
        limit_hits++;
      if (deq_r[p] === 1'b1 && model.outstanding[p] >= OUTSTANDING_MAX)
        fail($sformatf("dequeue port %0d ready with %0d reads outstanding", p, model.outstanding[p]));
    end
  endtask

  task automatic check_ready_low(logic [7:0] deq_r);
    for (int p = 0; p < DEQ_PORTS; p++) begin
      if (deq_r[p] === 1'b1 || model.outstanding[p] >= OUTSTANDING_MAX) begin
        ready_low[p] = 0;
        continue;
      end
      ready_low[p]++;
      if (ready_low[p] > ready_low_most[p])
        ready_low_most[p] = ready_low[p];
      if (ready_low[p] == READY_LOW_MAX + 1 && !model.control[2])
        fail($sformatf("dequeue port %0d: deq_ready low for more than %0d cycles in a row with %0d reads outstanding",
                       p, READY_LOW_MAX, model.outstanding[p]));
    end
  endtask

  task automatic fill_sets(logic [3:0] set_r);
    int going;
    int id;
    going = 0;
    for (int p = 0; p < SET_PORTS; p++) begin
      if (requests.set_slot[p].valid && requests.set_slot[p].generated && set_r[p] === 1'b1)
        going++;
    end
    for (int p = 0; p < SET_PORTS; p++) begin
      if (!traffic_set_ports[p] || !requests.set_free(p))
        continue;
      if (set_r[p] === 1'b1 && going >= set_rate)
        continue;
      if (set_r[p] !== 1'b1 && !present_idle)
        continue;
      id = traffic.next_set();
      if (id < 0)
        break;
      requests.fill_set(p, id, traffic.fanout());
      if (set_r[p] === 1'b1)
        going++;
    end
  endtask

  task automatic fill_dequeues(logic [7:0] deq_r);
    int going;
    int id;
    bit ready;
    if (traffic.by_port) begin
      fill_port_dequeues(deq_r);
      return;
    end
    going = 0;
    for (int p = 0; p < DEQ_PORTS; p++) begin
      if (requests.deq_go[p] && requests.deq_slot[p].generated)
        going++;
    end
    for (int p = 0; p < DEQ_PORTS; p++) begin
      if (!traffic_deq_ports[p] || !requests.deq_free(p))
        continue;
      ready = deq_r[p] === 1'b1;
      if (ready && going >= deq_rate)
        continue;
      if (!ready && !present_idle)
        continue;
      id = traffic.pick(cycle, ready);
      if (id < 0)
        break;
      requests.fill_deq(p, id);
      requests.deq_show[p] = 1'b1;
      if (ready) begin
        requests.deq_go[p] = 1'b1;
        going++;
        // a second copy of the same cell on a later port merges with this one
        for (int q = p + 1; q < DEQ_PORTS; q++) begin
          if (!traffic_deq_ports[q] || !requests.deq_free(q) || deq_r[q] !== 1'b1)
            continue;
          if (going >= deq_rate || !rng.chance(traffic.merge_percent))
            break;
          if (traffic.pick_same(id, cycle)) begin
            requests.fill_deq(q, id);
            requests.deq_show[q] = 1'b1;
            requests.deq_go[q]   = 1'b1;
            going++;
          end
          break;
        end
      end
    end
  endtask

  // Each port takes only the copies given to it, so that no two ports merge
  task automatic fill_port_dequeues(logic [7:0] deq_r);
    int going;
    int id;
    bit ready;
    going = 0;
    for (int p = 0; p < DEQ_PORTS; p++) begin
      if (requests.deq_go[p] && requests.deq_slot[p].generated)
        going++;
    end
    for (int p = 0; p < DEQ_PORTS; p++) begin
      if (!traffic_deq_ports[p] || !requests.deq_free(p))
        continue;
      ready = deq_r[p] === 1'b1;
      if (ready && going >= deq_rate)
        continue;
      if (!ready && !present_idle)
        continue;
      id = traffic.pick_port(p, cycle);
      if (id < 0)
        continue;
      requests.fill_deq(p, id);
      requests.deq_show[p] = 1'b1;
      if (ready) begin
        requests.deq_go[p] = 1'b1;
        going++;
      end
    end
  endtask

  function automatic void schedule_completion(int p);
    int unsigned due;
    due = cycle + rng.range(latency_low[p], latency_high[p]) - 1;
    if (due <= cmp_last[p])
      due = cmp_last[p] + 1;
    cmp_last[p] = due;
    cmp_due[p].push_back(due);
  endfunction

  // ===========================================================================
  // Register port
  // ===========================================================================

  // Register accesses are made by one process, which the tests feed through a
  // queue. REG_CUT asserts reg_rst_n just before the edge that takes a write
  // request and drops the request, REG_HOLD does the same to a read but keeps
  // the request up through the reset. The two abandoned kinds assert it just
  // before that edge or just after it, and then drop the request and leave a
  // write of the op's left address and data on the bus, as a requester reset
  // with the port may do.
  localparam bit [2:0] REG_READ          = 3'd0;
  localparam bit [2:0] REG_WRITE         = 3'd1;
  localparam bit [2:0] REG_CUT           = 3'd2;
  localparam bit [2:0] REG_HOLD          = 3'd3;
  localparam bit [2:0] REG_ABANDON_READ  = 3'd4;
  localparam bit [2:0] REG_ABANDON_WRITE = 3'd5;

  typedef struct packed {
    bit [2:0]  kind;
    bit [9:0]  address;
    bit [31:0] data;
    bit        reset_late;
    bit [9:0]  left_address;
    bit [31:0] left_data;
  } reg_op_t;

  reg_op_t     reg_ops [$];
  int unsigned reg_posted    = 0;
  int unsigned reg_finished  = 0;
  bit [31:0]   reg_value     = 0;
  bit          reg_busy      = 1'b0;
  bit          reg_watch     = 1'b0;
  bit          reg_fresh     = 1'b0;
  int unsigned reg_req_cycle = 0;
  int unsigned reg_ack_cycle = 0;
  int unsigned reg_low_count = 0;

  // reg_ack only answers a request, and never while the front end is in reset
  always @(negedge reg_clk) begin
    if (reg_rst_n === 1'b1)
      reg_low_count = 0;
    else
      reg_low_count++;
    if (reg_watch) begin
      if (reg_low_count > REG_SETTLE && reg_ack !== 1'b0)
        fail("reg_ack high while reg_rst_n is low");
      if (!reg_busy && reg_ack !== 1'b0)
        fail("reg_ack high without a request");
    end
  end

  function automatic bit core_up();
    return model_active && !waiting_open && !in_core_reset;
  endfunction

  // Waits for reg_ack to reach a level, failing past the limit that the core's state allows
  task automatic reg_wait(input logic level, input int limit, input bit [9:0] address);
    int waited;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited == limit + 1 && core_up())
        fail($sformatf("reg_ack not %b %0d reg_clk cycles into the access to 0x%03h", level, limit, address));
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("reg_ack never %b in the access to 0x%03h", level, address));
        $finish;
      end
    end while (reg_ack !== level);
  endtask

  task automatic reg_release();
    repeat (REG_SETTLE + 3) @(negedge reg_clk);
    #(2.3);
    reg_rst_n = 1'b1;
  endtask

  function automatic bit reg_writes(reg_op_t op);
    return op.kind == REG_WRITE || op.kind == REG_CUT || op.kind == REG_ABANDON_WRITE;
  endfunction

  function automatic bit reg_abandons(reg_op_t op);
    return op.kind == REG_ABANDON_READ || op.kind == REG_ABANDON_WRITE;
  endfunction

  // Entered half a cycle before the edge that samples the request
  task automatic abandon_on_pins(reg_op_t op);
    if (op.reset_late) begin
      @(posedge reg_clk);
      #(2.0);
      reg_rst_n = 1'b0;
    end else begin
      #(reg_period_ns / 2.0 - 0.1);
      reg_rst_n = 1'b0;
      @(posedge reg_clk);
      #(0.5);
    end
    reg_req   = 1'b0;
    reg_wr    = 1'b1;
    reg_addr  = op.left_address;
    reg_wdata = op.left_data;
    reg_release();
  endtask

  initial begin : register_port
    reg_op_t op;
    int      limit;
    forever begin
      @(negedge reg_clk);
      if (reg_ops.size() == 0)
        continue;
      op            = reg_ops.pop_front();
      // An abandoned access waits for the front end to leave the last reset,
      // because a request sampled in that reset starts nothing.
      if (reg_abandons(op) && reg_fresh)
        repeat (REG_LEAVE) @(negedge reg_clk);
      reg_wr        = reg_writes(op);
      reg_addr      = op.address;
      reg_wdata     = op.data;
      reg_req       = 1'b1;
      reg_busy      = 1'b1;
      reg_req_cycle = cycle;
      limit         = REG_ANSWER + (reg_fresh ? REG_LEAVE : 0);
      reg_fresh     = 1'b0;

      if (reg_abandons(op)) begin
        abandon_on_pins(op);
        reg_busy  = 1'b0;
        reg_fresh = 1'b1;
        reg_finished++;
        continue;
      end

      if (op.kind == REG_CUT || op.kind == REG_HOLD) begin
        #(reg_period_ns / 2.0 - 0.1);
        reg_rst_n = 1'b0;
        if (op.kind == REG_CUT) begin
          @(negedge reg_clk);
          reg_req = 1'b0;
          reg_release();
          reg_busy      = 1'b0;
          reg_fresh     = 1'b1;
          reg_finished++;
          continue;
        end
        reg_release();
        reg_req_cycle = cycle;
        limit         = REG_ANSWER + REG_LEAVE;
      end

      reg_wait(1'b1, limit, op.address);
      reg_value     = reg_rdata;
      reg_ack_cycle = cycle;
      if (!reg_wr && $isunknown(reg_rdata))
        fail($sformatf("reg_rdata %h unknown for 0x%03h", reg_rdata, op.address));
      reg_req   = 1'b0;
      reg_wr    = rng.next();
      reg_addr  = rng.next();
      reg_wdata = rng.next();
      reg_wait(1'b0, REG_ANSWER, op.address);
      reg_busy = 1'b0;
      reg_finished++;
    end
  end

  task automatic reg_post(input reg_op_t op, output bit [31:0] value);
    int unsigned ticket;
    reg_ops.push_back(op);
    reg_posted++;
    ticket = reg_posted;
    while (reg_finished < ticket)
      @(posedge clk);
    value = reg_value;
  endtask

  task automatic reg_access(input bit [2:0] kind, input bit [9:0] address, input bit [31:0] data,
                            output bit [31:0] value);
    reg_op_t op;
    op         = '0;
    op.kind    = kind;
    op.address = address;
    op.data    = data;
    reg_post(op, value);
  endtask

  // An access abandoned by the register-port reset, with a write of another
  // register left on the bus
  task automatic reg_abandon(input bit write, input bit [9:0] address, input bit [31:0] data,
                             input bit reset_late, input bit [9:0] left_address, input bit [31:0] left_data);
    reg_op_t   op;
    bit [31:0] ignored;
    op              = '0;
    op.kind         = write ? REG_ABANDON_WRITE : REG_ABANDON_READ;
    op.address      = address;
    op.data         = data;
    op.reset_late   = reset_late;
    op.left_address = left_address;
    op.left_data    = left_data;
    reg_post(op, ignored);
  endtask

  task automatic reg_read(input bit [9:0] address, output bit [31:0] value);
    reg_access(REG_READ, address, 32'h0, value);
  endtask

  task automatic reg_write(input bit [9:0] address, input bit [31:0] data);
    bit [31:0] ignored;
    reg_access(REG_WRITE, address, data, ignored);
  endtask

  task automatic expect_reg(input bit [9:0] address, input bit [31:0] expected, input string name);
    bit [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("register %s (0x%03h) reads %0d (0x%08h), model %0d (0x%08h)",
                     name, address, value, value, expected, expected));
  endtask

  task automatic write_control(input bit [2:0] value);
    reg_write(CONTROL, {29'd0, value});
    model.control = value;
  endtask

  // ---------------------------------------------------------------------------
  // Whole register image
  // ---------------------------------------------------------------------------

  int stall_kind = ANY;
  int fence_kind = ANY;

  // Merges are only certain without a dispatch hold, since a held port can pair
  // with a later transfer of another port.
  task automatic check_registers();
    bit [9:0]  address  [$];
    bit [31:0] expected [$];
    string     name     [$];
    bit [31:0] value;
    bit [31:0] stall;
    bit [31:0] where;
    bit [31:0] flags;

    address  = '{STATUS, CONTROL, DEQ_ACCEPTED, SETS, ALLOCS, FREES, ERR_UNDERFLOW,
                 ERR_SET_BUSY, ERR_BAD_COUNT, ERR_PARITY_BANK, ERR_COMPLETION, DEQ_MERGED};
    expected = '{32'h1, {29'd0, model.control}, model.deq_accepted, model.sets, model.allocs,
                 model.frees, model.err_underflow, model.err_set_busy, model.err_bad_count,
                 model.err_parity_bank, model.err_completion, model.deq_merged};
    name     = '{"STATUS", "CONTROL", "DEQ_ACCEPTED", "SETS", "ALLOCS", "FREES", "ERR_UNDERFLOW",
                 "ERR_SET_BUSY", "ERR_BAD_COUNT", "ERR_PARITY_BANK", "ERR_COMPLETION", "DEQ_MERGED"};
    reg_read(DISPATCH_STALL, stall);
    check_kind(stall, stall_kind, "DISPATCH_STALL");
    foreach (address[i]) begin
      if (address[i] == DEQ_MERGED && stall != 0)
        continue;
      reg_read(address[i], value);
      if (value !== expected[i])
        fail($sformatf("register %s reads %0d (0x%08h), model %0d (0x%08h)",
                       name[i], value, value, expected[i], expected[i]));
    end
    reg_read(FENCE_FULL, value);
    check_kind(value, fence_kind, "FENCE_FULL");
    reg_read(ERR_PARITY_STACK, value);
    if (value < model.stack_parity_low || value > model.stack_parity_high)
      fail($sformatf("register ERR_PARITY_STACK reads %0d, expected %0d to %0d",
                     value, model.stack_parity_low, model.stack_parity_high));

    reg_read(ERR_FLAGS, flags);
    if (flags[31:6] != 0 || flags[3:0] != model.flags[3:0] || flags[5] != model.flags[5])
      fail($sformatf("register ERR_FLAGS reads 0x%02h, model 0x%02h", flags, model.flags));
    if (model.stack_parity_low > 0 && !flags[4])
      fail("ERR_FLAGS misses the stack parity flag");
    if (model.stack_parity_high == 0 && flags[4])
      fail("ERR_FLAGS shows a stack parity error that never happened");

    reg_read(ERR_WHERE, where);
    if (where[3:0] != model.where_bank)
      fail($sformatf("register ERR_WHERE names bank %0d, model %0d", where[3:0], model.where_bank));
    if (model.where_lane >= 0 && where[9:8] != model.where_lane[1:0])
      fail($sformatf("register ERR_WHERE names lane %0d, model %0d", where[9:8], model.where_lane));
    if (where[31:10] != 0 || where[7:4] != 0)
      fail($sformatf("register ERR_WHERE reads 0x%08h", where));
  endtask

  function automatic void check_kind(bit [31:0] value, int kind, string name);
    if (kind == ZERO && value != 0)
      fail($sformatf("register %s reads %0d, expected 0", name, value));
    if (kind == SOME && value == 0)
      fail($sformatf("register %s reads 0, expected a count", name));
  endfunction

  // Counters restart from zero together, so that DEQ_MERGED stays comparable.
  // After each clear the next counter must still hold its value.
  task automatic clear_counters();
    bit [9:0]  counters [$];
    bit [31:0] recorded [$];
    bit [31:0] value;
    counters = '{DEQ_ACCEPTED, DEQ_MERGED, SETS, ALLOCS, FREES, DISPATCH_STALL, FENCE_FULL,
                 ERR_UNDERFLOW, ERR_SET_BUSY, ERR_BAD_COUNT, ERR_PARITY_BANK, ERR_PARITY_STACK,
                 ERR_COMPLETION, ERR_FLAGS};
    foreach (counters[i]) begin
      reg_read(counters[i], value);
      recorded.push_back(value);
    end
    foreach (counters[i]) begin
      reg_write(counters[i], counters[i] == ERR_FLAGS ? 32'h3f : rng.next());
      expect_reg(counters[i], 32'h0, "a cleared counter");
      if (i + 1 < counters.size())
        expect_reg(counters[i + 1], recorded[i + 1], "the counter after a cleared one");
    end
    model.deq_accepted      = 0;
    model.deq_merged        = 0;
    model.sets              = 0;
    model.allocs            = 0;
    model.frees             = 0;
    model.err_underflow     = 0;
    model.err_set_busy      = 0;
    model.err_bad_count     = 0;
    model.err_parity_bank   = 0;
    model.err_completion    = 0;
    model.stack_parity_low  = 0;
    model.stack_parity_high = 0;
    model.flags             = 6'd0;
  endtask

  // A read made while traffic runs returns a value between the count some
  // cycles before the request and the count when the answer was seen.
  function automatic bit [31:0] history(int which, int unsigned at);
    int unsigned index;
    index = at % HISTORY;
    case (which)
      0:       return history_deq[index];
      1:       return history_sets[index];
      default: return history_alloc[index];
    endcase
  endfunction

  // A clearing write made in traffic moves the base of DEQ_ACCEPTED to a value
  // between these two counts.
  bit [31:0] cleared_low  = 0;
  bit [31:0] cleared_high = 0;

  task automatic read_in_traffic(input bit [9:0] address, input int which, input string name);
    bit [31:0] value;
    reg_read(address, value);
    check_in_traffic(value, which, name);
  endtask

  // Takes the request and answer cycles of the last access
  task automatic check_in_traffic(input bit [31:0] value, input int which, input string name);
    bit [31:0]   low;
    bit [31:0]   high;
    int unsigned from;
    int unsigned answered;
    from     = reg_req_cycle;
    answered = reg_ack_cycle;
    repeat (8) @(posedge clk);
    low  = history(which, from - 16);
    high = history(which, answered + 8);
    if (which == 0) begin
      low  = low - cleared_high;
      high = high - cleared_low;
    end
    if (value < low || value > high)
      fail($sformatf("register %s read in traffic gives %0d, outside %0d to %0d", name, value, low, high));
  endtask

  // ===========================================================================
  // Test helpers
  // ===========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_directed(input string what);
    int waited;
    waited = 0;
    while (!requests.directed_done()) begin
      @(posedge clk);
      waited++;
      if (waited > 5000) begin
        fail($sformatf("%s: directed requests not accepted after 5000 cycles", what));
        $finish;
      end
    end
  endtask

  function automatic bit answers_pending();
    for (int p = 0; p < ALLOC_PORTS; p++) begin
      if (alloc_sent[p].size() > 0 || alloc_want[p] != 0)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit reads_pending();
    for (int p = 0; p < DEQ_PORTS; p++) begin
      if (cmp_due[p].size() > 0 || cmp_extra[p] > 0)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic set_latency(int low, int high);
    for (int p = 0; p < DEQ_PORTS; p++) begin
      latency_low[p]  = low;
      latency_high[p] = high;
    end
  endtask

  task automatic stop_allocations();
    for (int p = 0; p < ALLOC_PORTS; p++)
      alloc_want[p] = 0;
    alloc_period = 0;
  endtask

  // Allocates IDs for directed use, spread over the given ports
  task automatic allocate_held(input int count, input bit [3:0] ports);
    int ways;
    int index;
    int waited;
    alloc_route = TO_HELD;
    ways        = $countones(ports);
    index       = 0;
    for (int p = 0; p < ALLOC_PORTS; p++) begin
      if (ports[p]) begin
        alloc_want[p] = count / ways + (index < count % ways ? 1 : 0);
        index++;
      end
    end
    waited = 0;
    while (answers_pending()) begin
      @(posedge clk);
      waited++;
      if (waited > 4 * count + 2000) begin
        fail($sformatf("allocations still unanswered after %0d cycles", waited));
        $finish;
      end
    end
  endtask

  // Takes a held ID, from one bank or any (bank -1)
  function automatic int take_cell(int bank);
    int id;
    for (int i = 0; i < held.size(); i++) begin
      if (bank < 0 || (held[i] & 15) == bank) begin
        id = held[i];
        held.delete(i);
        return id;
      end
    end
    fail($sformatf("testbench holds no ID of bank %0d", bank));
    return 0;
  endfunction

  // Stops allocating and lets every generated cell finish with its reads
  task automatic drain(input string what);
    int        waited;
    bit [31:0] value;
    stop_allocations();
    waited = 0;
    while (answers_pending() || !traffic.idle() || !requests.empty() || reads_pending() ||
           cmp_hold_any()) begin
      @(posedge clk);
      waited++;
      if (waited > 6000) begin
        reg_read(FREES, value);
        fail($sformatf("%s: traffic stuck with %0d cells to set and %0d copies to dequeue, FREES %0d of %0d",
                       what, traffic.to_set.size(), traffic.token_total, value, model.frees));
        $finish;
      end
    end
    traffic_on = 1'b0;
    wait_cycles(72);
  endtask

  function automatic bit cmp_hold_any();
    for (int p = 0; p < DEQ_PORTS; p++) begin
      if (cmp_hold[p] && cmp_due[p].size() > 0)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // The fence lets IDs go some time after their reads complete
  task automatic wait_frees(input string what);
    bit [31:0] value;
    for (int attempt = 0; attempt < 40; attempt++) begin
      reg_read(FREES, value);
      if (value == model.frees)
        return;
      if (value > model.frees) begin
        fail($sformatf("%s: FREES reads %0d, model %0d", what, value, model.frees));
        return;
      end
    end
    fail($sformatf("%s: FREES stays at %0d, model %0d: the fence holds IDs", what, value, model.frees));
  endtask

  // Every ID that is not live must come back through allocation, exactly once
  task automatic account_ids();
    int expected;
    int waited;
    expected    = board.available();
    alloc_route = TO_NOWHERE;
    for (int p = 0; p < ALLOC_PORTS; p++)
      alloc_want[p] = expected / ALLOC_PORTS + (p < expected % ALLOC_PORTS ? 1 : 0);
    waited = 0;
    while (board.live_total < IDS) begin
      @(posedge clk);
      waited++;
      if (waited > expected + 4000) begin
        fail($sformatf("%0d IDs never came back through allocation", IDS - board.live_total));
        $finish;
      end
    end
    for (int p = 0; p < ALLOC_PORTS; p++)
      alloc_want[p] = 1;
    wait_cycles(64);
    $display("all %0d IDs accounted for after %0d cycles", IDS, waited);
  endtask

  task automatic print_window(string prefix);
    real cycles;
    cycles = real'(window_to - window_from);
    $display("FIGURE %sdecrements_per_cycle %0.3f", prefix, real'(window_deq) / cycles);
    $display("FIGURE %ssets_per_cycle %0.3f", prefix, real'(window_set) / cycles);
    $display("FIGURE %sallocations_per_cycle %0.3f", prefix, real'(window_alloc) / cycles);
  endtask

  task automatic measure(int unsigned length);
    window_from    = cycle + 1;
    window_to      = window_from + length;
    window_deq     = 0;
    window_set     = 0;
    window_alloc   = 0;
    while (cycle < window_to)
      @(posedge clk);
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic wait_open();
    while (waiting_open || in_core_reset)
      @(posedge clk);
  endtask

  // Each reset is held for more than four cycles of its own clock
  // The design's own assertions are off until the reset has reached every
  // register, because a netlist run starts from random register values.
  task automatic power_on_reset();
    $assertoff;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    wait_cycles(24);
    $asserton;
    repeat (REG_SETTLE + 3) @(negedge reg_clk);
    #(1.7);
    reg_rst_n = 1'b1;
    wait_cycles(3);
    #(period_ns / 3.0);
    rst_n = 1'b1;
    repeat (REG_SETTLE + 2) @(negedge reg_clk);
    reg_watch = 1'b1;
    wait_open();
    @(posedge clk);
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Sustained workload
  // ---------------------------------------------------------------------------

  // Four allocations, four sets of fan-out 2 and eight dequeues a cycle, with
  // completions 32 cycles after the transfer. A lower rate during the first
  // cycles builds a reserve of cells, so that the window measures the block.
  task automatic test_workload();
    bit [31:0] value;
    set_latency(32, 32);
    traffic.fanout_low    = 2;
    traffic.fanout_high   = 2;
    traffic.merge_percent = 3;
    traffic.delay_high    = 2;
    alloc_route           = TO_TRAFFIC;
    for (int p = 0; p < ALLOC_PORTS; p++)
      alloc_want[p] = -1;
    set_rate   = 3;
    deq_rate   = 5;
    traffic_on = 1'b1;
    wait_cycles(400);

    set_rate = 4;
    deq_rate = 8;
    wait_cycles(64);
    board.clear_banks();
    measure(4400);
    print_window("");
    $display("FIGURE steady_start_ns %0.1f", window_from_ns);
    $display("FIGURE steady_end_ns %0.1f", window_to_ns);
    check_spread(window_alloc, "workload");

    drain("workload");
    reg_read(DISPATCH_STALL, value);
    $display("FIGURE dispatch_stall_cycles %0d", value);
    reg_read(FENCE_FULL, value);
    $display("FIGURE fence_full_cycles %0d", value);
    check_registers();
    clear_counters();
    if (board.reused == 0)
      fail("no freed ID came back through allocation");
    $display("%0d allocations returned an ID freed earlier in the run", board.reused);
    account_ids();
  endtask

  // No partition gives more than 40% of the IDs and every bank gets some
  task automatic check_spread(input int unsigned total, input string what);
    for (int s = 0; s < 4; s++) begin
      if (board.partition_share(s) * 5 > total * 2)
        fail($sformatf("%s: partition %0d gave %0d of %0d IDs", what, s, board.partition_share(s), total));
    end
    if (board.fewest_in_bank() * 64 < total)
      fail($sformatf("%s: a bank got only %0d of %0d IDs", what, board.fewest_in_bank(), total));
  endtask

  // ---------------------------------------------------------------------------
  // Sets held for credits
  // ---------------------------------------------------------------------------

  task automatic wait_set_taken(int port);
    while (!requests.set_taken(port))
      @(posedge clk);
  endtask

  // Bank histogram of the held IDs, and the fullest bank not yet used
  int held_count [16];

  task automatic count_held();
    for (int b = 0; b < 16; b++)
      held_count[b] = 0;
    foreach (held[i])
      held_count[held[i] & 15]++;
  endtask

  function automatic int fullest_bank(bit [15:0] used);
    int best;
    best = -1;
    for (int b = 0; b < 16; b++) begin
      if (!used[b] && (best < 0 || held_count[b] > held_count[best]))
        best = b;
    end
    return best;
  endfunction

  // Five sets a port to one bank use up its credits, so that the next set, of
  // a cell in another bank, waits in the set FIFO while a dequeue of that cell
  // follows. Each round ends the dequeues of the late cell differently.
  task automatic test_credits();
    bit [15:0]   used;
    int          bank;
    int          id;
    int          late;
    int          group;
    int          width;
    int          burst [$];
    int          pressed [$];
    int          taken_copies [20];
    int unsigned at;

    set_latency(6, 6);
    allocate_held(2048, 4'hf);
    count_held();
    used = 16'h0;

    for (int round = 0; round < 4; round++) begin
      bank       = fullest_bank(used);
      used[bank] = 1'b1;
      burst.delete();
      for (int i = 0; i < 20; i++) begin
        id = take_cell(bank);
        burst.push_back(id);
        requests.queue_set(i % SET_PORTS, id, 2);
      end
      late = take_cell((bank + 1 + round) % 16);
      case (round)
        0: begin
          group = requests.new_group(2);
          requests.queue_set(0, late, 2, group);
          requests.queue_deq(0, late, group);
          requests.queue_deq(1, late);
        end
        1: begin
          requests.queue_set(1, late, 2);
          wait_set_taken(1);
          requests.queue_deq(2, late);
          requests.queue_deq(3, late);
        end
        2: begin
          requests.queue_set(2, late, 3);
          wait_set_taken(2);
          at = cycle + 2;
          requests.queue_deq(4, late, 0, at);
          requests.queue_deq(5, late, 0, at);
          requests.queue_deq(6, late, 0, at + 1);
        end
        default: begin
          requests.queue_set(3, late, 2);
          wait_set_taken(3);
          group = requests.new_group(2);
          requests.queue_deq(6, late, group);
          requests.queue_deq(7, late, group);
        end
      endcase
      wait_directed("held set");

      // both copies of every burst cell, 8, 3, 5 or 7 cells a cycle to the same
      // bank, so that the credits run out part way through a cycle's lanes
      width = round == 0 ? 8 : 2 * round + 1;
      for (int copy = 0; copy < 2; copy++) begin
        foreach (burst[i])
          requests.queue_deq(i % width, burst[i]);
      end
      wait_directed("same-bank dequeue burst");
    end

    // sets and dequeues of one bank share the same cycles
    bank       = fullest_bank(used);
    used[bank] = 1'b1;
    burst.delete();
    for (int i = 0; i < 24; i++) begin
      id = take_cell(bank);
      burst.push_back(id);
      requests.queue_set(i % SET_PORTS, id, 3);
    end
    wait_directed("sets of the mixed burst");
    for (int i = 0; i < 24; i++) begin
      id = take_cell(bank);
      requests.queue_set(i % SET_PORTS, id, 2);
      requests.queue_deq(i % 6, id);
      requests.queue_deq(i % 6 + 2, id);
      requests.queue_deq((i + 1) % DEQ_PORTS, burst[i]);
      requests.queue_deq((i + 4) % DEQ_PORTS, burst[i]);
      requests.queue_deq((i + 6) % DEQ_PORTS, burst[i]);
    end
    wait_directed("mixed burst");

    // every pair of dequeue ports presses on one bank for 40 cycles, so that
    // each pair in turn shares the last credit
    bank       = fullest_bank(used);
    used[bank] = 1'b1;
    pressed.delete();
    for (int i = 0; i < 20; i++) begin
      pressed.push_back(take_cell(bank));
      taken_copies[i] = 0;
      requests.queue_set(i % SET_PORTS, pressed[i], 127);
    end
    wait_directed("sets of the pressed cells");
    for (int first = 0; first < DEQ_PORTS; first++) begin
      for (int second = first + 1; second < DEQ_PORTS; second++) begin
        for (int k = 0; k < 40; k++) begin
          id = (2 * k) % 20;
          requests.queue_deq(first, pressed[id]);
          requests.queue_deq(second, pressed[id + 1]);
          taken_copies[id]++;
          taken_copies[id + 1]++;
        end
        wait_directed("a pair of ports on one bank");
      end
    end
    foreach (pressed[i]) begin
      for (int k = taken_copies[i]; k < 127; k++)
        requests.queue_deq(k % DEQ_PORTS, pressed[i]);
    end
    wait_directed("the rest of the pressed cells");

    // a longer burst fills the set FIFOs, so set_ready falls
    bank = fullest_bank(used);
    burst.delete();
    set_waits = 0;
    for (int i = 0; i < 64; i++) begin
      id = take_cell(bank);
      burst.push_back(id);
      requests.queue_set(i % SET_PORTS, id, 2);
    end
    late = take_cell((bank + 5) % 16);
    requests.queue_set(0, late, 2);
    wait_set_taken(0);
    requests.queue_deq(0, late);
    requests.queue_deq(1, late);
    wait_directed("long set burst");
    if (set_waits == 0)
      fail("set_ready never fell during a same-bank set burst");
    foreach (burst[i]) begin
      requests.queue_deq(i % DEQ_PORTS, burst[i]);
      requests.queue_deq((i + 3) % DEQ_PORTS, burst[i]);
    end
    wait_directed("long dequeue burst");

    // dequeues behind eight sets of one port
    full_set_fifo(fullest_bank(used));

    drain("credits");
    stall_kind = SOME;
    check_registers();
    clear_counters();
    account_ids();
  endtask

  // Port 0 keeps a bank full with sets of one busy cell, leaving it one credit
  // in ten, which goes to set port s. The FIFO of port s therefore stays full of
  // that bank's sets. Behind them four dequeue ports each set and dequeue a cell
  // of another bank in one cycle, so that the lane entry starts with eight sets
  // of port s ahead and must wait for seven of them. The rounds cover set ports
  // 1 to 3, every dequeue lane and, through the number of copies that each
  // round leaves, every entry of each lane queue. Port 0 always goes first, so
  // its FIFO cannot fill while the banks run.
  task automatic full_set_fifo(int bank);
    int          busy;
    int          port;
    int          first;
    int          copies;
    int          group;
    int          late [4];
    int          sent;
    int          after;
    int unsigned start;

    busy = take_cell(bank);
    requests.queue_set(0, busy, 2);
    wait_directed("busy cell");
    for (int round = 0; round < 18; round++) begin
      port   = 1 + (round / 2) % 3;
      first  = 4 * (round % 2);
      copies = round % 6 >= 4 ? 3 : 2;
      for (int k = 0; k < 20; k++)
        requests.queue_set(port, busy, 2);
      for (int j = 0; j < 4; j++) begin
        late[j] = take_cell((bank + 1 + (4 * round + j) % 15) % 16);
        group   = requests.new_group(2);
        requests.queue_set(port, late[j], copies, group);
        requests.queue_deq(first + j, late[j], group);
      end

      // port 0 runs until the last late cell is in and a while after
      start = cycle + 1;
      sent  = 0;
      after = 0;
      while (after < 16) begin
        if (requests.set_fifo[0].size() < 2) begin
          requests.queue_set(0, busy, 2, 0, start + sent + sent / 9);
          sent++;
          if (requests.set_taken(port))
            after++;
        end
        @(posedge clk);
      end
      wait_directed("dequeues behind a full set FIFO");
      wait_cycles(24);
      for (int j = 0; j < 4; j++) begin
        for (int c = 1; c < copies; c++)
          requests.queue_deq(first + j, late[j]);
      end
      wait_directed("the rest of the late cells");
    end
    group = requests.new_group(2);
    requests.queue_deq(0, busy, group);
    requests.queue_deq(1, busy, group);
    wait_directed("the busy cell");
  endtask

  // ---------------------------------------------------------------------------
  // Sets and dequeues in one cycle
  // ---------------------------------------------------------------------------

  task automatic test_same_cycle();
    int cells [4];
    int group;
    int id;

    set_latency(5, 9);
    allocate_held(256, 4'hf);

    // every set port sets a cell and the same cycle dequeues it twice
    group = requests.new_group(12);
    for (int p = 0; p < SET_PORTS; p++) begin
      cells[p] = take_cell(-1);
      requests.queue_set(p, cells[p], 3, group);
      requests.queue_deq(2 * p, cells[p], group);
      requests.queue_deq(2 * p + 1, cells[p], group);
    end
    wait_directed("sets with their first dequeues");
    for (int p = 0; p < SET_PORTS; p++)
      requests.queue_deq(p + 4, cells[p]);
    wait_directed("last dequeues");

    // each set port alone, with one dequeue, and with two that free the cell at once
    for (int p = 0; p < SET_PORTS; p++) begin
      id    = take_cell(-1);
      group = requests.new_group(2);
      requests.queue_set(p, id, 2, group);
      requests.queue_deq(7 - p, id, group);
      requests.queue_deq(p, id);
      wait_directed("set port alone");
      id    = take_cell(-1);
      group = requests.new_group(3);
      requests.queue_set(p, id, 2, group);
      requests.queue_deq(p, id, group);
      requests.queue_deq(p + 4, id, group);
      wait_directed("set freed in its own cycle");
    end

    // a set and the first dequeue of another cell of the same bank in one cycle
    for (int p = 0; p < SET_PORTS; p++) begin
      cells[0] = take_cell(-1);
      cells[1] = take_cell(cells[0] & 15);
      requests.queue_set(p, cells[0], 2);
      wait_directed("first cell");
      group = requests.new_group(2);
      requests.queue_set(p, cells[1], 2, group);
      requests.queue_deq(p, cells[0], group);
      requests.queue_deq(p + 4, cells[1]);
      requests.queue_deq(p + 4, cells[0]);
      requests.queue_deq(p, cells[1]);
      wait_directed("set beside a dequeue of its bank");
    end

    // count 1 dequeued on ports 0 and 3 in one cycle: freed once, one underflow
    id = take_cell(-1);
    requests.queue_set(1, id, 2);
    wait_set_taken(1);
    requests.queue_deq(5, id);
    wait_directed("first copy");
    group = requests.new_group(2);
    requests.queue_deq(0, id, group);
    requests.queue_deq(3, id, group);
    wait_directed("merged pair on count 1");

    // count 3 dequeued on all eight ports in one cycle: freed once, underflow 5
    id = take_cell(-1);
    requests.queue_set(2, id, 3);
    wait_set_taken(2);
    group = requests.new_group(8);
    for (int p = 0; p < DEQ_PORTS; p++)
      requests.queue_deq(p, id, group);
    wait_directed("merged eight on count 3");
    if (model.err_underflow != 6)
      fail("testbench: merged underflow cases do not add up to 6");

    drain("same cycle");
    stall_kind = ZERO;
    check_registers();
    account_ids();
  endtask

  // ---------------------------------------------------------------------------
  // Back-to-back updates of one count and of one word
  // ---------------------------------------------------------------------------

  task automatic test_back_to_back();
    int          id;
    int          group;
    int          words [int];
    int          best_key;
    int          key;
    int          word [$];
    int          remaining [8];
    int          ops;
    int          index;
    int          port;
    int          last;
    bit [7:0]    used;
    int unsigned at;

    set_latency(5, 9);
    allocate_held(2048, 4'hf);

    // one count from 127 to zero, singles, merges of eight and of three
    id = take_cell(-1);
    requests.queue_set(0, id, 127);
    wait_set_taken(0);
    for (int i = 0; i < 20; i++)
      requests.queue_deq(0, id);
    for (int i = 0; i < 5; i++) begin
      group = requests.new_group(8);
      for (int p = 0; p < DEQ_PORTS; p++)
        requests.queue_deq(p, id, group);
    end
    for (int i = 0; i < 10; i++) begin
      group = requests.new_group(3);
      requests.queue_deq(1, id, group);
      requests.queue_deq(4, id, group);
      requests.queue_deq(6, id, group);
    end
    for (int i = 0; i < 37; i++)
      requests.queue_deq(3, id);
    wait_directed("one count");

    // the held IDs of one bank and word
    foreach (held[i]) begin
      key        = {held[i][13:7], held[i][3:0]};
      words[key] = words.exists(key) ? words[key] + 1 : 1;
    end
    best_key = -1;
    foreach (words[k]) begin
      if (best_key < 0 || words[k] > words[best_key])
        best_key = k;
    end
    for (int i = held.size() - 1; i >= 0; i--) begin
      if ({held[i][13:7], held[i][3:0]} == best_key && word.size() < 8) begin
        word.push_back(held[i]);
        held.delete(i);
      end
    end
    if (word.size() < 3)
      fail($sformatf("no word holds three allocated IDs (best %0d)", word.size()));
    $display("one word: %0d cells of bank %0d, word %0d", word.size(), best_key & 15, best_key >> 4);

    // sets of every slot but the last, one a cycle
    last = word.size() - 1;
    foreach (word[i]) begin
      remaining[i] = i == last ? 0 : 30 + i;
      if (i != last)
        requests.queue_set(0, word[i], remaining[i]);
    end
    wait_directed("sets of one word");

    // 0 to 3 slots a cycle, with merges, gaps of 1 to 3 cycles, and the last
    // slot set in the same cycle as a decrement of another
    at = cycle + 4;
    for (int t = 0; t < 240; t++) begin
      ops = rng.below(4);
      if (t == 60) begin
        remaining[last] = 25;
        group = requests.new_group(2);
        requests.queue_set(1, word[last], 25, group, at + t);
        requests.queue_deq(0, word[0], group, at + t);
        remaining[0]--;
        continue;
      end
      if (ops == 0)
        continue;
      group = requests.new_group(0);
      used  = 8'd0;
      for (int k = 0; k < ops; k++) begin
        index = rng.below(word.size());
        if (remaining[index] == 0)
          continue;
        do port = rng.below(DEQ_PORTS); while (used[port]);
        used[port] = 1'b1;
        requests.queue_deq(port, word[index], group, at + t);
        requests.group_size[group]++;
        remaining[index]--;
        if (remaining[index] > 0 && rng.chance(25)) begin
          do port = rng.below(DEQ_PORTS); while (used[port]);
          used[port] = 1'b1;
          requests.queue_deq(port, word[index], group, at + t);
          requests.group_size[group]++;
          remaining[index]--;
        end
      end
      if (requests.group_size[group] == 0)
        requests.group_size.delete(group);
    end
    foreach (word[i]) begin
      while (remaining[i] > 0) begin
        requests.queue_deq(i % DEQ_PORTS, word[i]);
        remaining[i]--;
      end
    end
    wait_directed("one word");

    drain("back to back");
    check_registers();
    account_ids();
  endtask

  // ---------------------------------------------------------------------------
  // One slow and one fast egress port
  // ---------------------------------------------------------------------------

  task automatic test_slow_fast();
    int          waiting;
    int          fast [4];
    int          behind [8];
    int unsigned fast_before;

    set_latency(4, 4);
    allocate_held(256, 4'hf);

    // a read on slow port 0 keeps an ID waiting while fast port 1 issues and
    // completes 400 reads, and allocations go on
    waiting = take_cell(-1);
    requests.queue_set(0, waiting, 2);
    for (int i = 0; i < 4; i++) begin
      fast[i] = take_cell(-1);
      requests.queue_set(i, fast[i], 127);
    end
    for (int i = 0; i < 8; i++) begin
      behind[i] = take_cell(-1);
      requests.queue_set(i % SET_PORTS, behind[i], 2);
    end
    wait_directed("fence sets");
    cmp_hold[0]     = 1'b1;
    latency_low[1]  = 3;
    latency_high[1] = 3;
    requests.queue_deq(1, waiting);
    wait_directed("first copy");
    requests.queue_deq(0, waiting);
    wait_directed("last copy on the slow port");
    fast_before = model.completed[1];
    for (int k = 0; k < 400; k++)
      requests.queue_deq(1, fast[k % 4]);
    for (int i = 0; i < 8; i++) begin
      requests.queue_deq(2, behind[i]);
      requests.queue_deq(3, behind[i]);
    end
    alloc_period  = 8;
    alloc_want[2] = 50;
    wait_directed("fast reads");
    while (answers_pending())
      @(posedge clk);
    alloc_period = 0;
    wait_cycles(16);
    if (model.completed[1] - fast_before < 400)
      fail("testbench: fast port completed too few reads");
    cmp_hold[0] = 1'b0;
    wait_cycles(16);
    wait_frees("slow port completed");
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 27; k++)
        requests.queue_deq(4 + i, fast[i]);
    end
    wait_directed("fast cells");

    // a slow read on port 0 holds every release while seven ports free cells,
    // until the fence lanes are full and hold the banks back; then everything drains
    fence_full_episode();
    drain("fence full");
    fence_kind = SOME;
    stall_kind = SOME;
    check_registers();

    // the same episode, but traffic goes on after the slow read completes
    fence_full_episode();
    wait_cycles(1500);
    drain("traffic after a full fence");

    free_fifo_episode();
    drain("full free FIFOs");
    check_registers();
    account_ids();
  endtask

  task automatic fence_full_episode();
    int id;
    allocate_held(1, 4'h1);
    id = take_cell(-1);
    requests.queue_set(0, id, 2);
    wait_set_taken(0);
    set_latency(6, 6);
    cmp_hold[0] = 1'b1;
    requests.queue_deq(0, id);
    wait_directed("slow copy");
    requests.queue_deq(1, id);
    wait_directed("fast copy");
    traffic.fanout_low  = 2;
    traffic.fanout_high = 2;
    traffic_deq_ports   = 8'hfe;
    alloc_route         = TO_TRAFFIC;
    for (int p = 0; p < ALLOC_PORTS; p++)
      alloc_want[p] = -1;
    traffic_on = 1'b1;
    wait_cycles(400);
    cmp_hold[0] = 1'b0;
  endtask

  // A slow read on port 0 holds every release while 48 frees a partition use
  // up its free credits. Eight more frees then go to each bank in turn, so
  // that its free FIFO fills while the bank's pipeline carries only freeing
  // updates. Port 0 takes no other dequeue, because its reads stay outstanding.
  task automatic free_fifo_episode();
    int slow;
    int spend [$];
    int burst [$];

    set_latency(6, 6);
    allocate_held(1024, 4'hf);
    for (int bank = 0; bank < 16; bank++) begin
      for (int i = 0; i < 12; i++)
        spend.push_back(take_cell(bank));
      for (int i = 0; i < 8; i++)
        burst.push_back(take_cell(bank));
    end
    slow = take_cell(-1);

    // the first copies leave each cell at count 1 and the slow one at 2
    requests.queue_set(0, slow, 3);
    foreach (spend[i])
      requests.queue_set(i % SET_PORTS, spend[i], 2);
    foreach (burst[i])
      requests.queue_set(i % SET_PORTS, burst[i], 2);
    wait_directed("sets of the free FIFO cells");
    requests.queue_deq(1, slow);
    foreach (spend[i])
      requests.queue_deq(1 + i % 7, spend[i]);
    foreach (burst[i])
      requests.queue_deq(1 + i % 7, burst[i]);
    wait_directed("first copies");
    wait_cycles(16);

    cmp_hold[0] = 1'b1;
    requests.queue_deq(0, slow);
    wait_directed("slow read");
    foreach (spend[i])
      requests.queue_deq(1 + i % 7, spend[i]);
    wait_directed("frees that use up the free credits");
    wait_cycles(40);
    foreach (burst[i])
      requests.queue_deq(1 + i % 7, burst[i]);
    wait_directed("frees into full free FIFOs");
    wait_cycles(40);

    cmp_hold[0] = 1'b0;
    requests.queue_deq(1, slow);
    wait_directed("last copy of the slow cell");
  endtask

  // ---------------------------------------------------------------------------
  // Long completion latency
  // ---------------------------------------------------------------------------

  task automatic test_long_latency();
    set_latency(100, 100);
    backlog_limit       = 600;
    traffic.fanout_low  = 2;
    traffic.fanout_high = 4;
    alloc_route         = TO_TRAFFIC;
    for (int p = 0; p < ALLOC_PORTS; p++)
      alloc_want[p] = -1;
    traffic_on = 1'b1;
    limit_hits = 0;
    wait_cycles(1000);
    if (limit_hits == 0)
      fail("no dequeue port reached 32 reads outstanding at 100-cycle latency");

    // longer still, on half the ports
    for (int p = 0; p < DEQ_PORTS; p += 2) begin
      latency_low[p]  = 180;
      latency_high[p] = 220;
    end
    wait_cycles(800);
    drain("long latency");
    check_registers();
    account_ids();
  endtask

  // ---------------------------------------------------------------------------
  // Core reset in mid-traffic
  // ---------------------------------------------------------------------------

  task automatic test_core_reset();
    bit [31:0] value;
    int        stale;
    int        id;

    set_latency(20, 20);
    traffic.fanout_low  = 2;
    traffic.fanout_high = 4;
    alloc_route         = TO_TRAFFIC;
    for (int p = 0; p < ALLOC_PORTS; p++)
      alloc_want[p] = -1;
    traffic_on = 1'b1;
    wait_cycles(500);

    // rst_n falls between clock edges, with reads in flight
    #(period_ns * 0.3);
    rst_n = 1'b0;
    wait_cycles(RESPONSE_FALL + 2);
    stale = 0;
    for (int p = 0; p < DEQ_PORTS; p++)
      stale += cmp_stale[p];
    if (stale == 0)
      fail("testbench: no reads in flight at the core reset");
    $display("core reset with %0d reads in flight", stale);

    // requests held on every port through reset and initialization, and
    // completions during the reset, which are not counted
    for (int p = 0; p < DEQ_PORTS; p++)
      requests.queue_deq(p, rng.below(IDS));
    for (int p = 0; p < SET_PORTS; p++)
      requests.queue_set(p, rng.below(IDS), p % 2);
    alloc_route = TO_HELD;
    for (int p = 0; p < ALLOC_PORTS; p++)
      alloc_want[p] = 1;
    cmp_extra[3] = 1;
    cmp_extra[6] = 2;

    fork
      begin
        wait_cycles(30);
        #(period_ns * 0.55);
        rst_n = 1'b1;
        wait_cycles(16);
        // completions of the reads issued before the reset arrive during initialization
        for (int p = 0; p < DEQ_PORTS; p++) begin
          cmp_extra[p] += cmp_stale[p];
          cmp_stale[p]  = 0;
        end
      end
    join_none

    // a register read during the reset is answered after initialization
    reg_read(CONTROL, value);
    if (value != 0)
      fail($sformatf("CONTROL reads 0x%08h after the core reset", value));
    if (in_core_reset || reg_ack_cycle < release_cycle + INIT_MIN)
      fail("reg_ack during the core reset or initialization");
    wait_open();
    $display("ports open %0d cycles after the core reset", open_cycle - release_cycle);
    wait_directed("first cycle after the core reset");
    while (answers_pending() || reads_pending())
      @(posedge clk);
    if (model.err_completion != stale)
      fail($sformatf("testbench: %0d of %0d stale completions counted", model.err_completion, stale));

    // a completion without a read, then a read on that port that must keep its ID
    cmp_extra[7] = 1;
    wait_cycles(4);
    allocate_held(4, 4'hf);
    id = take_cell(-1);
    requests.queue_set(0, id, 2);
    wait_set_taken(0);
    cmp_hold[7] = 1'b1;
    requests.queue_deq(0, id);
    wait_directed("copy on port 0");
    requests.queue_deq(7, id);
    wait_directed("copy on port 7");
    traffic_deq_ports = 8'h7f;
    alloc_route       = TO_TRAFFIC;
    for (int p = 0; p < ALLOC_PORTS; p++)
      alloc_want[p] = -1;
    traffic_on = 1'b1;
    wait_cycles(300);
    cmp_hold[7] = 1'b0;
    drain("after the core reset");
    account_ids();

    // the reset left every count at zero, so no set of any cell finds it busy
    for (int every = 0; every < IDS; every++)
      requests.queue_set(every % SET_PORTS, every, 2);
    wait_directed("a set of every cell");
    wait_cycles(32);
    check_registers();
  endtask

  // ---------------------------------------------------------------------------
  // reg_rst_n alone in mid-traffic
  // ---------------------------------------------------------------------------

  task automatic test_resets();
    bit [31:0] value;

    set_latency(8, 20);
    traffic.fanout_low  = 2;
    traffic.fanout_high = 6;
    alloc_route         = TO_TRAFFIC;
    for (int p = 0; p < ALLOC_PORTS; p++)
      alloc_want[p] = -1;
    traffic_on = 1'b1;
    wait_cycles(200);
    write_control(2'b00);
    read_in_traffic(DEQ_ACCEPTED, 0, "DEQ_ACCEPTED");

    // reg_rst_n falls just before the edge that takes a write request to an
    // unmapped address, and the first access after the reset starts in its
    // first cycle
    reg_access(REG_CUT, 10'h3ff, 32'h0000_0003, value);
    read_in_traffic(DEQ_ACCEPTED, 0, "DEQ_ACCEPTED after the register port reset");
    expect_reg(CONTROL, 32'h0, "CONTROL after the register port reset");

    // a read request held up through the reset is done once the front end leaves it
    reg_access(REG_HOLD, DEQ_ACCEPTED, 32'h0, value);
    check_in_traffic(value, 0, "DEQ_ACCEPTED held through the register port reset");
    reg_access(REG_CUT, CONTROL, 32'h0000_0000, value);
    expect_reg(CONTROL, 32'h0, "CONTROL after a write cut by the reset");
    read_in_traffic(SETS, 1, "SETS after the register port reset");
    read_in_traffic(ALLOCS, 2, "ALLOCS after the register port reset");

    // reads abandoned by the register-port reset write nothing, with a write
    // of another register left on the bus. CONTROL bit 0 taken from the bus
    // would also show in ERR_PARITY_BANK at the register check.
    reg_abandon(1'b0, STATUS, 32'h0, 1'b0, CONTROL, 32'h0000_0004);
    expect_reg(CONTROL, {29'd0, model.control}, "CONTROL after an abandoned read");
    reg_abandon(1'b0, STATUS, 32'h0, 1'b1, CONTROL, 32'h0000_0001);
    expect_reg(CONTROL, {29'd0, model.control}, "CONTROL after an abandoned read, reset late");
    reg_abandon(1'b0, SETS, 32'h0, 1'b0, DEQ_ACCEPTED, 32'h0);
    read_in_traffic(DEQ_ACCEPTED, 0, "DEQ_ACCEPTED after an abandoned read");
    reg_abandon(1'b0, ALLOCS, 32'h0, 1'b1, SETS, 32'hffff_ffff);
    read_in_traffic(SETS, 1, "SETS after an abandoned read, reset late");

    drain("register port reset");

    // abandoned writes with the core idle
    abandon_control(1'b0, 32'h0000_0005);
    abandon_control(1'b1, 32'h0000_0004);

    // a completion without a read sets ERR_FLAGS bit 5, which neither an
    // abandoned read nor an abandoned write of 0 clears
    cmp_extra[7] = 1;
    wait_cycles(20);
    reg_abandon(1'b0, ERR_FLAGS, 32'h0, 1'b0, ERR_FLAGS, 32'hffff_ffff);
    expect_reg(ERR_FLAGS, 32'(model.flags), "ERR_FLAGS after an abandoned read");
    reg_abandon(1'b1, ERR_FLAGS, 32'h0, 1'b1, ERR_COMPLETION, 32'h0);
    expect_reg(ERR_COMPLETION, model.err_completion, "ERR_COMPLETION after an abandoned write");
    check_registers();
    account_ids();
  endtask

  // An abandoned write of 0x2 to CONTROL takes effect or not, while the write
  // left on the bus never does
  task automatic abandon_control(input bit reset_late, input bit [31:0] left_data);
    bit [2:0]  previous;
    bit [31:0] value;
    previous = model.control;
    reg_abandon(1'b1, CONTROL, 32'h0000_0002, reset_late, CONTROL, left_data);
    reg_read(CONTROL, value);
    if (value != {29'd0, previous} && value != 32'h0000_0002)
      fail($sformatf("register CONTROL reads 0x%08h after an abandoned write of 0x2%s, 0x%08h left on the bus",
                     value, reset_late ? ", reset late" : "", left_data));
    write_control(previous);
  endtask

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  task automatic test_registers();
    bit [31:0] value;
    bit [31:0] low;
    bit [31:0] high;
    bit [31:0] final_count;
    bit [9:0]  unmapped [$];
    int        id;

    // every register after reset
    stall_kind = ZERO;
    fence_kind = ZERO;
    check_registers();
    expect_reg(POOL_LIMIT, 32'h0, "POOL_LIMIT");
    expect_reg(POOL_OCCUPANCY + 7, 32'h0, "POOL_OCCUPANCY");
    unmapped = '{10'h002, 10'h003, 10'h00B, 10'h00F, 10'h016, 10'h01A, 10'h01F, 10'h030,
                 10'h3FF, 10'h204, 10'h104, 10'h084, 10'h044, 10'h024, 10'h00C};
    reg_write(10'h3FF, 32'hffff_ffff);
    reg_write(POOL_LIMIT + 3, 32'h0000_5a5a);
    reg_write(STATUS, 32'h0);
    foreach (unmapped[i])
      expect_reg(unmapped[i], 32'h0, $sformatf("unmapped 0x%03h", unmapped[i]));
    expect_reg(POOL_LIMIT + 3, 32'h0, "POOL_LIMIT");
    expect_reg(STATUS, 32'h1, "STATUS");
    reg_write(CONTROL, 32'hffff_ffff);
    model.control = 3'b111;
    expect_reg(CONTROL, 32'h7, "CONTROL");
    for (int v = 6; v >= 0; v--) begin
      write_control(v);
      expect_reg(CONTROL, v, "CONTROL");
    end

    // reads while the counters move
    set_latency(8, 20);
    traffic.fanout_low  = 2;
    traffic.fanout_high = 6;
    alloc_route         = TO_TRAFFIC;
    for (int p = 0; p < ALLOC_PORTS; p++)
      alloc_want[p] = -1;
    traffic_on = 1'b1;
    wait_cycles(200);
    for (int i = 0; i < 2; i++) begin
      read_in_traffic(DEQ_ACCEPTED, 0, "DEQ_ACCEPTED");
      read_in_traffic(SETS, 1, "SETS");
      read_in_traffic(ALLOCS, 2, "ALLOCS");
    end

    // a clearing write while dequeues are accepted keeps the events after it
    reg_write(DEQ_ACCEPTED, 32'h0);
    cleared_low  = history(0, reg_req_cycle - 16);
    cleared_high = history(0, reg_ack_cycle);
    wait_cycles(100);
    read_in_traffic(DEQ_ACCEPTED, 0, "DEQ_ACCEPTED after a clear");

    drain("registers");
    reg_read(DEQ_ACCEPTED, final_count);
    low  = model.deq_accepted - cleared_high;
    high = model.deq_accepted - cleared_low;
    if (final_count < low || final_count > high)
      fail($sformatf("DEQ_ACCEPTED after a clear in traffic ends at %0d, outside %0d to %0d",
                     final_count, low, high));
    model.deq_accepted = final_count;
    cleared_low        = 0;
    cleared_high       = 0;
    stall_kind         = ANY;
    fence_kind         = ANY;
    check_registers();

    // addresses one bit away from counters that now hold values, and from CONTROL set
    write_control(2'b11);
    foreach (unmapped[i])
      expect_reg(unmapped[i], 32'h0, $sformatf("unmapped 0x%03h", unmapped[i]));
    for (int bit_index = 4; bit_index < 10; bit_index++) begin
      expect_reg(DEQ_ACCEPTED | (10'h1 << bit_index), bit_index == 4 ? model.stack_parity_low : 32'h0,
                 "an address next to DEQ_ACCEPTED");
      expect_reg(CONTROL | (10'h1 << bit_index), bit_index == 4 ? model.err_underflow : 32'h0,
                 "an address next to CONTROL");
    end
    write_control(2'b00);

    // sticky flags clear by writing ones
    allocate_held(1, 4'h1);
    id = take_cell(-1);
    requests.queue_set(2, id, 1);
    wait_directed("bad count");
    cmp_extra[5] = 1;
    wait_cycles(20);
    expect_reg(ERR_FLAGS, 32'h24, "ERR_FLAGS");
    reg_write(ERR_FLAGS, 32'h0);
    expect_reg(ERR_FLAGS, 32'h24, "ERR_FLAGS after writing zero");
    reg_write(ERR_FLAGS, 32'h4);
    model.flags[2] = 1'b0;
    expect_reg(ERR_FLAGS, 32'h20, "ERR_FLAGS after clearing bit 2");
    reg_write(ERR_FLAGS, 32'hffff_ffdf);
    expect_reg(ERR_FLAGS, 32'h20, "ERR_FLAGS after clearing other bits");
    reg_write(ERR_FLAGS, 32'h20);
    model.flags[5] = 1'b0;
    check_registers();

    // every counter clears on a write
    clear_counters();
    check_registers();
    account_ids();
  endtask

  // ---------------------------------------------------------------------------
  // Allocation through one port
  // ---------------------------------------------------------------------------

  task automatic test_one_port();
    int unsigned from;

    // one request every fourth cycle spreads over all stacks and banks
    alloc_route  = TO_HELD;
    alloc_period = 4;
    board.clear_banks();
    alloc_want[0] = 512;
    while (answers_pending())
      @(posedge clk);
    alloc_period = 0;
    $display("one request every fourth cycle: %0d %0d %0d %0d IDs from partitions 0 to 3",
             board.partition_share(0), board.partition_share(1), board.partition_share(2),
             board.partition_share(3));
    check_spread(512, "one request every fourth cycle");

    // more than 4,096 IDs live at once, all through port 0
    board.clear_banks();
    from          = cycle;
    alloc_want[0] = 4200;
    while (answers_pending())
      @(posedge clk);
    $display("FIGURE one_port_hold_allocations_per_cycle %0.3f", 4200.0 / real'(cycle - from));
    check_spread(4200, "4,200 allocations of one port");

    // a multicast burst of one port's cells keeps eight dequeue ports busy
    set_latency(16, 16);
    traffic.fanout_low  = 12;
    traffic.fanout_high = 12;
    traffic.delay_high  = 2;
    alloc_route         = TO_TRAFFIC;
    alloc_want[0]       = -1;
    traffic_on          = 1'b1;
    wait_cycles(300);
    measure(900);
    print_window("one_port_");
    if (real'(window_deq) / 900.0 < 7.0)
      fail($sformatf("one-port burst reaches %0.2f decrements a cycle", real'(window_deq) / 900.0));

    drain("one port");
    check_registers();
    account_ids();
  endtask

  // ---------------------------------------------------------------------------
  // Error counters, flags and parity inversion
  // ---------------------------------------------------------------------------

  task automatic test_errors();
    int        id;
    int        twice;
    int        busy [16];
    int        group;
    int        pair [2];
    int        lane_cells [$];
    int        words;
    bit [31:0] value;

    set_latency(6, 6);
    stall_kind = ZERO;
    fence_kind = ZERO;
    allocate_held(256, 4'hf);

    // underflow: a zero count, then three merged copies of it
    id = take_cell(-1);
    requests.queue_deq(0, id);
    wait_directed("zero count");
    group = requests.new_group(3);
    for (int p = 1; p <= 3; p++)
      requests.queue_deq(p, id, group);
    wait_directed("merged zero count");

    // set on a busy count, also from two ports in one cycle
    id = take_cell(-1);
    requests.queue_set(0, id, 5);
    wait_set_taken(0);
    requests.queue_set(1, id, 7);
    wait_set_taken(1);
    for (int i = 0; i < 5; i++)
      requests.queue_deq(i, id);
    twice = take_cell(-1);
    group = requests.new_group(2);
    requests.queue_set(2, twice, 4, group);
    requests.queue_set(3, twice, 9, group);
    wait_directed("two sets in one cycle");
    for (int i = 0; i < 4; i++)
      requests.queue_deq(7 - i, twice);
    wait_directed("busy sets");

    // a busy set above the count, in every bank, leaves the cell live
    for (int bank = 0; bank < 16; bank++) begin
      busy[bank] = take_cell(bank);
      requests.queue_set(bank % SET_PORTS, busy[bank], 2);
    end
    wait_directed("counts before the busy sets");
    for (int bank = 0; bank < 16; bank++)
      requests.queue_set(bank % SET_PORTS, busy[bank], 7);
    wait_directed("busy sets in every bank");
    for (int bank = 0; bank < 16; bank++) begin
      requests.queue_deq(bank % DEQ_PORTS, busy[bank]);
      requests.queue_deq((bank + 3) % DEQ_PORTS, busy[bank]);
    end
    wait_directed("cells after the busy sets");

    // bad counts are dropped at the port, so the cell keeps count 0
    id = take_cell(-1);
    requests.queue_set(0, id, 0);
    requests.queue_set(1, id, 1);
    wait_directed("bad counts");
    requests.queue_deq(4, id);
    wait_directed("count after bad sets");
    requests.queue_set(2, id, 127);
    wait_set_taken(2);
    for (int i = 0; i < 15; i++) begin
      group = requests.new_group(8);
      for (int p = 0; p < DEQ_PORTS; p++)
        requests.queue_deq(p, id, group);
    end
    for (int i = 0; i < 7; i++)
      requests.queue_deq(i, id);
    wait_directed("full count");

    // completions without a read, one beside a transfer on an idle port
    cmp_extra[6] = 1;
    cmp_extra[7] = 2;
    wait_cycles(20);
    id = take_cell(-1);
    requests.queue_set(3, id, 2);
    wait_set_taken(3);
    group = requests.new_group(1);
    requests.queue_deq(5, id, group, cycle + 3);
    requests.queue_deq(4, id);
    wait_cycles(2);
    cmp_extra[5] = 1;
    wait_directed("transfer beside a completion");
    wait_cycles(20);
    if (model.err_underflow != 5 || model.err_set_busy != 18 || model.err_bad_count != 2 || model.err_completion != 4)
      fail($sformatf("testbench: error cases give %0d %0d %0d %0d", model.err_underflow, model.err_set_busy,
                     model.err_bad_count, model.err_completion));

    // count parity inverted by the set, found by the next decrement, which
    // still updates the count; then two errors in one cycle name the lower bank
    for (int round = 0; round < 3; round++) begin
      pair[0] = take_cell(round == 0 ? 1 : 12);
      pair[1] = take_cell(round == 2 ? 5 : 13);
      write_control(2'b01);
      requests.queue_set(0, pair[0], 3);
      if (round == 2)
        requests.queue_set(1, pair[1], 3);
      wait_directed("set with inverted parity");
      wait_cycles(8);
      write_control(2'b00);
      group = requests.new_group(round == 2 ? 2 : 1);
      requests.queue_deq(0, pair[0], group);
      if (round == 2)
        requests.queue_deq(1, pair[1], group);
      for (int i = 1; i < 3; i++) begin
        requests.queue_deq(i + 1, pair[0]);
        if (round == 2)
          requests.queue_deq(i + 4, pair[1]);
      end
      wait_directed("decrements after a parity error");
      wait_cycles(20);
      if (round < 2)
        held.push_back(pair[1]);
    end
    if (model.err_parity_bank != 4 || model.where_bank != 5)
      fail($sformatf("testbench: parity cases give %0d errors, bank %0d", model.err_parity_bank, model.where_bank));
    drain("errors");
    check_registers();

    // stack parity inverted on the spill of lane 2, found at the fill; the IDs
    // are still used
    allocate_held(256, 4'hf);
    for (int i = held.size() - 1; i >= 0; i--) begin
      if (held[i][3:2] == 2) begin
        lane_cells.push_back(held[i]);
        held.delete(i);
      end
    end
    write_control(2'b10);
    stall_kind = ANY;
    fence_kind = ANY;
    foreach (lane_cells[i]) begin
      requests.queue_set(i % SET_PORTS, lane_cells[i], 2);
      requests.queue_deq(i % DEQ_PORTS, lane_cells[i], 0, cycle + 8 + i);
      requests.queue_deq((i + 1) % DEQ_PORTS, lane_cells[i], 0, cycle + 8 + i);
    end
    wait_directed("frees into lane 2");
    drain("lane 2 frees");
    write_control(2'b00);
    words                   = lane_cells.size() / 8 + 2;
    model.stack_parity_low  = 1;
    model.stack_parity_high = words;
    model.where_lane        = 2;
    allocate_held(1024, 4'hf);
    check_registers();

    // inverted spill words in every lane, more than the 256 errors that
    // carry into the counter's upper bits
    spill_every_lane(2400);
    check_registers();
    account_ids();
  endtask

  // Each lane's bad words lie between the pushes past a full head and those
  // pushes with the head and one fill added, and the refill reads them all.
  task automatic spill_every_lane(input int count);
    int first;
    int cells [$];
    int lane_count [4];
    int most;
    first = held.size();
    allocate_held(count, 4'hf);
    for (int i = held.size() - 1; i >= first; i--) begin
      cells.push_back(held[i]);
      held.delete(i);
    end
    foreach (lane_count[s])
      lane_count[s] = 0;
    foreach (cells[i])
      lane_count[cells[i] / 4 % 4]++;

    write_control(2'b10);
    foreach (cells[i])
      requests.queue_set(i % SET_PORTS, cells[i], 2);
    wait_directed("sets of the spilled cells");
    foreach (cells[i]) begin
      requests.queue_deq(i % DEQ_PORTS, cells[i]);
      requests.queue_deq((i + 3) % DEQ_PORTS, cells[i]);
    end
    wait_directed("frees into every lane");
    drain("frees into every lane");
    write_control(2'b00);

    most = 0;
    foreach (lane_count[s]) begin
      if (lane_count[s] > most)
        most = lane_count[s];
      if (lane_count[s] > 40)
        model.stack_parity_low += (lane_count[s] - 40) / 8;
      model.stack_parity_high += (lane_count[s] + 40) / 8 + 2;
    end
    if (model.stack_parity_low < 256)
      fail($sformatf("testbench: at least %0d stack parity errors, 256 needed", model.stack_parity_low));
    model.where_lane = -1;
    allocate_held(4 * (most + 64), 4'hf);
  endtask

  // ---------------------------------------------------------------------------
  // Wait of a dequeue at dispatch
  // ---------------------------------------------------------------------------

  // Four set ports set cells of one bank and eight dequeue ports dequeue cells
  // of that bank, all of them every cycle, while the bank takes one update a
  // cycle. Sets rank first for the bank's credits and lower ports ahead of
  // higher ones, so every port's deq_ready falls and stays low as long as the
  // dispatch stage lets it. Each cell's copies go to one port, so that no
  // dequeues merge, and completions come within 4 cycles, so that no port
  // nears 32 reads outstanding and the fence never fills.
  task automatic one_bank_traffic(output int most);
    int          bank;
    int          cells;
    int unsigned from;

    set_latency(4, 4);
    allocate_held(6400, 4'hf);
    count_held();
    bank = fullest_bank(16'h0);
    for (int i = held.size() - 1; i >= 0; i--) begin
      if ((held[i] & 15) == bank) begin
        traffic.to_set.push_back(held[i]);
        held.delete(i);
      end
    end
    cells = traffic.to_set.size();

    traffic.fanout_low  = 4;
    traffic.fanout_high = 4;
    traffic.delay_high  = 1;
    traffic.by_port     = 1'b1;
    for (int p = 0; p < DEQ_PORTS; p++) begin
      ready_low[p]      = 0;
      ready_low_most[p] = 0;
    end
    watch_ready = 1'b1;
    traffic_on  = 1'b1;
    from        = cycle;
    while (traffic.to_set.size() > 0)
      @(posedge clk);
    $display("%0d cells of bank %0d set in %0d cycles", cells, bank, cycle - from);
    drain("dispatch wait");
    watch_ready = 1'b0;

    most = 0;
    for (int p = 0; p < DEQ_PORTS; p++) begin
      if (ready_low_most[p] > most)
        most = ready_low_most[p];
    end
  endtask

  task automatic test_dispatch_wait();
    int most;

    one_bank_traffic(most);
    for (int p = 0; p < DEQ_PORTS; p++)
      $display("FIGURE deq_ready_low_port%0d_cycles %0d", p, ready_low_most[p]);
    $display("FIGURE deq_ready_low_cycles %0d", most);
    if (most < 16)
      fail($sformatf("testbench: deq_ready stayed low for only %0d cycles, so dispatch was never pressed", most));

    turn_spacing();
    stall_kind = SOME;
    fence_kind = ZERO;
    check_registers();
    account_ids();
  endtask

  // Set port 0 sets one busy cell of bank B in every cycle (each a set on busy),
  // while one dequeue port at a time dequeues a cell of B in every cycle it
  // can. Once B's credits have run out, each credit that B returns goes to the
  // set, which ranks first, so a dequeue is sent only in its own turn. It takes
  // that turn after waiting 16 cycles at the head of its lane, so the port's
  // dequeues leave dispatch at least 17 cycles apart. deq_ready rises once
  // after each, within 6 cycles, so its rises can run early by 5 cycles at most
  // over the whole span measured. With several ports waiting, the turns would
  // go round them and hide the wait.
  task automatic turn_spacing();
    int          bank;
    int          busy;
    int          target;
    int          copies;
    int unsigned span;
    int unsigned shortest;

    count_held();
    bank = fullest_bank(16'h0);
    busy = take_cell(bank);
    requests.queue_set(0, busy, 2);
    wait_directed("busy cell of the turn bank");

    shortest = (TURN_WAIT + 1) * (TURN_MEASURED - 1) - (READY_RISE - 1);
    for (int p = 0; p < DEQ_PORTS; p++) begin
      target = take_cell(bank);
      requests.queue_set(1, target, TURN_COPIES);
      wait_directed("cell of the turns");

      copies       = 0;
      rise_last[p] = 1'b1;
      watch_rise   = 1'b1;
      rises[p].delete();
      while (rises[p].size() < TURN_SKIP + TURN_MEASURED && copies < TURN_COPIES - 2) begin
        if (requests.set_fifo[0].size() < 2)
          requests.queue_set(0, busy, 2);
        if (requests.deq_fifo[p].size() < 2) begin
          requests.queue_deq(p, target);
          copies++;
        end
        @(posedge clk);
      end
      watch_rise = 1'b0;

      // the directed queues still hold what was not taken
      requests.set_fifo[0].delete();
      copies -= requests.deq_fifo[p].size();
      requests.deq_fifo[p].delete();
      wait_directed("the last dequeues of the turns");
      for (int k = copies; k < TURN_COPIES; k++)
        requests.queue_deq(p, target);
      wait_directed("the rest of the cell of the turns");

      if (rises[p].size() < TURN_SKIP + TURN_MEASURED) begin
        fail($sformatf("turns: deq_ready[%0d] rose only %0d times for %0d dequeues", p, rises[p].size(), copies));
        continue;
      end
      span = rises[p][TURN_SKIP + TURN_MEASURED - 1] - rises[p][TURN_SKIP];
      $display("FIGURE turn_period_port%0d_cycles %0.1f", p, real'(span) / real'(TURN_MEASURED - 1));
      if (span < shortest)
        fail($sformatf("turns: deq_ready[%0d] rose %0d times in %0d cycles, at least %0d expected, so a dequeue took a turn before waiting %0d cycles",
                       p, TURN_MEASURED, span, shortest, TURN_WAIT));
    end

    requests.queue_deq(0, busy);
    requests.queue_deq(1, busy);
    wait_directed("the busy cell of the turns");
    drain("turns");
  endtask

  // ---------------------------------------------------------------------------
  // Dispatch turns switched off
  // ---------------------------------------------------------------------------

  localparam bit [2:0] TURNS_OFF = 3'b100;
  localparam int       HELD_SEEN = 24;
  localparam int       NO_TURN   = 400;
  localparam int       WAITER    = 7;
  localparam int       AHEAD     = 1;
  localparam int       OTHER     = 4;

  // Copies that the feeder keeps offering on each dequeue port
  int feed [DEQ_PORTS][$];
  bit feeding = 1'b0;

  task automatic feeder();
    while (feeding) begin
      for (int p = 0; p < DEQ_PORTS; p++) begin
        if (feed[p].size() > 0 && requests.deq_fifo[p].size() < 2)
          requests.queue_deq(p, feed[p].pop_front());
      end
      @(posedge clk);
    end
  endtask

  function automatic void feed_cells(int port, int cells [$], int copies);
    foreach (cells[i]) begin
      repeat (copies)
        feed[port].push_back(cells[i]);
    end
  endfunction

  // reg_rst_n alone, with no access in progress
  task automatic reg_port_reset();
    @(negedge reg_clk);
    #(2.1);
    reg_rst_n = 1'b0;
    reg_release();
    reg_fresh = 1'b1;
  endtask

  // The bit is read back beside the parity bits. With it set, the traffic of
  // the dispatch_wait run keeps some deq_ready low past the bound that turns
  // give. A core reset clears it.
  task automatic test_turn_disable();
    bit [2:0] settings [4];
    int       most;

    settings = '{3'b100, 3'b111, 3'b011, TURNS_OFF};
    expect_reg(CONTROL, 32'h0, "CONTROL after power-on");
    foreach (settings[i]) begin
      write_control(settings[i]);
      expect_reg(CONTROL, {29'd0, settings[i]}, "CONTROL");
    end

    one_bank_traffic(most);
    $display("FIGURE turns_off_deq_ready_low_cycles %0d", most);
    if (most <= READY_LOW_MAX)
      fail($sformatf("turns off: deq_ready low for at most %0d cycles in a row, within the bound that turns give", most));
    stall_kind = SOME;
    fence_kind = ZERO;
    check_registers();

    turn_across_write();
    stall_kind = SOME;
    fence_kind = SOME;
    check_registers();
    account_ids();

    write_control(3'b111);
    restart();
    expect_reg(CONTROL, 32'h0, "CONTROL after the core reset");
  endtask

  // A slow read on port 0 holds every release while frees of bank B fill its
  // partition's fence lane and then the bank's free FIFO, so that B pops no
  // update. Port 7 then waits on B and takes a turn, which holds port 4's
  // dequeues of a bank in another partition. The bit is set during that turn,
  // which must go on until the slow read completes and its dequeue is sent.
  // After it, port 1 takes every credit of B, and port 7 gets no turn for 400
  // cycles while port 4 runs. Cleared again, the bit gives port 7 its turns.
  task automatic turn_across_write();
    int          bank;
    int          other_bank;
    int          slow;
    int          spend [$];
    int          target [$];
    int          ahead [$];
    int          other [$];
    int unsigned other_mark;
    int unsigned waiter_mark;
    int unsigned ahead_mark;
    int unsigned still;
    int unsigned start;
    int unsigned span;
    int unsigned shortest;

    // cells
    set_latency(6, 6);
    count_held();
    bank       = fullest_bank(16'h0);
    other_bank = fullest_bank(16'hf << (4 * (bank / 4)));
    for (int i = 0; i < 64; i++)
      spend.push_back(take_cell(bank));
    target.push_back(take_cell(bank));
    for (int i = 0; i < 8; i++) begin
      ahead.push_back(take_cell(bank));
      other.push_back(take_cell(other_bank));
    end
    slow = take_cell(other_bank);

    // the first copies leave each spend cell at count 1 and the slow one at 2
    requests.queue_set(0, slow, 3);
    foreach (spend[i])
      requests.queue_set(i % SET_PORTS, spend[i], 2);
    requests.queue_set(1, target[0], 127);
    foreach (ahead[i]) begin
      requests.queue_set(2, ahead[i], 127);
      requests.queue_set(3, other[i], 127);
    end
    wait_directed("sets of the turn across a write");
    requests.queue_deq(1, slow);
    foreach (spend[i])
      requests.queue_deq(1 + i % 6, spend[i]);
    wait_directed("first copies of the spend cells");
    wait_cycles(16);

    // bank B stops
    cmp_hold[0] = 1'b1;
    requests.queue_deq(0, slow);
    wait_directed("slow read");
    foreach (spend[i])
      requests.queue_deq(1 + i % 6, spend[i]);
    wait_directed("frees of bank B");
    wait_cycles(40);

    // a turn of port 7 holds port 4
    write_control(3'b000);
    feed_cells(OTHER, other, 127);
    feed_cells(WAITER, target, 127);
    feeding = 1'b1;
    fork
      feeder();
    join_none
    start      = cycle;
    still      = 0;
    other_mark = model.issued[OTHER];
    while (still < HELD_SEEN) begin
      @(posedge clk);
      if (model.issued[OTHER] != other_mark) begin
        other_mark = model.issued[OTHER];
        still      = 0;
      end else begin
        still++;
      end
      if (cycle > start + 400) begin
        fail($sformatf("turns on: port %0d never held while port %0d waits on a bank that pops nothing", OTHER, WAITER));
        break;
      end
    end

    // the bit set during the turn, which goes on while B pops nothing
    write_control(TURNS_OFF);
    feed_cells(AHEAD, ahead, 127);
    wait_cycles(60);
    if (model.issued[OTHER] != other_mark)
      fail($sformatf("turns off: port %0d ran again before the dequeue of the turn running at the write was sent", OTHER));

    // the turn ends with its dequeue, and no other starts
    waiter_mark = model.issued[WAITER];
    cmp_hold[0] = 1'b0;
    start       = cycle;
    while (model.issued[OTHER] == other_mark) begin
      @(posedge clk);
      if (cycle > start + 400) begin
        fail("turns off: the turn never ended after bank B popped again");
        break;
      end
    end
    wait_cycles(40);
    if (model.issued[WAITER] == waiter_mark)
      fail($sformatf("turns off: port %0d took no dequeue after its turn ended", WAITER));
    waiter_mark = model.issued[WAITER];
    other_mark  = model.issued[OTHER];
    ahead_mark  = model.issued[AHEAD];
    start       = cycle;
    fork
      wait_cycles(NO_TURN);
      begin
        reg_port_reset();
        expect_reg(CONTROL, {29'd0, TURNS_OFF}, "CONTROL after the register port reset");
      end
    join
    $display("dequeues in %0d cycles with turns off: port %0d %0d, port %0d %0d, port %0d %0d", cycle - start,
             WAITER, model.issued[WAITER] - waiter_mark, AHEAD, model.issued[AHEAD] - ahead_mark,
             OTHER, model.issued[OTHER] - other_mark);
    if (model.issued[WAITER] != waiter_mark)
      fail($sformatf("turns off: port %0d took %0d dequeues in %0d cycles behind port %0d's dequeues of its bank",
                     WAITER, model.issued[WAITER] - waiter_mark, cycle - start, AHEAD));
    if (model.issued[OTHER] - other_mark < NO_TURN / 2)
      fail($sformatf("turns off: port %0d took only %0d dequeues in %0d cycles", OTHER, model.issued[OTHER] - other_mark,
                     cycle - start));
    if (model.issued[AHEAD] - ahead_mark < NO_TURN / 2)
      fail($sformatf("testbench: port %0d took only %0d dequeues of bank B in %0d cycles", AHEAD,
                     model.issued[AHEAD] - ahead_mark, cycle - start));

    // turns again
    shortest            = (TURN_WAIT + 1) * (TURN_MEASURED - 1) - (READY_RISE - 1);
    rise_last[WAITER]   = 1'b1;
    rises[WAITER].delete();
    watch_rise          = 1'b1;
    write_control(3'b000);
    start = cycle;
    while (rises[WAITER].size() < TURN_SKIP + TURN_MEASURED && cycle < start + 600)
      @(posedge clk);
    watch_rise = 1'b0;
    if (rises[WAITER].size() < TURN_SKIP + TURN_MEASURED) begin
      fail($sformatf("turns on again: deq_ready[%0d] rose only %0d times in 600 cycles", WAITER, rises[WAITER].size()));
    end else begin
      if (rises[WAITER][0] > reg_ack_cycle + READY_LOW_MAX)
        fail($sformatf("turns on again: deq_ready[%0d] rose %0d cycles after reg_ack of the write", WAITER,
                       rises[WAITER][0] - reg_ack_cycle));
      span = rises[WAITER][TURN_SKIP + TURN_MEASURED - 1] - rises[WAITER][TURN_SKIP];
      $display("FIGURE turns_on_again_period_cycles %0.1f", real'(span) / real'(TURN_MEASURED - 1));
      if (span < shortest)
        fail($sformatf("turns on again: deq_ready[%0d] rose %0d times in %0d cycles, at least %0d expected",
                       WAITER, TURN_MEASURED, span, shortest));
    end

    // the rest of every cell
    feeding = 1'b0;
    @(posedge clk);
    for (int p = 0; p < DEQ_PORTS; p++) begin
      while (feed[p].size() > 0)
        requests.queue_deq(p, feed[p].pop_front());
    end
    requests.queue_deq(1, slow);
    wait_directed("the rest of the cells of the turn across a write");
    drain("turn across a write");
  endtask

  // ---------------------------------------------------------------------------
  // Random traffic
  // ---------------------------------------------------------------------------

  // Most IDs stay allocated, so that the traffic uses IDs from deep in the
  // stacks, which reuse near their tops would never reach.
  task automatic test_random();
    int low;
    allocate_held(9000 + rng.below(2000), 4'hf);
    for (int p = 0; p < DEQ_PORTS; p++) begin
      low             = rng.range(2, 20);
      latency_low[p]  = low;
      latency_high[p] = low + rng.range(0, 30);
    end
    traffic.fanout_low         = 2;
    traffic.fanout_high        = 8;
    traffic.fanout_top_percent = 3;
    traffic.merge_percent      = 15;
    traffic.same_cycle_percent = 15;
    traffic.delay_high         = 4;
    alloc_route                = TO_TRAFFIC;
    traffic_on                 = 1'b1;

    for (int phase = 0; phase < 10; phase++) begin
      traffic_set_ports = 4'(rng.range(1, 15));
      traffic_deq_ports = 8'(rng.range(1, 255));
      set_rate          = rng.range(1, 4);
      deq_rate          = rng.range(1, 8);
      present_idle      = rng.chance(50);
      for (int p = 0; p < ALLOC_PORTS; p++)
        alloc_want[p] = (traffic.to_set.size() < 200 && rng.chance(60)) ? -1 : 0;
      if (rng.chance(30))
        traffic.burst_bank = rng.below(16);
      if (rng.chance(30))
        cmp_hold[rng.below(DEQ_PORTS)] = 1'b1;
      if (rng.chance(30))
        cmp_extra[rng.below(DEQ_PORTS)] += 1;
      wait_cycles(40);
      traffic.burst_bank = -1;
      if (rng.chance(50))
        read_in_traffic(DEQ_ACCEPTED, 0, "DEQ_ACCEPTED");
      wait_cycles(rng.range(60, 200));
      for (int p = 0; p < DEQ_PORTS; p++)
        cmp_hold[p] = 1'b0;
    end

    traffic_set_ports = 4'hf;
    traffic_deq_ports = 8'hff;
    set_rate          = 4;
    deq_rate          = 8;
    drain("random");
    check_registers();
    account_ids();
  endtask


  // ===========================================================================
  // Main
  // ===========================================================================

  function automatic int limit_of(string name);
    case (name)
      "workload":      return 20000;
      "credits":       return 20000;
      "same_cycle":    return 10000;
      "back_to_back":  return 12000;
      "slow_fast":     return 16000;
      "long_latency":  return 14000;
      "core_reset":    return 16000;
      "resets":        return 12000;
      "registers":     return 26000;
      "one_port":      return 16000;
      "errors":        return 18000;
      "random":        return 16000;
      "dispatch_wait": return 12000;
      "turn_disable":  return 20000;
      default: begin
        fail($sformatf("unknown test %s", name));
        $finish;
      end
    endcase
    return 0;
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload":      test_workload();
      "credits":       test_credits();
      "same_cycle":    test_same_cycle();
      "back_to_back":  test_back_to_back();
      "slow_fast":     test_slow_fast();
      "long_latency":  test_long_latency();
      "core_reset":    test_core_reset();
      "resets":        test_resets();
      "registers":     test_registers();
      "one_port":      test_one_port();
      "errors":        test_errors();
      "random":        test_random();
      "dispatch_wait": test_dispatch_wait();
      "turn_disable":  test_turn_disable();
      default:         ;
    endcase
  endtask

  // Sign-off takes twelve runs at most, so one run may hold a second test,
  // which starts from a core reset with the testbench's settings as at power-on
  task automatic restart();
    #(period_ns * 0.3);
    rst_n = 1'b0;
    wait_cycles(8);
    #(period_ns * 0.55);
    rst_n = 1'b1;
    wait_open();
    @(posedge clk);
    traffic = new(rng);
    set_latency(8, 8);
    for (int p = 0; p < DEQ_PORTS; p++) begin
      cmp_hold[p]  = 1'b0;
      cmp_extra[p] = 0;
    end
    alloc_period      = 0;
    alloc_route       = TO_TRAFFIC;
    backlog_limit     = 1 << 30;
    traffic_set_ports = 4'hf;
    traffic_deq_ports = 8'hff;
    set_rate          = 4;
    deq_rate          = 8;
    present_idle      = 1'b1;
    stall_kind        = ANY;
    fence_kind        = ANY;
  endtask

  initial begin : main
    string then_name;
    then_name = "";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("then=%s", then_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    rng     = new(seed);
    model   = new();
    board   = new(model);
    traffic  = new(rng);
    requests = new();
    if (then_name == "")
      $display("test %s, seed %0d, core clock %0.3f ns", test_name, seed, period_ns);
    else
      $display("test %s then %s, seed %0d, core clock %0.3f ns", test_name, then_name, seed, period_ns);

    cycle_limit = limit_of(test_name);
    if (then_name != "")
      cycle_limit += limit_of(then_name);
    void'($value$plusargs("cycles=%d", cycle_limit));
    power_on_reset();

    run_test(test_name);
    if (then_name != "") begin
      restart();
      run_test(then_name);
    end

    $display("FIGURE cycles %0d", cycle);
    if (answer_count > 0) begin
      $display("FIGURE alloc_latency_min_cycles %0d", answer_shortest);
      $display("FIGURE alloc_latency_max_cycles %0d", answer_longest);
    end
    $display("%0d allocation answers timed while every stack held an ID", answer_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
