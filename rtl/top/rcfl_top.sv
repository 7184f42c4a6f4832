// =============================================================================
// rcfl_top.sv: reference-count and free-list engine top level
// =============================================================================

module rcfl_top
  import rcfl_pkg::*;
(
  // Core clock and reset
  input  logic                            clk,
  input  logic                            rst_n,

  // Dequeue and completion (north)
  input  logic [DEQ_PORTS-1:0]            deq_valid,
  output logic [DEQ_PORTS-1:0]            deq_ready,
  input  logic [DEQ_PORTS*ID_W-1:0]       deq_id,
  input  logic [DEQ_PORTS*POOL_W-1:0]     deq_pool,
  input  logic [DEQ_PORTS-1:0]            cmp_valid,

  // Set (south)
  input  logic [SET_PORTS-1:0]            set_valid,
  output logic [SET_PORTS-1:0]            set_ready,
  input  logic [SET_PORTS*ID_W-1:0]       set_id,
  input  logic [SET_PORTS*COUNT_W-1:0]    set_count,

  // Allocation (south)
  input  logic [ALLOC_PORTS-1:0]          alloc_valid,
  output logic [ALLOC_PORTS-1:0]          alloc_ready,
  input  logic [ALLOC_PORTS*POOL_W-1:0]   alloc_pool,
  output logic [ALLOC_PORTS-1:0]          alloc_rsp_valid,
  output logic [ALLOC_PORTS*ID_W-1:0]     alloc_rsp_id,
  output logic [ALLOC_PORTS-1:0]          alloc_rsp_deny,

  // Register port (west)
  input  logic                            reg_clk,
  input  logic                            reg_rst_n,
  input  logic                            reg_req,
  output logic                            reg_ack,
  input  logic                            reg_wr,
  input  logic [9:0]                      reg_addr,
  input  logic [31:0]                     reg_wdata,
  output logic [31:0]                     reg_rdata,

  // Scan (west)
  input  logic                            scan_en,
  input  logic                            scan_mode,
  input  logic [CORE_CHAINS:0]            scan_in,
  output logic [CORE_CHAINS:0]            scan_out
);

  // Resets and opening
  logic [PARTITIONS-1:0]                  cbank_rst;
  logic                                   flist_rst;
  logic                                   rst_north;
  logic                                   rst_middle;
  logic                                   rst_south;
  logic                                   rst_west;
  logic                                   open_north;
  logic                                   open_south;
  logic                                   open_west;
  logic                                   enable_north;
  logic                                   enable_south;
  logic                                   init_done;

  // Dequeue path
  logic [DEQ_PORTS-1:0]                   head_valid;
  logic [DEQ_PORTS-1:0][ID_W-1:0]         head_id;
  logic [DEQ_PORTS-1:0]                   advance;
  logic [DEQ_PORTS-1:0]                   room;
  logic [DEQ_PORTS-1:0]                   issue;
  logic [DEQ_PORTS-1:0]                   cmp_taken;
  logic [DEQ_PORTS-1:0]                   cmp_dropped;
  logic [DEQ_PORTS-1:0]                   merged_valid;
  logic [DEQ_PORTS-1:0][ID_W-1:0]         merged_id;
  logic [DEQ_PORTS-1:0][AMOUNT_W-1:0]     merged_amount;
  logic [2:0]                             merged_count;

  // Set path
  logic [SET_PORTS-1:0]                   set_fwd_valid;
  logic [SET_PORTS-1:0][ID_W-1:0]         set_fwd_id;
  logic [SET_PORTS-1:0][COUNT_W-1:0]      set_fwd_count;
  logic [SET_PORTS-1:0]                   set_mid_valid;
  logic [SET_PORTS-1:0][ID_W-1:0]         set_mid_id;
  logic [SET_PORTS-1:0][COUNT_W-1:0]      set_mid_count;
  logic [SET_PORTS-1:0]                   set_credit_north;
  logic [SET_PORTS-1:0]                   set_credit_south;
  logic [SET_PORTS-1:0]                   set_good;
  logic [SET_PORTS-1:0]                   set_bad;

  // Fence pulses
  logic [DEQ_PORTS-1:0]                   fence_issue;
  logic [DEQ_PORTS-1:0]                   fence_cmp;

  // Request bus and credits
  logic [PARTITIONS-1:0][LANES-1:0]       req_valid;
  logic [LANES-1:0][COUNT_W-1:0]          req_value;
  logic [LANES-1:0][LID_W-1:0]            req_lid;
  logic [BANKS-1:0]                       bank_credit;
  logic                                   dispatch_stall;

  // Partition outputs
  logic [PARTITIONS-1:0][1:0]             free_valid;
  logic [PARTITIONS-1:0][2*LID_W-1:0]     free_lid;
  logic [PARTITIONS-1:0][2*POOL_W-1:0]    free_pool;
  logic [PARTITIONS-1:0][1:0]             free_credit;
  logic [BANKS-1:0][AMOUNT_W-1:0]         bank_underflow;
  logic [BANKS-1:0]                       bank_set_busy;
  logic [BANKS-1:0]                       bank_parity;
  logic [PARTITIONS-1:0]                  cbank_init_done;
  logic [ALLOC_PORTS-1:0]                 alloc_request;
  logic [ALLOC_PORTS-1:0]                 alloc_response;
  logic [ALLOC_PORTS-1:0][ID_W-1:0]       alloc_response_id;
  logic [2*PARTITIONS-1:0]                released;
  logic [2*PARTITIONS*POOL_W-1:0]         released_pool_unused;
  logic [PARTITIONS-1:0]                  fence_full;
  logic [PARTITIONS-1:0]                  stack_parity;
  logic                                   flist_init_done;

  // Register block
  logic                                   reg_request;
  logic                                   reg_write;
  logic [9:0]                             reg_address;
  logic [31:0]                            reg_write_data;
  logic                                   reg_done;
  logic [31:0]                            reg_read_data;
  logic [3:0]                             inc_deq_accepted;
  logic [2:0]                             inc_deq_merged;
  logic [2:0]                             inc_sets;
  logic [2:0]                             inc_allocs;
  logic [3:0]                             inc_frees;
  logic                                   inc_dispatch_stall;
  logic                                   inc_fence_full;
  logic [7:0]                             inc_underflow;
  logic [4:0]                             inc_set_busy;
  logic [2:0]                             inc_bad_count;
  logic [4:0]                             inc_bank_parity;
  logic [2:0]                             inc_stack_parity;
  logic [3:0]                             inc_completion;
  logic [3:0]                             parity_bank;
  logic [1:0]                             parity_lane;
  logic                                   bank_par_invert;
  logic                                   stack_par_invert;
  logic                                   turn_disable;

  // Inputs unused in this revision
  logic                                   pool_unused;
  logic                                   scan_unused;

  assign pool_unused    = ^{deq_pool, alloc_pool};
  assign alloc_rsp_deny = '0;

  // Scan: core chain i enters the free-list partition's chain i, runs through
  // chain i of each count bank in turn, and leaves on scan_out[i]. Layout
  // adds the top's own flops to these chains and to the register-clock
  // chain, whose output is tied low here.
  logic [PARTITIONS+1:0][CORE_CHAINS-1:0] scan_link;

  assign scan_link[0]  = scan_in[CORE_CHAINS-1:0];
  assign scan_out      = {1'b0, scan_link[PARTITIONS+1]};
  assign scan_unused   = scan_in[CORE_CHAINS];

  // ===========================================================================
  // Resets
  // ===========================================================================

  rcfl_reset_ctrl u_reset_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .cbank_init_done (cbank_init_done),
    .flist_init_done (flist_init_done),
    .cbank_rst       (cbank_rst),
    .flist_rst       (flist_rst),
    .rst_north       (rst_north),
    .rst_middle      (rst_middle),
    .rst_south       (rst_south),
    .rst_west        (rst_west),
    .open_north      (open_north),
    .open_south      (open_south),
    .open_west       (open_west),
    .enable_north    (enable_north),
    .enable_south    (enable_south),
    .init_done       (init_done)
  );

  // ===========================================================================
  // North strip: dequeue ports, merge, dispatch
  // ===========================================================================

  for (genvar p = 0; p < DEQ_PORTS; p++) begin : g_deq_port
    rcfl_deq_port u_port (
      .clk         (clk),
      .rst         (rst_north),
      .enable      (enable_north),
      .open        (open_north),
      .deq_valid   (deq_valid[p]),
      .deq_ready   (deq_ready[p]),
      .deq_id      (deq_id[ID_W*p +: ID_W]),
      .cmp_valid   (cmp_valid[p]),
      .pop         (advance[p]),
      .head_valid  (head_valid[p]),
      .head_id     (head_id[p]),
      .issue       (issue[p]),
      .cmp_taken   (cmp_taken[p]),
      .cmp_dropped (cmp_dropped[p])
    );
  end

  rcfl_merge u_merge (
    .clk         (clk),
    .rst         (rst_north),
    .head_valid  (head_valid),
    .head_id     (head_id),
    .room        (room),
    .advance     (advance),
    .lane_valid  (merged_valid),
    .lane_id     (merged_id),
    .lane_amount (merged_amount),
    .merged      (merged_count)
  );

  rcfl_dispatch u_dispatch (
    .clk             (clk),
    .rst             (rst_north),
    .scan_en         (scan_en),
    .load_credits    (~open_north),
    .turn_disable    (turn_disable),
    .set_push        (set_mid_valid),
    .set_push_id     (set_mid_id),
    .set_push_count  (set_mid_count),
    .set_credit      (set_credit_north),
    .deq_push        (merged_valid),
    .deq_push_id     (merged_id),
    .deq_push_amount (merged_amount),
    .deq_room        (room),
    .bank_credit     (bank_credit),
    .req_valid       (req_valid),
    .req_value       (req_value),
    .req_lid         (req_lid),
    .stall           (dispatch_stall)
  );

  // ===========================================================================
  // Middle channel
  // ===========================================================================

  rcfl_middle u_middle (
    .clk            (clk),
    .rst            (rst_middle),
    .set_valid_in   (set_fwd_valid),
    .set_id_in      (set_fwd_id),
    .set_count_in   (set_fwd_count),
    .set_valid_out  (set_mid_valid),
    .set_id_out     (set_mid_id),
    .set_count_out  (set_mid_count),
    .set_credit_in  (set_credit_north),
    .set_credit_out (set_credit_south),
    .issue_in       (issue),
    .cmp_in         (cmp_taken),
    .issue_out      (fence_issue),
    .cmp_out        (fence_cmp)
  );

  // ===========================================================================
  // South strip: set and allocation ports
  // ===========================================================================

  for (genvar s = 0; s < SET_PORTS; s++) begin : g_set_port
    rcfl_set_port u_port (
      .clk           (clk),
      .rst           (rst_south),
      .enable        (enable_south),
      .load_credits  (~open_south),
      .set_valid     (set_valid[s]),
      .set_ready     (set_ready[s]),
      .set_id        (set_id[ID_W*s +: ID_W]),
      .set_count     (set_count[COUNT_W*s +: COUNT_W]),
      .fwd_valid     (set_fwd_valid[s]),
      .fwd_id        (set_fwd_id[s]),
      .fwd_count     (set_fwd_count[s]),
      .credit_return (set_credit_south[s]),
      .good_set      (set_good[s]),
      .bad_set       (set_bad[s])
    );
  end

  for (genvar a = 0; a < ALLOC_PORTS; a++) begin : g_alloc_port
    rcfl_alloc_port u_port (
      .clk             (clk),
      .rst             (rst_south),
      .enable          (enable_south),
      .load_credits    (~open_south),
      .alloc_valid     (alloc_valid[a]),
      .alloc_ready     (alloc_ready[a]),
      .alloc_rsp_valid (alloc_rsp_valid[a]),
      .alloc_rsp_id    (alloc_rsp_id[ID_W*a +: ID_W]),
      .request         (alloc_request[a]),
      .response_valid  (alloc_response[a]),
      .response_id     (alloc_response_id[a])
    );
  end

  // ===========================================================================
  // Partitions
  // ===========================================================================

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_cbank
    rcfl_cbank u_cbank (
      .clk           (clk),
      .rst           (cbank_rst[p]),
      .req_valid     (req_valid[p]),
      .req_set       (LANES'((1 << SET_PORTS) - 1)),
      .req_value     (req_value),
      .req_pool      ('0),
      .req_lid       (req_lid),
      .credit        (bank_credit[4*p +: 4]),
      .free_valid    (free_valid[p]),
      .free_lid      (free_lid[p]),
      .free_pool     (free_pool[p]),
      .free_credit   (free_credit[p]),
      .err_underflow (bank_underflow[4*p +: 4]),
      .err_set_busy  (bank_set_busy[4*p +: 4]),
      .err_parity    (bank_parity[4*p +: 4]),
      .par_invert    (bank_par_invert),
      .init_done     (cbank_init_done[p]),
      .scan_en       (scan_en),
      .scan_in       (scan_link[p+1]),
      .scan_out      (scan_link[p+2])
    );
  end

  rcfl_flist u_flist (
    .clk             (clk),
    .rst             (flist_rst),
    .free_valid      (free_valid),
    .free_lid        (free_lid),
    .free_pool       (free_pool),
    .free_credit     (free_credit),
    .issue           (fence_issue),
    .cmp             (fence_cmp),
    .alloc_req       (alloc_request),
    .alloc_rsp_valid (alloc_response),
    .alloc_rsp_id    (alloc_response_id),
    .rel_valid       (released),
    .rel_pool        (released_pool_unused),
    .fence_full      (fence_full),
    .err_parity      (stack_parity),
    .par_invert      (stack_par_invert),
    .init_done       (flist_init_done),
    .scan_en         (scan_en),
    .scan_in         (scan_link[0]),
    .scan_out        (scan_link[1])
  );

  // ===========================================================================
  // West strip: events and register block
  // ===========================================================================

  rcfl_event_sum u_event_sum (
    .clk                (clk),
    .rst                (rst_west),
    .scan_en            (scan_en),
    .deq_issue          (issue),
    .deq_merged         (merged_count),
    .cmp_dropped        (cmp_dropped),
    .set_good           (set_good),
    .set_bad            (set_bad),
    .alloc_response     (alloc_rsp_valid),
    .dispatch_stall     (dispatch_stall),
    .bank_underflow     (bank_underflow),
    .bank_set_busy      (bank_set_busy),
    .bank_parity        (bank_parity),
    .released           (released),
    .fence_full         (fence_full),
    .stack_parity       (stack_parity),
    .inc_deq_accepted   (inc_deq_accepted),
    .inc_deq_merged     (inc_deq_merged),
    .inc_sets           (inc_sets),
    .inc_allocs         (inc_allocs),
    .inc_frees          (inc_frees),
    .inc_dispatch_stall (inc_dispatch_stall),
    .inc_fence_full     (inc_fence_full),
    .inc_underflow      (inc_underflow),
    .inc_set_busy       (inc_set_busy),
    .inc_bad_count      (inc_bad_count),
    .inc_bank_parity    (inc_bank_parity),
    .inc_stack_parity   (inc_stack_parity),
    .inc_completion     (inc_completion),
    .parity_bank        (parity_bank),
    .parity_lane        (parity_lane)
  );

  rcfl_reg_frontend u_reg_frontend (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .scan_mode  (scan_mode),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_wr     (reg_wr),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .request    (reg_request),
    .write      (reg_write),
    .address    (reg_address),
    .write_data (reg_write_data),
    .done       (reg_done),
    .read_data  (reg_read_data)
  );

  rcfl_reg_core u_reg_core (
    .clk                (clk),
    .rst                (rst_west),
    .scan_en            (scan_en),
    .open               (open_west),
    .request            (reg_request),
    .write              (reg_write),
    .address            (reg_address),
    .write_data         (reg_write_data),
    .done               (reg_done),
    .read_data          (reg_read_data),
    .inc_deq_accepted   (inc_deq_accepted),
    .inc_deq_merged     (inc_deq_merged),
    .inc_sets           (inc_sets),
    .inc_allocs         (inc_allocs),
    .inc_frees          (inc_frees),
    .inc_dispatch_stall (inc_dispatch_stall),
    .inc_fence_full     (inc_fence_full),
    .inc_underflow      (inc_underflow),
    .inc_set_busy       (inc_set_busy),
    .inc_bad_count      (inc_bad_count),
    .inc_bank_parity    (inc_bank_parity),
    .inc_stack_parity   (inc_stack_parity),
    .inc_completion     (inc_completion),
    .parity_bank        (parity_bank),
    .parity_lane        (parity_lane),
    .init_done          (init_done),
    .bank_par_invert    (bank_par_invert),
    .stack_par_invert   (stack_par_invert),
    .turn_disable       (turn_disable)
  );

endmodule
