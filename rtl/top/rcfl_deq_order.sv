// =============================================================================
// rcfl_deq_order.sv: older sets ahead of each dequeue lane entry
// =============================================================================

module rcfl_deq_order
  import rcfl_pkg::*;
#(
  parameter int DEPTH   = 3,
  parameter int AHEAD_W = $clog2(SET_FIFO_DEPTH + 1)
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  // Lane queue, pushed and popped with it
  input  logic                              push,
  input  logic                              pop,

  // Set FIFOs: sets held after this cycle, this cycle's pops, and the ports
  // that hold more than one set after this cycle
  input  logic [SET_PORTS-1:0][AHEAD_W-1:0] set_count_next,
  input  logic [SET_PORTS-1:0]              set_pop,
  input  logic [SET_PORTS-1:0]              set_many,

  output logic                              clear,

  // Ports with a set ahead of the head entry in this cycle, and after it
  output logic [SET_PORTS-1:0]              head_ahead,
  output logic [SET_PORTS-1:0]              head_ahead_next
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [DEPTH-1:0][SET_PORTS-1:0][AHEAD_W-1:0] ahead;
  logic [DEPTH-1:0][SET_PORTS-1:0][AHEAD_W-1:0] ahead_next;
  logic [DEPTH-1:0][SET_PORTS-1:0]              several;
  logic [DEPTH-1:0]                             slot_clear;
  logic                                         head_clear;
  logic                                         after_clear;
  logic                                         clear_kept;
  logic                                         clear_after;
  logic                                         popped;
  logic [PTR_W-1:0]                             read_ptr;
  logic [PTR_W-1:0]                             write_ptr;
  logic [PTR_W-1:0]                             read_ptr_next;

  // An entry starts with every set in the FIFOs after its own cycle ahead of
  // it, because sets of the same cycle must go first. A set pop takes one off
  // each entry that still has one ahead, since the FIFO pops its oldest set.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int s = 0; s < SET_PORTS; s++) begin
        if (push && write_ptr == PTR_W'(i)) begin
          ahead_next[i][s] = set_count_next[s];
        end else if (set_pop[s] && ahead[i][s] != '0) begin
          ahead_next[i][s] = ahead[i][s] - 1'b1;
        end else begin
          ahead_next[i][s] = ahead[i][s];
        end
      end
    end
  end

  // An entry may go with one set left ahead in a port, which is then that
  // FIFO's head set
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int s = 0; s < SET_PORTS; s++) begin
        several[i][s] = ahead_next[i][s] > AHEAD_W'(1);
      end
      slot_clear[i] = ~|several[i];
    end
  end

  // Both candidates for the next head are registered and the pop picks one
  // after the edge, so that the late pop goes straight into a flop
  always_comb begin
    head_clear  = slot_clear[0];
    after_clear = slot_clear[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (read_ptr == PTR_W'(i)) begin
        head_clear = slot_clear[i];
      end
      if (next_ptr(read_ptr) == PTR_W'(i)) begin
        after_clear = slot_clear[i];
      end
    end
  end

  // Read only for an entry that is not popped in this cycle
  always_comb begin
    head_ahead      = '0;
    head_ahead_next = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_ptr == PTR_W'(i)) begin
        for (int s = 0; s < SET_PORTS; s++) begin
          head_ahead[s]      = ahead[i][s] != '0;
          head_ahead_next[s] = ahead_next[i][s] != '0;
        end
      end
    end
  end

  assign read_ptr_next = pop ? next_ptr(read_ptr) : read_ptr;
  assign clear         = popped ? clear_after : clear_kept;

  // Counts of sets ahead. An entry's counts stay at 0 or 1 unless it starts
  // behind two sets of a port, so the upper bits are clocked only when an
  // entry is loaded with more than 1, or while they are not zero.
  for (genvar i = 0; i < DEPTH; i++) begin : g_ahead
    logic [SET_PORTS-1:0]              ahead_low;
    logic [SET_PORTS-1:0][AHEAD_W-2:0] ahead_high;
    logic                              high_load;
    logic                              high_clk;

    always_ff @(posedge clk) begin
      for (int s = 0; s < SET_PORTS; s++) begin
        ahead_low[s] <= ahead_next[i][s][0];
      end
    end

    assign high_load = (push && write_ptr == PTR_W'(i) && set_many != '0) || ahead_high != '0;

    rcfl_clock_gate u_high_gate (
      .clk     (clk),
      .enable  (high_load),
      .scan_en (scan_en),
      .gclk    (high_clk)
    );

    always_ff @(posedge high_clk) begin
      for (int s = 0; s < SET_PORTS; s++) begin
        ahead_high[s] <= ahead_next[i][s][AHEAD_W-1:1];
      end
    end

    for (genvar s = 0; s < SET_PORTS; s++) begin : g_port
      assign ahead[i][s] = {ahead_high[s], ahead_low[s]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr    <= '0;
      write_ptr   <= '0;
      popped      <= 1'b0;
      clear_kept  <= 1'b0;
      clear_after <= 1'b0;
    end else begin
      read_ptr    <= read_ptr_next;
      popped      <= pop;
      clear_kept  <= head_clear;
      clear_after <= after_clear;
      if (push) begin
        write_ptr <= next_ptr(write_ptr);
      end
    end
  end

  function automatic logic [PTR_W-1:0] next_ptr(input logic [PTR_W-1:0] ptr);
    return ptr == PTR_W'(DEPTH - 1) ? '0 : ptr + 1'b1;
  endfunction

endmodule
