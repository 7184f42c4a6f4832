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
  input  logic                                      turn_disable,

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
  localparam int AHEAD_W  = $clog2(SET_FIFO_DEPTH + 1);
  localparam int TAKEN_W  = $clog2(LANES + 1);
  localparam int AGE_LIMIT = 16;
  localparam int AGE_W    = $clog2(AGE_LIMIT + 1);
  localparam int LANE_W   = $clog2(DEQ_PORTS);

  logic [SET_PORTS-1:0][SET_FIFO_DEPTH-1:0]   set_level;
  logic [SET_PORTS-1:0][COUNT_W+ID_W-1:0]     set_head;
  logic [DEQ_PORTS-1:0][LANE_Q-1:0]           deq_level;
  logic [DEQ_PORTS-1:0][AMOUNT_W+ID_W-1:0]    deq_head;
  logic [SET_PORTS-1:0][AHEAD_W-1:0]          set_count;
  logic [SET_PORTS-1:0][AHEAD_W-1:0]          set_count_next;
  logic [SET_PORTS-1:0]                       set_many;
  logic [DEQ_PORTS-1:0]                       in_order;
  logic [DEQ_PORTS-1:0][SET_PORTS-1:0]        head_ahead;
  logic [DEQ_PORTS-1:0][SET_PORTS-1:0]        head_ahead_next;

  logic [LANES-1:0]                           lane_valid;
  logic [LANES-1:0][ID_W-1:0]                 lane_id;
  logic [LANES-1:0][COUNT_W-1:0]              lane_value;
  logic [LANES-1:0][3:0]                      lane_bank;
  logic [LANES-1:0][RANK_W-1:0]               rank;
  logic [LANES-1:0]                           request;
  logic [LANES-1:0]                           fit;
  logic [LANES-1:0]                           send;
  logic [LANES-1:0]                           held;
  logic [LANES-1:0]                           held_next;

  logic [DEQ_PORTS-1:0][AGE_W-1:0]            age;
  logic [DEQ_PORTS-1:0][AGE_W-1:0]            age_next;
  logic [DEQ_PORTS-1:0]                       aged;
  logic [DEQ_PORTS-1:0]                       candidate;
  logic [DEQ_PORTS-1:0]                       deq_send;
  logic                                       turn_valid;
  logic                                       turn_valid_next;
  logic [LANE_W-1:0]                          turn_lane;
  logic [LANE_W-1:0]                          turn_lane_next;
  logic [LANE_W-1:0]                          pick;
  logic [LANE_W-1:0]                          offset;
  logic [LANE_W-1:0]                          start;
  logic [2*DEQ_PORTS-1:0]                     doubled;
  logic [DEQ_PORTS-1:0]                       rotated;

  logic [LANES-1:0][BANKS-1:0]                lane_hit;
  logic [LANES-1:0][LANES-1:0]                lane_same;
  logic [BANKS-1:0][CREDIT_W-1:0]             credit;
  logic [BANKS-1:0][CREDIT_W-1:0]             credit_kept;
  logic [BANKS-1:0][TAKEN_W-1:0]              credit_taken;
  logic [BANKS-1:0]                           credit_return;
  logic [BANKS-1:0][LANES-1:0]                bank_hit;
  logic [BANKS-1:0][LANES-1:0]                bank_sent;
  logic [BANKS-1:0][TAKEN_W-1:0]              wanted;
  logic [BANKS-1:0][TAKEN_W-1:0]              taken;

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

  // Sets held in each FIFO after this cycle
  for (genvar s = 0; s < SET_PORTS; s++) begin : g_set_count
    assign set_count_next[s] = set_count[s] + AHEAD_W'(set_push[s]) - AHEAD_W'(send[s]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      set_count <= '0;
    end else begin
      set_count <= set_count_next;
    end
  end

  for (genvar s = 0; s < SET_PORTS; s++) begin : g_set_many
    assign set_many[s] = set_count_next[s] > AHEAD_W'(1);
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

    rcfl_deq_order #(
      .DEPTH (LANE_Q)
    ) u_order (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .push            (deq_push[d]),
      .pop             (send[SET_PORTS + d]),
      .set_count_next  (set_count_next),
      .set_pop         (send[SET_PORTS-1:0]),
      .set_many        (set_many),
      .clear           (in_order[d]),
      .head_ahead      (head_ahead[d]),
      .head_ahead_next (head_ahead_next[d])
    );
  end

  // ---------------------------------------------------------------------------
  // Credit check
  // ---------------------------------------------------------------------------

  for (genvar l = 0; l < LANES; l++) begin : g_bank
    assign lane_bank[l] = lane_id[l][3:0];
    assign lane_hit[l]  = lane_valid[l] ? BANKS'(1) << lane_bank[l] : '0;
  end

  // A dequeue requests once at most one set of each port is ahead of it. That
  // set is the head of its FIFO: of another bank it holds another cell, and of
  // the same bank it ranks first, so it fits whenever the dequeue fits.
  for (genvar l = 0; l < LANES; l++) begin : g_request
    if (l < SET_PORTS) begin : g_set_lane
      assign request[l] = lane_valid[l] & ~held[l];
    end else begin : g_deq_lane
      assign request[l] = lane_valid[l] & ~held[l] & in_order[l - SET_PORTS];
    end
  end

  // ---------------------------------------------------------------------------
  // Turns of waiting dequeues
  // ---------------------------------------------------------------------------

  // Sets rank ahead of dequeues and lower lanes ahead of higher ones, so a
  // dequeue could wait as long as others keep its bank busy. One that has
  // waited AGE_LIMIT cycles takes a turn, in which every other lane is held
  // except the sets ahead of it. Turns rotate over the waiting lanes.
  for (genvar d = 0; d < DEQ_PORTS; d++) begin : g_age
    assign age_next[d] = !lane_valid[SET_PORTS + d] || send[SET_PORTS + d] ? '0
                       : age[d] == AGE_W'(AGE_LIMIT)                       ? age[d]
                       :                                                    age[d] + 1'b1;
    assign aged[d]      = age[d] == AGE_W'(AGE_LIMIT);
    assign candidate[d] = aged[d] & ~send[SET_PORTS + d];
  end

  // Nearest candidate after the last turn, from the candidates rotated so
  // that the lane after the last turn comes first
  assign start   = turn_lane + LANE_W'(1);
  assign doubled = {candidate, candidate};
  assign rotated = doubled[{1'b0, start} +: DEQ_PORTS];

  always_comb begin
    offset = '0;
    for (int j = DEQ_PORTS - 1; j >= 0; j--) begin
      if (rotated[j]) begin
        offset = LANE_W'(j);
      end
    end
  end

  assign pick = start + offset;

  // A turn ends when its dequeue is sent, and the next starts a cycle later,
  // so that a turn always holds an entry that was not popped.
  assign deq_send        = send[SET_PORTS +: DEQ_PORTS];
  assign turn_valid_next = turn_valid ? ~deq_send[turn_lane] : |candidate & ~turn_disable;
  assign turn_lane_next  = turn_valid ? turn_lane : pick;

  always_comb begin
    for (int s = 0; s < SET_PORTS; s++) begin
      held_next[s] = turn_valid_next & ~head_ahead_next[turn_lane_next][s];
    end
    for (int d = 0; d < DEQ_PORTS; d++) begin
      held_next[SET_PORTS + d] = turn_valid_next & turn_lane_next != LANE_W'(d);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || load_credits) begin
      age        <= '0;
      turn_valid <= 1'b0;
      turn_lane  <= '0;
      held       <= '0;
    end else begin
      age        <= age_next;
      turn_valid <= turn_valid_next;
      turn_lane  <= turn_lane_next;
      held       <= held_next;
    end
  end

  // Rank among the lower requesting lanes to the same bank
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int m = 0; m < LANES; m++) begin
        lane_same[l][m] = m < l && request[m] && lane_bank[m] == lane_bank[l];
      end
      rank[l] = RANK_W'($countones(lane_same[l]));
      fit[l]  = credit[lane_bank[l]] > CREDIT_W'(rank[l]);
    end
  end

  assign send = request & fit;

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

  // The requests of a cycle are taken off the credit at the start of the
  // next, from a register of their own, so that counting them and subtracting
  // them are not in series
  for (genvar b = 0; b < BANKS; b++) begin : g_credit
    assign credit[b] = credit_kept[b] - CREDIT_W'(credit_taken[b]);
  end

  // A bank sends its first requesting lanes, up to its credit
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < LANES; l++) begin
        bank_hit[b][l] = lane_hit[l][b] & request[l];
      end
      wanted[b] = TAKEN_W'($countones(bank_hit[b]));
      taken[b]  = CREDIT_W'(wanted[b]) < credit[b] ? wanted[b] : TAKEN_W'(credit[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || load_credits) begin
      for (int b = 0; b < BANKS; b++) begin
        credit_kept[b] <= CREDIT_W'(BANK_QUEUE_DEPTH);
      end
      credit_taken <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        credit_kept[b] <= credit[b] + CREDIT_W'(credit_return[b]);
      end
      credit_taken <= taken;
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
      stall      <= |(request & ~fit) | |(lane_valid & held);
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      req_value[l] <= lane_value[l];
      req_lid[l]   <= {lane_id[l][ID_W-1:4], lane_id[l][1:0]};
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < LANES; l++) begin
        bank_sent[b][l] = lane_hit[l][b] & send[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && !load_credits) begin
      for (int b = 0; b < BANKS; b++) begin
        assert ($countones(bank_sent[b]) <= int'(credit[b]))
          else $error("bank %0d sent more requests than it has credits", b);
        assert (int'(taken[b]) == $countones(bank_sent[b]))
          else $error("bank %0d credit does not follow the requests sent", b);
        assert (credit[b] <= CREDIT_W'(BANK_QUEUE_DEPTH))
          else $error("bank %0d got more credits back than it spent", b);
      end
      for (int s = 0; s < SET_PORTS; s++) begin
        assert (int'(set_count[s]) == $countones(set_level[s]))
          else $error("set FIFO %0d count disagrees with its level", s);
        assert (!set_push[s] || !set_level[s][SET_FIFO_DEPTH-1] || send[s])
          else $error("set FIFO %0d overflow", s);
        for (int d = 0; d < DEQ_PORTS; d++) begin
          assert (!send[SET_PORTS + d] || !head_ahead[d][s] || lane_bank[s] != lane_bank[SET_PORTS + d] || send[s])
            else $error("dequeue lane %0d sent past an earlier set of port %0d to the same bank", d, s);
          assert (!send[SET_PORTS + d] || !held[SET_PORTS + d])
            else $error("dequeue lane %0d sent while held for another lane's turn", d);
        end
      end
    end
  end

endmodule
