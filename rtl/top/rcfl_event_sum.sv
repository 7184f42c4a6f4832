// =============================================================================
// rcfl_event_sum.sv: event pulses summed into counter increments
// =============================================================================

module rcfl_event_sum
  import rcfl_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  // Top events, from registers
  input  logic [DEQ_PORTS-1:0]                deq_issue,
  input  logic [2:0]                          deq_merged,
  input  logic [DEQ_PORTS-1:0]                cmp_dropped,
  input  logic [SET_PORTS-1:0]                set_good,
  input  logic [SET_PORTS-1:0]                set_bad,
  input  logic [ALLOC_PORTS-1:0]              alloc_response,
  input  logic                                dispatch_stall,

  // Partition events
  input  logic [BANKS-1:0][AMOUNT_W-1:0]      bank_underflow,
  input  logic [BANKS-1:0]                    bank_set_busy,
  input  logic [BANKS-1:0]                    bank_parity,
  input  logic [2*PARTITIONS-1:0]             released,
  input  logic [PARTITIONS-1:0]               fence_full,
  input  logic [PARTITIONS-1:0]               stack_parity,

  // Increments
  output logic [3:0]                          inc_deq_accepted,
  output logic [2:0]                          inc_deq_merged,
  output logic [2:0]                          inc_sets,
  output logic [2:0]                          inc_allocs,
  output logic [3:0]                          inc_frees,
  output logic                                inc_dispatch_stall,
  output logic                                inc_fence_full,
  output logic [7:0]                          inc_underflow,
  output logic [4:0]                          inc_set_busy,
  output logic [2:0]                          inc_bad_count,
  output logic [4:0]                          inc_bank_parity,
  output logic [2:0]                          inc_stack_parity,
  output logic [3:0]                          inc_completion,
  output logic [3:0]                          parity_bank,
  output logic [1:0]                          parity_lane
);

  logic [BANKS-1:0][AMOUNT_W-1:0] underflow_q;
  logic [BANKS-1:0]               set_busy_q;
  logic [BANKS-1:0]               bank_parity_q;
  logic [2*PARTITIONS-1:0]        released_q;
  logic [PARTITIONS-1:0]          fence_full_q;
  logic [PARTITIONS-1:0]          stack_parity_q;
  logic                           error_load;
  logic                           error_clk;

  // ---------------------------------------------------------------------------
  // Partition outputs, registered beside the partitions
  // ---------------------------------------------------------------------------

  // Each count bank's error registers are clocked only while an error enters
  // or leaves them, and in the reset. At zero they would only load zero.
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_bank_error
    logic [3:0][AMOUNT_W-1:0] underflow_here;
    logic [3:0]               set_busy_here;
    logic [3:0]               parity_here;
    logic                     bank_error_load;
    logic                     bank_error_clk;

    assign bank_error_load = rst
                           | (|bank_underflow[4*p +: 4]) | (|bank_set_busy[4*p +: 4]) | (|bank_parity[4*p +: 4])
                           | (|underflow_here) | (|set_busy_here) | (|parity_here);

    rcfl_clock_gate u_gate (
      .clk     (clk),
      .enable  (bank_error_load),
      .scan_en (scan_en),
      .gclk    (bank_error_clk)
    );

    always_ff @(posedge bank_error_clk) begin
      if (rst) begin
        underflow_here <= '0;
        set_busy_here  <= '0;
        parity_here    <= '0;
      end else begin
        underflow_here <= bank_underflow[4*p +: 4];
        set_busy_here  <= bank_set_busy[4*p +: 4];
        parity_here    <= bank_parity[4*p +: 4];
      end
    end

    assign underflow_q[4*p +: 4]   = underflow_here;
    assign set_busy_q[4*p +: 4]    = set_busy_here;
    assign bank_parity_q[4*p +: 4] = parity_here;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      released_q     <= '0;
      fence_full_q   <= '0;
      stack_parity_q <= '0;
    end else begin
      released_q     <= released;
      fence_full_q   <= fence_full;
      stack_parity_q <= stack_parity;
    end
  end

  // ---------------------------------------------------------------------------
  // Sums
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      inc_deq_accepted   <= '0;
      inc_deq_merged     <= '0;
      inc_sets           <= '0;
      inc_allocs         <= '0;
      inc_frees          <= '0;
      inc_dispatch_stall <= 1'b0;
      inc_fence_full     <= 1'b0;
    end else begin
      inc_deq_accepted   <= 4'($countones(deq_issue));
      inc_deq_merged     <= deq_merged;
      inc_sets           <= 3'($countones(set_good));
      inc_allocs         <= 3'($countones(alloc_response));
      inc_frees          <= 4'($countones(released_q));
      inc_dispatch_stall <= dispatch_stall;
      inc_fence_full     <= |fence_full_q;
    end
  end

  // Error sums and locations, clocked only while an error is on their inputs
  // or outputs, and in the reset. With none, each would load zero again.
  assign error_load = rst
                    | (|underflow_q) | (|set_busy_q) | (|bank_parity_q) | (|stack_parity_q) | (|set_bad) | (|cmp_dropped)
                    | (|inc_underflow) | (|inc_set_busy) | (|inc_bad_count) | (|inc_bank_parity) | (|inc_stack_parity)
                    | (|inc_completion) | (|parity_bank) | (|parity_lane);

  rcfl_clock_gate u_error_gate (
    .clk     (clk),
    .enable  (error_load),
    .scan_en (scan_en),
    .gclk    (error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (rst) begin
      inc_underflow    <= '0;
      inc_set_busy     <= '0;
      inc_bad_count    <= '0;
      inc_bank_parity  <= '0;
      inc_stack_parity <= '0;
      inc_completion   <= '0;
    end else begin
      inc_underflow    <= underflow_sum(underflow_q);
      inc_set_busy     <= 5'($countones(set_busy_q));
      inc_bad_count    <= 3'($countones(set_bad));
      inc_bank_parity  <= 5'($countones(bank_parity_q));
      inc_stack_parity <= 3'($countones(stack_parity_q));
      inc_completion   <= 4'($countones(cmp_dropped));
    end
  end

  // Lowest bank and lane with a parity error this cycle
  always_ff @(posedge error_clk) begin
    parity_bank <= lowest_bank(bank_parity_q);
    parity_lane <= lowest_lane(stack_parity_q);
  end

  function automatic logic [7:0] underflow_sum(input logic [BANKS-1:0][AMOUNT_W-1:0] excess);
    logic [7:0] total;
    total = '0;
    for (int b = 0; b < BANKS; b++) begin
      total = total + 8'(excess[b]);
    end
    return total;
  endfunction

  function automatic logic [3:0] lowest_bank(input logic [BANKS-1:0] hit);
    logic [3:0] index;
    index = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (hit[b]) begin
        index = 4'(b);
      end
    end
    return index;
  endfunction

  function automatic logic [1:0] lowest_lane(input logic [PARTITIONS-1:0] hit);
    logic [1:0] index;
    index = '0;
    for (int s = PARTITIONS - 1; s >= 0; s--) begin
      if (hit[s]) begin
        index = 2'(s);
      end
    end
    return index;
  endfunction

endmodule
