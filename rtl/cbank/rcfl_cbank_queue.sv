// =============================================================================
// rcfl_cbank_queue.sv: bank request queue written by twelve lanes
// =============================================================================

module rcfl_cbank_queue
  import rcfl_pkg::*;
#(
  parameter int DEPTH = BANK_QUEUE_DEPTH,
  parameter int WIDTH = 18
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic [LANES-1:0]       lane_write,
  input  logic [LANES*WIDTH-1:0] lane_entry,
  input  logic                   pop,
  output logic                   head_valid,
  output logic [WIDTH-1:0]       head_entry
);

  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] write_pointer;
  logic [DEPTH-1:0] read_pointer;
  logic [DEPTH-1:0] rank [LANES+1];
  logic [LANES-1:0] entry_lane [DEPTH];
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] entry_clk;
  logic [WIDTH-1:0] entry_next [DEPTH];
  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] entry_pop;

  // Lane ranks
  // Pointers are one-hot. Each writing lane moves the rank on by one entry,
  // so the lanes of a cycle fill consecutive entries in lane order.
  assign rank[0] = write_pointer;

  for (genvar l = 0; l < LANES; l++) begin : g_rank
    assign rank[l+1] = lane_write[l] ? {rank[l][DEPTH-2:0], rank[l][DEPTH-1]} : rank[l];
  end

  // Entry registers
  // Each entry has its own clock gate, so the write needs only an AND-OR of
  // the lanes and no hold path. A gate opens only on an entry that a lane
  // writes, in about one cycle of twenty. Its enable waits for the lane ranks,
  // and the AND-OR of the data leaves it time for the gate's earlier clock.
  // Credits keep every write off valid entries, the head being popped
  // included.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [WIDTH-1:0] data;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign entry_lane[e][l] = lane_write[l] & rank[l][e];
    end

    assign entry_write[e] = |entry_lane[e];

    always_comb begin
      entry_next[e] = '0;
      for (int l = 0; l < LANES; l++) begin
        entry_next[e] = entry_next[e] | (lane_entry[l*WIDTH +: WIDTH] & {WIDTH{entry_lane[e][l]}});
      end
    end

    rcfl_clock_gate u_cg (
      .clk     (clk),
      .enable  (entry_write[e]),
      .scan_en (scan_en),
      .gclk    (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      data <= entry_next[e];
    end

    assign entry[e] = data;
  end

  // Head
  always_comb begin
    head_entry = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_entry = head_entry | (entry[e] & {WIDTH{read_pointer[e]}});
    end
  end

  assign head_valid = |(valid & read_pointer);
  assign entry_pop  = read_pointer & {DEPTH{pop}};

  // Occupancy and pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      valid         <= '0;
      write_pointer <= DEPTH'(1);
      read_pointer  <= DEPTH'(1);
    end else begin
      valid         <= (valid & ~entry_pop) | entry_write;
      write_pointer <= rank[LANES];
      if (pop) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
    end
  end

  // Credit checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!pop || head_valid)
        else $error("bank queue popped while empty");
      assert ((entry_write & valid) == '0)
        else $error("bank queue overflow");
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_check
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert ($onehot0(entry_lane[e]))
          else $error("bank queue written by more lanes than it has entries");
      end
    end
  end

endmodule
