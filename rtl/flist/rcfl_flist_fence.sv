// =============================================================================
// rcfl_flist_fence.sv: fence lane holding freed IDs
// =============================================================================

module rcfl_flist_fence
  import rcfl_pkg::*;
#(
  parameter int EPOCHS = 8
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // Free channels
  input  logic [1:0]                in_valid,
  input  logic [2*LID_W-1:0]        in_lid,

  // Epochs
  input  logic                      close,
  input  logic [EPOCHS-1:0]         close_clk,
  input  logic                      retire,
  input  logic [EPOCHS-1:0]         tail_after,
  input  logic                      close_at_tail,

  // Stack, out_valid[1] only with out_valid[0]
  input  logic                      accept_one,
  input  logic                      accept_two,
  output logic [1:0]                out_valid,
  output logic [2*LID_W-1:0]        out_lid,

  // Pins
  output logic [1:0]                free_credit,
  output logic                      fence_full
);

  localparam int HALF   = FENCE_DEPTH / 2;
  localparam int FILL_W = $clog2(FENCE_DEPTH + 1);

  // ===========================================================================
  // Entries, in an even and an odd bank
  // ===========================================================================

  logic [LID_W-1:0] even_entry [HALF];
  logic [LID_W-1:0] odd_entry  [HALF];
  logic [HALF-1:0]  even_load;
  logic [HALF-1:0]  odd_load;
  logic [HALF-1:0]  even_clk;
  logic [HALF-1:0]  odd_clk;
  logic [LID_W-1:0] even_wdata;
  logic [LID_W-1:0] odd_wdata;

  for (genvar j = 0; j < HALF; j++) begin : g_entry
    rcfl_clock_gate u_even_gate (
      .clk     (clk),
      .enable  (even_load[j]),
      .scan_en (scan_en),
      .gclk    (even_clk[j])
    );

    rcfl_clock_gate u_odd_gate (
      .clk     (clk),
      .enable  (odd_load[j]),
      .scan_en (scan_en),
      .gclk    (odd_clk[j])
    );

    logic [LID_W-1:0] even_q;
    logic [LID_W-1:0] odd_q;

    always_ff @(posedge even_clk[j]) begin
      even_q <= even_wdata;
    end

    always_ff @(posedge odd_clk[j]) begin
      odd_q <= odd_wdata;
    end

    assign even_entry[j] = even_q;
    assign odd_entry[j]  = odd_q;
  end

  // ===========================================================================
  // Write side
  // ===========================================================================

  logic             in_one;
  logic             in_two;
  logic [LID_W-1:0] first_lid;
  logic [LID_W-1:0] second_lid;
  logic             write_odd_q;
  logic [HALF-1:0]  write_index_q;
  logic [HALF-1:0]  write_index_after;
  logic             write_step;

  assign in_one            = |in_valid;
  assign in_two            = &in_valid;
  assign first_lid         = in_valid[0] ? in_lid[0 +: LID_W] : in_lid[LID_W +: LID_W];
  assign second_lid        = in_lid[LID_W +: LID_W];
  assign even_wdata        = write_odd_q ? second_lid : first_lid;
  assign odd_wdata         = write_odd_q ? first_lid : second_lid;
  assign write_index_after = {write_index_q[HALF-2:0], write_index_q[HALF-1]};
  assign write_step        = in_two | (in_one & write_odd_q);

  // The second ID of an odd start lands one row further in the even bank
  assign even_load = ({HALF{~write_odd_q & in_one}} & write_index_q) | ({HALF{write_odd_q & in_two}} & write_index_after);
  assign odd_load  = {HALF{(write_odd_q & in_one) | (~write_odd_q & in_two)}} & write_index_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_odd_q <= 1'b0;
    end else begin
      write_odd_q <= write_odd_q ^ (in_one & ~in_two);
    end
  end

  // The index ring is clocked only when it steps or resets
  logic write_clk;

  rcfl_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (rst | write_step),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (rst) begin
      write_index_q <= HALF'(1);
    end else begin
      write_index_q <= write_index_after;
    end
  end

  // ===========================================================================
  // Read side
  // ===========================================================================

  logic             read_odd_q;
  logic [HALF-1:0]  read_index_q;
  logic [HALF-1:0]  read_index_after;
  logic [HALF-1:0]  even_select;
  logic [LID_W-1:0] even_rdata;
  logic [LID_W-1:0] odd_rdata;
  logic             read_step;
  logic             out_one;
  logic             out_two;

  assign read_index_after = {read_index_q[HALF-2:0], read_index_q[HALF-1]};
  assign even_select      = read_odd_q ? read_index_after : read_index_q;

  always_comb begin
    even_rdata = '0;
    odd_rdata  = '0;
    for (int j = 0; j < HALF; j++) begin
      even_rdata = even_rdata | (even_entry[j] & {LID_W{even_select[j]}});
      odd_rdata  = odd_rdata | (odd_entry[j] & {LID_W{read_index_q[j]}});
    end
  end

  assign out_lid[0 +: LID_W]     = read_odd_q ? odd_rdata : even_rdata;
  assign out_lid[LID_W +: LID_W] = read_odd_q ? even_rdata : odd_rdata;
  assign read_step               = out_two | (out_one & read_odd_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_odd_q <= 1'b0;
    end else begin
      read_odd_q <= read_odd_q ^ (out_one & ~out_two);
    end
  end

  logic read_clk;

  rcfl_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (rst | read_step),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      read_index_q <= HALF'(1);
    end else begin
      read_index_q <= read_index_after;
    end
  end

  // ===========================================================================
  // Epoch counts and release
  // ===========================================================================

  logic [FILL_W-1:0] in_count;
  logic [FILL_W-1:0] out_count;
  logic [FILL_W-1:0] open_count_q;
  logic [FILL_W-1:0] open_total;
  logic [FILL_W-1:0] epoch_count [EPOCHS];
  logic [FILL_W-1:0] tail_count_q;
  logic [FILL_W-1:0] tail_count_next;
  logic [FILL_W-1:0] retired_count;
  logic [FILL_W-1:0] ready_q;
  logic [FILL_W-1:0] ready_next;
  logic [FILL_W-1:0] held_q;
  logic [FILL_W-1:0] held_in;
  logic [FILL_W-1:0] held_next;
  logic              full_next;
  logic              ready_one;
  logic              ready_two;
  logic              tail_one;
  logic              tail_two;

  // IDs are counted into the open epoch and the count is filed at its close
  assign in_count   = FILL_W'(in_valid[0]) + FILL_W'(in_valid[1]);
  assign open_total = open_count_q + in_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      open_count_q <= '0;
    end else if (close) begin
      open_count_q <= '0;
    end else begin
      open_count_q <= open_total;
    end
  end

  // Each epoch's count is filed on the clock of its slot in the epoch table,
  // which pulses only in the cycle that the slot closes
  for (genvar e = 0; e < EPOCHS; e++) begin : g_epoch
    logic [FILL_W-1:0] count_q;

    always_ff @(posedge close_clk[e]) begin
      count_q <= open_total;
    end

    assign epoch_count[e] = count_q;
  end

  // The tail epoch's count is kept in its own register
  always_comb begin
    tail_count_next = '0;
    for (int e = 0; e < EPOCHS; e++) begin
      tail_count_next = tail_count_next | (epoch_count[e] & {FILL_W{tail_after[e]}});
    end
  end

  always_ff @(posedge clk) begin
    if (close_at_tail) begin
      tail_count_q <= open_total;
    end else begin
      tail_count_q <= tail_count_next;
    end
  end

  // Up to two IDs leave a cycle, counting those of an epoch that retires now
  assign ready_one     = ready_q != '0;
  assign ready_two     = |ready_q[FILL_W-1:1];
  assign tail_one      = tail_count_q != '0;
  assign tail_two      = |tail_count_q[FILL_W-1:1];
  assign out_one       = accept_one & (ready_one | (retire & tail_one));
  assign out_two       = accept_two & (ready_two | (retire & (tail_two | (ready_one & tail_one))));
  assign out_valid     = {out_two, out_one};
  assign out_count     = {{(FILL_W-2){1'b0}}, out_two, out_one & ~out_two};
  assign retired_count = retire ? tail_count_q : '0;
  assign ready_next    = ready_q + retired_count - out_count;
  assign held_in       = held_q + in_count;
  assign held_next     = held_in - out_count;

  // The full flag compares before the late release count is taken off
  assign full_next = ((held_in == FILL_W'(FENCE_DEPTH)) & ~out_one) | ((held_in == FILL_W'(FENCE_DEPTH + 1)) & out_one & ~out_two) | ((held_in == FILL_W'(FENCE_DEPTH + 2)) & out_two);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q     <= '0;
      held_q      <= '0;
      free_credit <= '0;
      fence_full  <= 1'b0;
    end else begin
      ready_q     <= ready_next;
      held_q      <= held_next;
      free_credit <= out_valid;
      fence_full  <= full_next;
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  // The count bank spends a credit for every ID it frees into this lane
  lane_never_overflows: assert property (@(posedge clk) disable iff (rst) held_next <= FILL_W'(FENCE_DEPTH));
  ready_ids_are_held:   assert property (@(posedge clk) disable iff (rst) ready_q <= held_q);

endmodule
