// =============================================================================
// rcfl_flist_epoch.sv: fence epoch table shared by the lanes
// =============================================================================

module rcfl_flist_epoch
  import rcfl_pkg::*;
#(
  parameter int EPOCHS   = 8,
  parameter int INTERVAL = 4
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic [DEQ_PORTS-1:0]      issue,
  input  logic [DEQ_PORTS-1:0]      cmp,
  output logic                      close,
  output logic [EPOCHS-1:0]         close_clk,
  output logic                      retire,
  output logic [EPOCHS-1:0]         tail_after,
  output logic                      close_at_tail
);

  localparam int SLOT_W  = $clog2(EPOCHS);
  localparam int TIMER_W = $clog2(INTERVAL);

  // A completion count trails its issue count by at most OUTSTANDING_MAX,
  // so one bit more than that range keeps the equality compare unaliased.
  localparam int READ_W = $clog2(OUTSTANDING_MAX) + 1;

  // ===========================================================================
  // Read counters
  // ===========================================================================

  logic [READ_W-1:0]           issue_count [DEQ_PORTS];
  logic [READ_W-1:0]           cmp_count   [DEQ_PORTS];
  logic [READ_W-1:0]           issue_next  [DEQ_PORTS];
  logic [READ_W-1:0]           cmp_next    [DEQ_PORTS];
  logic [DEQ_PORTS*READ_W-1:0] issue_word;
  logic [DEQ_PORTS-1:0]        drained;

  always_comb begin
    for (int p = 0; p < DEQ_PORTS; p++) begin
      issue_next[p]                  = issue_count[p] + READ_W'(issue[p]);
      cmp_next[p]                    = cmp_count[p] + READ_W'(cmp[p]);
      issue_word[p*READ_W +: READ_W] = issue_next[p];
      drained[p]                     = cmp_next[p] == issue_next[p];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < DEQ_PORTS; p++) begin
        issue_count[p] <= '0;
        cmp_count[p]   <= '0;
      end
    end else begin
      for (int p = 0; p < DEQ_PORTS; p++) begin
        issue_count[p] <= issue_next[p];
        cmp_count[p]   <= cmp_next[p];
      end
    end
  end

  // ===========================================================================
  // Epoch ring
  // ===========================================================================

  logic [SLOT_W-1:0]  open_q;
  logic [SLOT_W-1:0]  open_next;
  logic [EPOCHS-1:0]  open_line_q;
  logic [SLOT_W-1:0]  tail_q;
  logic [SLOT_W-1:0]  tail_next;
  logic [EPOCHS-1:0]  tail_line_q;
  logic [TIMER_W-1:0] timer_q;
  logic [TIMER_W-1:0] timer_next;
  logic               tail_complete;

  // Closing and retiring are decided a cycle ahead, from the state after the
  // edge, so that the table and the lanes start from registers.
  assign open_next     = open_q + SLOT_W'(close);
  assign tail_next     = tail_q + SLOT_W'(retire);
  assign tail_after    = retire ? {tail_line_q[EPOCHS-2:0], tail_line_q[EPOCHS-1]} : tail_line_q;
  assign close_at_tail = close & (retire ? (open_q == SLOT_W'(tail_q + 1'b1)) : (open_q == tail_q));

  always_comb begin
    if (close) begin
      timer_next = '0;
    end else if (timer_q == TIMER_W'(INTERVAL - 1)) begin
      timer_next = timer_q;
    end else begin
      timer_next = timer_q + 1'b1;
    end
  end

  // The open epoch stays open while the ring is full
  always_ff @(posedge clk) begin
    if (rst) begin
      open_q      <= '0;
      open_line_q <= EPOCHS'(1);
      tail_q      <= '0;
      tail_line_q <= EPOCHS'(1);
      timer_q     <= '0;
      close       <= 1'b0;
      retire      <= 1'b0;
    end else begin
      open_q      <= open_next;
      tail_q      <= tail_next;
      tail_line_q <= tail_after;
      timer_q     <= timer_next;
      close       <= (timer_next == TIMER_W'(INTERVAL - 1)) & (SLOT_W'(open_next + 1'b1) != tail_next);
      retire      <= (tail_next != open_next) & tail_complete;
      if (close) begin
        open_line_q <= {open_line_q[EPOCHS-2:0], open_line_q[EPOCHS-1]};
      end
    end
  end

  // ===========================================================================
  // Recorded issue counts and sticky completion bits
  // ===========================================================================

  logic [DEQ_PORTS*READ_W-1:0] record      [EPOCHS];
  logic [DEQ_PORTS-1:0]        sticky_q    [EPOCHS];
  logic [DEQ_PORTS-1:0]        sticky_next [EPOCHS];
  logic [EPOCHS-1:0]           record_load;

  // The slot that closes takes its bits from the counts after this edge, so a
  // port with nothing outstanding is complete at once.
  always_comb begin
    tail_complete = 1'b0;
    for (int e = 0; e < EPOCHS; e++) begin
      record_load[e] = close & open_line_q[e];
      for (int p = 0; p < DEQ_PORTS; p++) begin
        if (record_load[e]) begin
          sticky_next[e][p] = drained[p];
        end else begin
          sticky_next[e][p] = sticky_q[e][p] | (cmp_next[p] == record[e][p*READ_W +: READ_W]);
        end
      end
      tail_complete = tail_complete | (tail_after[e] & (&sticky_next[e]));
    end
  end

  // The slot's clock also files each fence lane's count of the epoch
  for (genvar e = 0; e < EPOCHS; e++) begin : g_record
    rcfl_clock_gate u_record_gate (
      .clk     (clk),
      .enable  (record_load[e]),
      .scan_en (scan_en),
      .gclk    (close_clk[e])
    );

    logic [DEQ_PORTS*READ_W-1:0] record_q;

    always_ff @(posedge close_clk[e]) begin
      record_q <= issue_word;
    end

    assign record[e] = record_q;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < EPOCHS; e++) begin
      sticky_q[e] <= sticky_next[e];
    end
  end

endmodule
