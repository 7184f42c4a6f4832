// =============================================================================
// rcfl_merge.sv: merge of same-cycle dequeues of one cell
// =============================================================================

module rcfl_merge
  import rcfl_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,

  // Skid heads
  input  logic [DEQ_PORTS-1:0]               head_valid,
  input  logic [DEQ_PORTS-1:0][ID_W-1:0]     head_id,
  input  logic [DEQ_PORTS-1:0]               room,
  output logic [DEQ_PORTS-1:0]               advance,

  // Merged lanes
  output logic [DEQ_PORTS-1:0]               lane_valid,
  output logic [DEQ_PORTS-1:0][ID_W-1:0]     lane_id,
  output logic [DEQ_PORTS-1:0][AMOUNT_W-1:0] lane_amount,
  output logic [2:0]                         merged
);

  logic [DEQ_PORTS-1:0][DEQ_PORTS-1:0] same;
  logic [DEQ_PORTS-1:0]                keep;
  logic [DEQ_PORTS-1:0][AMOUNT_W-1:0]  amount;
  logic [DEQ_PORTS-1:0]                absorbed;
  logic [2:0]                          dropped;

  assign advance = head_valid & room;

  // Pairwise ID compare among the heads that advance
  always_comb begin
    for (int p = 0; p < DEQ_PORTS; p++) begin
      for (int q = 0; q < DEQ_PORTS; q++) begin
        same[p][q] = advance[p] & advance[q] & (head_id[p] == head_id[q]);
      end
    end
  end

  // The lowest port of an ID carries the amount, the others drop out
  always_comb begin
    for (int p = 0; p < DEQ_PORTS; p++) begin
      keep[p]   = advance[p];
      amount[p] = '0;
      for (int q = 0; q < p; q++) begin
        if (same[q][p]) begin
          keep[p] = 1'b0;
        end
      end
      for (int q = p; q < DEQ_PORTS; q++) begin
        amount[p] = amount[p] + AMOUNT_W'(same[p][q]);
      end
    end
  end

  assign absorbed = advance & ~keep;

  always_comb begin
    dropped = '0;
    for (int p = 0; p < DEQ_PORTS; p++) begin
      dropped = dropped + 3'(absorbed[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= '0;
      merged     <= '0;
    end else begin
      lane_valid <= keep;
      merged     <= dropped;
    end
  end

  always_ff @(posedge clk) begin
    lane_id     <= head_id;
    lane_amount <= amount;
  end

endmodule
