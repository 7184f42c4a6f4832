// =============================================================================
// rcfl_flist.sv: free-list partition with fence and stacks
// =============================================================================

module rcfl_flist
  import rcfl_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,

  // Free channels from the count banks
  input  logic [2*PARTITIONS-1:0]        free_valid,
  input  logic [2*PARTITIONS*LID_W-1:0]  free_lid,
  input  logic [2*PARTITIONS*POOL_W-1:0] free_pool,
  output logic [2*PARTITIONS-1:0]        free_credit,

  // Reads issued and completed
  input  logic [DEQ_PORTS-1:0]           issue,
  input  logic [DEQ_PORTS-1:0]           cmp,

  // Allocation
  input  logic [ALLOC_PORTS-1:0]         alloc_req,
  output logic [ALLOC_PORTS-1:0]         alloc_rsp_valid,
  output logic [ALLOC_PORTS*ID_W-1:0]    alloc_rsp_id,

  // Status
  output logic [2*PARTITIONS-1:0]        rel_valid,
  output logic [2*PARTITIONS*POOL_W-1:0] rel_pool,
  output logic [PARTITIONS-1:0]          fence_full,
  output logic [PARTITIONS-1:0]          err_parity,
  input  logic                           par_invert,
  output logic                           init_done,

  // Scan
  input  logic                           scan_en,
  input  logic [CORE_CHAINS-1:0]         scan_in,
  output logic [CORE_CHAINS-1:0]         scan_out
);

  localparam int EPOCHS   = 8;
  localparam int INTERVAL = 4;

  // ===========================================================================
  // Input registers
  // ===========================================================================

  logic                          rst_q;
  logic [2*PARTITIONS-1:0]       free_valid_q;
  logic [2*PARTITIONS*LID_W-1:0] free_lid_q;
  logic [DEQ_PORTS-1:0]          issue_q;
  logic [DEQ_PORTS-1:0]          cmp_q;
  logic [ALLOC_PORTS-1:0]        alloc_req_q;
  logic                          par_invert_q;

  always_ff @(posedge clk) begin
    rst_q        <= rst;
    free_valid_q <= free_valid;
    free_lid_q   <= free_lid;
    issue_q      <= issue;
    cmp_q        <= cmp;
    alloc_req_q  <= alloc_req;
    par_invert_q <= par_invert;
  end

  // Pool pins serve the final revision, scan pins the stitched netlist
  logic unused_pins;

  assign unused_pins = ^{free_pool, scan_in};
  assign rel_pool    = '0;
  assign scan_out    = '0;

  // ===========================================================================
  // Epochs
  // ===========================================================================

  logic              close;
  logic [EPOCHS-1:0] close_clk;
  logic              retire;
  logic [EPOCHS-1:0] tail_after;
  logic              close_at_tail;

  rcfl_flist_epoch #(
    .EPOCHS   (EPOCHS),
    .INTERVAL (INTERVAL)
  ) u_epoch (
    .clk       (clk),
    .rst       (rst_q),
    .scan_en   (scan_en),
    .issue     (issue_q),
    .cmp       (cmp_q),
    .close     (close),
    .close_clk (close_clk),
    .retire        (retire),
    .tail_after    (tail_after),
    .close_at_tail (close_at_tail)
  );

  // ===========================================================================
  // Lanes
  // ===========================================================================

  logic [PARTITIONS-1:0]       stack_ready;
  logic [PARTITIONS*LID_W-1:0] stack_lid;
  logic [PARTITIONS-1:0]       stack_empty;
  logic [PARTITIONS-1:0]       stack_done;
  logic [PARTITIONS-1:0]       pop;

  for (genvar s = 0; s < PARTITIONS; s++) begin : g_lane
    logic [1:0]         out_valid;
    logic [2*LID_W-1:0] out_lid;
    logic               accept_one;
    logic               accept_two;

    rcfl_flist_fence #(
      .EPOCHS (EPOCHS)
    ) u_fence (
      .clk         (clk),
      .rst         (rst_q),
      .scan_en     (scan_en),
      .in_valid    (free_valid_q[2*s +: 2]),
      .in_lid      (free_lid_q[2*s*LID_W +: 2*LID_W]),
      .close       (close),
      .close_clk   (close_clk),
      .retire        (retire),
      .tail_after    (tail_after),
      .close_at_tail (close_at_tail),
      .accept_one  (accept_one),
      .accept_two  (accept_two),
      .out_valid   (out_valid),
      .out_lid     (out_lid),
      .free_credit (free_credit[2*s +: 2]),
      .fence_full  (fence_full[s])
    );

    rcfl_flist_stack #(
      .LANE (2'(s))
    ) u_stack (
      .clk        (clk),
      .rst        (rst_q),
      .scan_en    (scan_en),
      .par_invert (par_invert_q),
      .push_valid (out_valid),
      .push_lid   (out_lid),
      .accept_one (accept_one),
      .accept_two (accept_two),
      .pop        (pop[s]),
      .ready      (stack_ready[s]),
      .pop_lid    (stack_lid[s*LID_W +: LID_W]),
      .pop_empty  (stack_empty[s]),
      .rel_valid  (rel_valid[2*s +: 2]),
      .err_parity (err_parity[s]),
      .init_done  (stack_done[s])
    );
  end

  // ===========================================================================
  // Allocation
  // ===========================================================================

  rcfl_flist_alloc u_alloc (
    .clk         (clk),
    .rst         (rst_q),
    .alloc_req   (alloc_req_q),
    .stack_ready (stack_ready),
    .stack_lid   (stack_lid),
    .stack_empty (stack_empty),
    .pop         (pop),
    .rsp_valid   (alloc_rsp_valid),
    .rsp_id      (alloc_rsp_id)
  );

  always_ff @(posedge clk) begin
    if (rst_q) begin
      init_done <= 1'b0;
    end else begin
      init_done <= &stack_done;
    end
  end

endmodule
