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

  localparam int WRITES_W = $clog2(LANES + 1);
  localparam int REACH    = (LANES < DEPTH) ? LANES : DEPTH;

  logic [DEPTH-1:0]    valid;
  logic [DEPTH-1:0]    write_pointer;
  logic [DEPTH-1:0]    read_pointer;
  logic [DEPTH-1:0]    rank [LANES+1];
  logic [LANES-1:0]    entry_lane [DEPTH];
  logic [DEPTH-1:0]    entry_write;
  logic [WRITES_W-1:0] write_count;
  logic [REACH-1:0]    write_window;
  logic [DEPTH-1:0]    entry_enable;
  logic [DEPTH-1:0]    entry_clk;
  logic [WIDTH-1:0]    entry_next [DEPTH];
  logic [WIDTH-1:0]    entry [DEPTH];
  logic [DEPTH-1:0]    entry_pop;

  // Lane ranks
  // Pointers are one-hot. Each writing lane moves the rank on by one entry,
  // so the lanes of a cycle fill consecutive entries in lane order. An even
  // rank moves on from the even rank before it by the writes of both lanes
  // between them, and an odd rank hangs off the even one, which halves the
  // chain that the data select waits for.
  assign rank[0] = write_pointer;

  for (genvar l = 1; l <= LANES; l++) begin : g_rank
    if (l % 2 == 1) begin : g_odd
      assign rank[l] = lane_write[l-1] ? {rank[l-1][DEPTH-2:0], rank[l-1][DEPTH-1]} : rank[l-1];
    end else begin : g_even
      logic [1:0] writes;

      assign writes  = {lane_write[l-1], lane_write[l-2]};
      assign rank[l] = (writes == 2'b11) ? {rank[l-2][DEPTH-3:0], rank[l-2][DEPTH-1:DEPTH-2]}
                     : (writes != 2'b00) ? {rank[l-2][DEPTH-2:0], rank[l-2][DEPTH-1]}
                     : rank[l-2];
    end
  end

  // Write window
  // The lanes of a cycle fill the entries from the write pointer on, so an
  // entry is written when its distance from the pointer is below the number
  // of writing lanes. The clock gates and the valid bits take this form, which
  // is far shorter than the chain of lane ranks that the data select needs.
  always_comb begin
    write_count = '0;
    for (int l = 0; l < LANES; l++) begin
      write_count = write_count + WRITES_W'(lane_write[l]);
    end
  end

  for (genvar d = 0; d < REACH; d++) begin : g_window
    assign write_window[d] = (write_count > WRITES_W'(d));
  end

  // Entry registers
  // Each entry has its own clock gate, so the write needs only an AND-OR of
  // the lanes and no hold path. A gate opens only on an entry that a lane
  // writes, in about one cycle of twenty. Credits keep every write off valid
  // entries, the head being popped included.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [WIDTH-1:0] data;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign entry_lane[e][l] = lane_write[l] & rank[l][e];
    end

    assign entry_write[e] = |entry_lane[e];

    always_comb begin
      entry_enable[e] = 1'b0;
      for (int d = 0; d < REACH; d++) begin
        entry_enable[e] = entry_enable[e] | (write_pointer[(e - d + DEPTH) % DEPTH] & write_window[d]);
      end
    end

    always_comb begin
      entry_next[e] = '0;
      for (int l = 0; l < LANES; l++) begin
        entry_next[e] = entry_next[e] | (lane_entry[l*WIDTH +: WIDTH] & {WIDTH{entry_lane[e][l]}});
      end
    end

    rcfl_clock_gate u_cg (
      .clk     (clk),
      .enable  (entry_enable[e]),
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
      valid         <= (valid & ~entry_pop) | entry_enable;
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
      assert (entry_enable == entry_write)
        else $error("bank queue write window differs from the lane ranks");
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_check
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert ((entry_lane[e] & (entry_lane[e] - 1'b1)) == '0)
          else $error("bank queue written by more lanes than it has entries");
      end
    end
  end

endmodule
