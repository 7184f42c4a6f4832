// =============================================================================
// rcfl_dispatch.sv: bank credit check and request bus driver
// =============================================================================

module rcfl_dispatch
  import rcfl_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst,
  input  logic                                      scan_en,
  input  logic                                      load_credits,

  // Sets from the middle channel
  input  logic [SET_PORTS-1:0]                      set_push,
  input  logic [SET_PORTS-1:0][ID_W-1:0]            set_push_id,
  input  logic [SET_PORTS-1:0][COUNT_W-1:0]         set_push_count,
  output logic [SET_PORTS-1:0]                      set_credit,

  // Merged dequeues
  input  logic [DEQ_PORTS-1:0]                      deq_push,
  input  logic [DEQ_PORTS-1:0][ID_W-1:0]            deq_push_id,
  input  logic [DEQ_PORTS-1:0][AMOUNT_W-1:0]        deq_push_amount,
  output logic [DEQ_PORTS-1:0]                      deq_room,

  // Count-bank partitions
  input  logic [BANKS-1:0]                          bank_credit,
  output logic [PARTITIONS-1:0][LANES-1:0]          req_valid,
  output logic [LANES-1:0][COUNT_W-1:0]             req_value,
  output logic [LANES-1:0][LID_W-1:0]               req_lid,

  output logic                                      stall
);

  localparam int CREDIT_W = $clog2(BANK_QUEUE_DEPTH + 1);
  localparam int RANK_W   = $clog2(LANES);
  localparam int LANE_Q   = 3;

  logic [SET_PORTS-1:0][SET_FIFO_DEPTH-1:0]   set_level;
  logic [SET_PORTS-1:0][COUNT_W+ID_W-1:0]     set_head;
  logic [DEQ_PORTS-1:0][LANE_Q-1:0]           deq_level;
  logic [DEQ_PORTS-1:0][AMOUNT_W+ID_W-1:0]    deq_head;

  logic [LANES-1:0]                           lane_valid;
  logic [LANES-1:0][ID_W-1:0]                 lane_id;
  logic [LANES-1:0][COUNT_W-1:0]              lane_value;
  logic [LANES-1:0][3:0]                      lane_bank;
  logic [LANES-1:0][RANK_W-1:0]               rank;
  logic [LANES-1:0]                           fit;
  logic [LANES-1:0]                           send;
  logic [SET_PORTS-1:0]                       set_clear;
  logic                                       deq_go;

  logic [LANES-1:0][BANKS-1:0]                lane_hit;
  logic [LANES-1:0][LANES-1:0]                lane_same;
  logic [BANKS-1:0][CREDIT_W-1:0]             credit;
  logic [BANKS-1:0][CREDIT_W-1:0]             credit_next;
  logic [BANKS-1:0]                           credit_return;
  logic [BANKS-1:0][LANES-1:0]                bank_hit;
  logic [BANKS-1:0][CREDIT_W+1:0]             left_set;
  logic [BANKS-1:0][CREDIT_W+1:0]             left_all;

  // ---------------------------------------------------------------------------
  // Set FIFOs and dequeue lane queues
  // ---------------------------------------------------------------------------

  for (genvar s = 0; s < SET_PORTS; s++) begin : g_set
    rcfl_fifo #(
      .WIDTH   (COUNT_W + ID_W),
      .DEPTH   (SET_FIFO_DEPTH),
      .EARLY_W (4)
    ) u_fifo (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .push      (set_push[s]),
      .push_data ({set_push_count[s], set_push_id[s]}),
      .pop       (send[s]),
      .level     (set_level[s]),
      .head      (set_head[s])
    );

    assign lane_valid[s] = set_level[s][0];
    assign lane_id[s]    = set_head[s][ID_W-1:0];
    assign lane_value[s] = set_head[s][ID_W +: COUNT_W];
  end

  // Three entries cover the merge register in flight, so that the merge
  // can decide from registers alone.
  for (genvar d = 0; d < DEQ_PORTS; d++) begin : g_deq
    rcfl_fifo #(
      .WIDTH   (AMOUNT_W + ID_W),
      .DEPTH   (LANE_Q),
      .EARLY_W (4)
    ) u_queue (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .push      (deq_push[d]),
      .push_data ({deq_push_amount[d], deq_push_id[d]}),
      .pop       (send[SET_PORTS + d]),
      .level     (deq_level[d]),
      .head      (deq_head[d])
    );

    assign deq_room[d]               = ~deq_level[d][2] & ~(deq_level[d][1] & deq_push[d]);
    assign lane_valid[SET_PORTS + d] = deq_level[d][0];
    assign lane_id[SET_PORTS + d]    = deq_head[d][ID_W-1:0];
    assign lane_value[SET_PORTS + d] = COUNT_W'(deq_head[d][ID_W +: AMOUNT_W]);
  end

  // ---------------------------------------------------------------------------
  // Credit check
  // ---------------------------------------------------------------------------

  for (genvar l = 0; l < LANES; l++) begin : g_bank
    assign lane_bank[l] = lane_id[l][3:0];
    assign lane_hit[l]  = lane_valid[l] ? BANKS'(1) << lane_bank[l] : '0;
  end

  // Rank among the lower lanes to the same bank
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int m = 0; m < LANES; m++) begin
        lane_same[l][m] = m < l && lane_valid[m] && lane_bank[m] == lane_bank[l];
      end
      rank[l] = RANK_W'($countones(lane_same[l]));
      fit[l]  = credit[lane_bank[l]] > CREDIT_W'(rank[l]);
    end
  end

  // Dequeues go only in a cycle that empties every set FIFO, because a set
  // waiting for credit may be followed by a set of a cell being dequeued.
  for (genvar s = 0; s < SET_PORTS; s++) begin : g_clear
    assign set_clear[s] = ~set_level[s][0] | (~set_level[s][1] & fit[s]);
  end

  assign deq_go = &set_clear;

  for (genvar l = 0; l < LANES; l++) begin : g_send
    if (l < SET_PORTS) begin : g_set_lane
      assign send[l] = lane_valid[l] & fit[l];
    end else begin : g_deq_lane
      assign send[l] = lane_valid[l] & fit[l] & deq_go;
    end
  end

  // ---------------------------------------------------------------------------
  // Credit counters
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= '0;
    end else begin
      credit_return <= bank_credit;
    end
  end

  // A bank sends its first requesting lanes, up to its credit, so the credit
  // left is the credit less the requests, floored at zero. The return is
  // added in the same sum and the floor becomes the return itself.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < LANES; l++) begin
        bank_hit[b][l] = lane_hit[l][b];
      end
      left_set[b] = (CREDIT_W + 2)'(credit[b]) + (CREDIT_W + 2)'(credit_return[b]) - (CREDIT_W + 2)'($countones(bank_hit[b][SET_PORTS-1:0]));
      left_all[b] = (CREDIT_W + 2)'(credit[b]) + (CREDIT_W + 2)'(credit_return[b]) - (CREDIT_W + 2)'($countones(bank_hit[b]));
      credit_next[b] = CREDIT_W'(credit_return[b]);
      if (deq_go) begin
        if ($signed(left_all[b]) > $signed((CREDIT_W + 2)'(credit_return[b]))) begin
          credit_next[b] = CREDIT_W'(left_all[b]);
        end
      end else begin
        if ($signed(left_set[b]) > $signed((CREDIT_W + 2)'(credit_return[b]))) begin
          credit_next[b] = CREDIT_W'(left_set[b]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || load_credits) begin
      for (int b = 0; b < BANKS; b++) begin
        credit[b] <= CREDIT_W'(BANK_QUEUE_DEPTH);
      end
    end else begin
      credit <= credit_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Request bus
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid  <= '0;
      set_credit <= '0;
      stall      <= 1'b0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int l = 0; l < LANES; l++) begin
          req_valid[p][l] <= send[l] && lane_bank[l][3:2] == 2'(p);
        end
      end
      set_credit <= send[SET_PORTS-1:0];
      stall      <= |(lane_valid & ~fit);
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      req_value[l] <= lane_value[l];
      req_lid[l]   <= {lane_id[l][ID_W-1:4], lane_id[l][1:0]};
    end
  end

endmodule
