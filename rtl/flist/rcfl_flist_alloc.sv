// =============================================================================
// rcfl_flist_alloc.sv: allocation ports over the four stacks
// =============================================================================

module rcfl_flist_alloc
  import rcfl_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic [ALLOC_PORTS-1:0]        alloc_req,

  // Stacks, popped a cycle after the grant and answering in that cycle
  input  logic [PARTITIONS-1:0]         stack_ready,
  input  logic [PARTITIONS*LID_W-1:0]   stack_lid,
  input  logic [PARTITIONS-1:0]         stack_empty,
  output logic [PARTITIONS-1:0]         pop,

  // Pins
  output logic [ALLOC_PORTS-1:0]        rsp_valid,
  output logic [ALLOC_PORTS*ID_W-1:0]   rsp_id
);

  localparam int PENDING_W = $clog2(ALLOC_CREDITS + 1);
  localparam int LFSR_W    = 16;

  // x^16 + x^14 + x^13 + x^11 + 1, maximal length
  localparam logic [LFSR_W-1:0] LFSR_TAPS = 16'hb400;

  // ===========================================================================
  // Stack offset
  // ===========================================================================

  // A pseudo-random offset, so that a periodic requester still meets every stack
  logic [LFSR_W-1:0] lfsr_q;
  logic [1:0]        offset;
  logic [1:0]        offset_q;

  assign offset = lfsr_q[1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      lfsr_q <= LFSR_W'(1);
    end else begin
      lfsr_q <= (lfsr_q >> 1) ^ (lfsr_q[0] ? LFSR_TAPS : '0);
    end
  end

  // ===========================================================================
  // Pending requests and pops
  // ===========================================================================

  logic [PENDING_W-1:0]   pending_q [ALLOC_PORTS];
  logic [ALLOC_PORTS-1:0] waiting;
  logic [ALLOC_PORTS-1:0] taken;
  logic [ALLOC_PORTS-1:0] retry;
  logic [PARTITIONS-1:0]  grant;

  // Port p meets stack (p + offset) mod 4, so no two ports meet one stack
  always_comb begin
    for (int p = 0; p < ALLOC_PORTS; p++) begin
      waiting[p] = (pending_q[p] != '0) | alloc_req[p];
    end
    for (int s = 0; s < PARTITIONS; s++) begin
      grant[s] = stack_ready[s] & waiting[2'(s) - offset];
    end
    for (int p = 0; p < ALLOC_PORTS; p++) begin
      taken[p] = grant[2'(p) + offset];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < ALLOC_PORTS; p++) begin
        pending_q[p] <= '0;
      end
      pop      <= '0;
      offset_q <= '0;
    end else begin
      for (int p = 0; p < ALLOC_PORTS; p++) begin
        pending_q[p] <= pending_q[p] + PENDING_W'(alloc_req[p]) + PENDING_W'(retry[p]) - PENDING_W'(taken[p]);
      end
      pop      <= grant;
      offset_q <= offset;
    end
  end

  // ===========================================================================
  // Responses
  // ===========================================================================

  logic [ALLOC_PORTS-1:0]      found;
  logic [ALLOC_PORTS*ID_W-1:0] found_id;

  // A popped entry marked empty gives no response, and its request waits again
  always_comb begin
    for (int p = 0; p < ALLOC_PORTS; p++) begin
      logic [1:0]       stack;
      logic [LID_W-1:0] lid;

      stack                    = 2'(p) + offset_q;
      lid                      = stack_lid[stack*LID_W +: LID_W];
      found[p]                 = pop[stack] & ~stack_empty[stack];
      retry[p]                 = pop[stack] & stack_empty[stack];
      found_id[p*ID_W +: ID_W] = {lid[LID_W-1:2], stack, lid[1:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= '0;
    end else begin
      rsp_valid <= found;
    end
  end

  always_ff @(posedge clk) begin
    rsp_id <= found_id;
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  for (genvar p = 0; p < ALLOC_PORTS; p++) begin : g_check
    pending_within_credits: assert property (@(posedge clk) disable iff (rst) pending_q[p] <= PENDING_W'(ALLOC_CREDITS));
  end

endmodule
