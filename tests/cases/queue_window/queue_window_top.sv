// =============================================================================
// queue_window_top.sv: bank queue under its credit rules, for the proof
// =============================================================================

module queue_window_top
  import rcfl_pkg::*;
(
  input logic                    clk,
  input logic [LANES-1:0]        lane_write,
  input logic [LANES*18-1:0]     lane_entry,
  input logic                    pop
);

  localparam int USED_W   = $clog2(BANK_QUEUE_DEPTH + 1);
  localparam int WRITES_W = $clog2(LANES + 1);

  logic                first = 1'b1;
  logic [USED_W-1:0]   used  = '0;
  logic [WRITES_W-1:0] writes;
  logic                head_valid;

  always_comb begin
    writes = '0;
    for (int l = 0; l < LANES; l++) begin
      writes = writes + WRITES_W'(lane_write[l]);
    end
  end

  // Credits
  // Dispatch writes no more entries than are free, and the bank pops only a
  // valid head.
  always_comb begin
    if (!first) begin
      assume (USED_W'(writes) + used <= USED_W'(BANK_QUEUE_DEPTH));
      assume (!pop || head_valid);
    end
  end

  always_ff @(posedge clk) begin
    first <= 1'b0;
    used  <= first ? '0 : used + USED_W'(writes) - USED_W'(pop);
  end

  rcfl_cbank_queue #(
    .DEPTH (BANK_QUEUE_DEPTH),
    .WIDTH (18)
  ) u_queue (
    .clk        (clk),
    .rst        (first),
    .scan_en    (1'b0),
    .lane_write (lane_write),
    .lane_entry (lane_entry),
    .pop        (pop),
    .head_valid (head_valid),
    .head_entry ()
  );

endmodule
