// =============================================================================
// rcfl_flist_stack.sv: free-ID stack with spill to two macros
// =============================================================================

module rcfl_flist_stack
  import rcfl_pkg::*;
#(
  parameter logic [1:0] LANE = 2'd0
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               par_invert,

  // Fence, push_valid[1] only with push_valid[0]
  input  logic [1:0]         push_valid,
  input  logic [2*LID_W-1:0] push_lid,
  output logic               accept_one,
  output logic               accept_two,

  // Allocation, pop registered a cycle after ready was seen
  input  logic               pop,
  output logic               ready,
  output logic [LID_W-1:0]   pop_lid,
  output logic               pop_empty,

  // Pins
  output logic [1:0]         rel_valid,
  output logic               err_parity,
  output logic               init_done
);

  localparam int HEAD       = 32;
  localparam int GROUP      = 8;
  localparam int GROUPS     = HEAD / GROUP;
  localparam int SLOT_W     = 16;
  localparam int ENTRY_W    = LID_W + 2;
  localparam int HELD_W     = $clog2(HEAD + 1);
  localparam int WORD_W     = 9;
  localparam int ADDR_W     = 8;
  localparam int LOAD_WORDS = 254;
  localparam int SPILL_AT   = 24;
  localparam int FILL_BELOW = 16;

  // A fill reserves a group, and the fence may add two in the same cycle
  localparam int FILL_ROOM = HEAD - GROUP - 2;

  // ===========================================================================
  // Release register
  // ===========================================================================

  logic [1:0]         push_valid_q;
  logic [2*LID_W-1:0] push_lid_q;
  logic [1:0]         push_parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      push_valid_q <= '0;
      rel_valid    <= '0;
    end else begin
      push_valid_q <= push_valid;
      rel_valid    <= push_valid;
    end
  end

  // Each slot is clocked only in a cycle in which it takes an ID
  for (genvar k = 0; k < 2; k++) begin : g_push
    logic             push_clk;
    logic [LID_W-1:0] lid_q;

    rcfl_clock_gate u_push_gate (
      .clk     (clk),
      .enable  (push_valid[k]),
      .scan_en (scan_en),
      .gclk    (push_clk)
    );

    always_ff @(posedge push_clk) begin
      lid_q <= push_lid[k*LID_W +: LID_W];
    end

    assign push_lid_q[k*LID_W +: LID_W] = lid_q;
  end

  assign push_parity[0] = ^{push_lid_q[0 +: LID_W], LANE};
  assign push_parity[1] = ^{push_lid_q[LID_W +: LID_W], LANE};

  // ===========================================================================
  // Head entries
  // ===========================================================================

  // An entry is {empty, parity, lid}, its parity taken over the full ID. The
  // empty bit marks a slot that a fill found with its zero bit set.
  logic [ENTRY_W-1:0] entry       [HEAD];
  logic [ENTRY_W-1:0] entry_wdata [HEAD];
  logic [HEAD-1:0]    entry_load;
  logic [HEAD-1:0]    entry_clk;
  logic [ENTRY_W-1:0] fill_entry  [GROUP];

  logic [HEAD-1:0]    top_q;
  logic               top_odd_q;
  logic [GROUPS-1:0]  base_q;
  logic               fill_write_q;

  logic [HEAD-1:0]    below_top;
  logic [HEAD-1:0]    above_top;
  logic [HEAD-1:0]    two_above_top;
  logic [HEAD-1:0]    first_slot;
  logic [HEAD-1:0]    second_slot;
  logic               first_odd;
  logic [LID_W:0]     even_push;
  logic [LID_W:0]     odd_push;
  logic [GROUPS-1:0]  fill_group;

  assign below_top     = {top_q[0], top_q[HEAD-1:1]};
  assign above_top     = {top_q[HEAD-2:0], top_q[HEAD-1]};
  assign two_above_top = {top_q[HEAD-3:0], top_q[HEAD-1:HEAD-2]};

  // Pushes start at the top, one lower when a pop takes the top this cycle
  assign first_slot  = pop ? below_top : top_q;
  assign second_slot = {first_slot[HEAD-2:0], first_slot[HEAD-1]};
  assign first_odd   = top_odd_q ^ pop;
  assign even_push   = first_odd ? {push_parity[1], push_lid_q[LID_W +: LID_W]} : {push_parity[0], push_lid_q[0 +: LID_W]};
  assign odd_push    = first_odd ? {push_parity[0], push_lid_q[0 +: LID_W]} : {push_parity[1], push_lid_q[LID_W +: LID_W]};
  assign fill_group  = {GROUPS{fill_write_q}} & {base_q[0], base_q[GROUPS-1:1]};

  for (genvar j = 0; j < HEAD; j++) begin : g_entry
    assign entry_load[j] = fill_group[j / GROUP] | (push_valid_q[0] & first_slot[j]) | (push_valid_q[1] & second_slot[j]);

    if (j % 2 == 1) begin : g_odd
      assign entry_wdata[j] = fill_group[j / GROUP] ? fill_entry[j % GROUP] : {1'b0, odd_push};
    end else begin : g_even
      assign entry_wdata[j] = fill_group[j / GROUP] ? fill_entry[j % GROUP] : {1'b0, even_push};
    end

    rcfl_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (entry_load[j]),
      .scan_en (scan_en),
      .gclk    (entry_clk[j])
    );

    logic [ENTRY_W-1:0] entry_q;

    always_ff @(posedge entry_clk[j]) begin
      entry_q <= entry_wdata[j];
    end

    assign entry[j] = entry_q;
  end

  // ===========================================================================
  // Pointers and counts
  // ===========================================================================

  logic              spill;
  logic              fill;
  logic              fill_busy_q;
  logic              step_up_two;
  logic              step_up_one;
  logic              step_down;
  logic [HELD_W-1:0] push_count_q;
  logic [HELD_W-1:0] push_count;
  logic [HELD_W-1:0] held_q;
  logic [HELD_W-1:0] held_next;
  logic [HELD_W-1:0] total_q;
  logic [HELD_W-1:0] total_next;
  logic [HELD_W-1:0] group_in;
  logic [HELD_W-1:0] group_out;
  logic [HELD_W-1:0] group_reserved;
  logic              loading_q;

  assign step_up_two = push_valid_q[1] & ~pop;
  assign step_up_one = (push_valid_q[1] & pop) | (push_valid_q[0] & ~push_valid_q[1] & ~pop);
  assign step_down   = ~push_valid_q[0] & pop;

  assign push_count_q   = HELD_W'(push_valid_q[0]) + HELD_W'(push_valid_q[1]);
  assign push_count     = HELD_W'(push_valid[0]) + HELD_W'(push_valid[1]);
  assign group_in       = fill_write_q ? HELD_W'(GROUP) : '0;
  assign group_out      = spill ? HELD_W'(GROUP) : '0;
  assign group_reserved = fill ? HELD_W'(GROUP) : '0;
  assign held_next      = held_q + push_count_q + group_in - group_out - HELD_W'(pop);
  assign total_next     = total_q + push_count + group_reserved - group_out - HELD_W'(pop);

  // The total counts written entries, a fill in flight and the release
  // register, and starts full for the four groups loaded after reset.
  assign accept_one = total_q <= HELD_W'(HEAD - 1);
  assign accept_two = total_q <= HELD_W'(HEAD - 2);
  assign ready      = init_done & (held_q != '0) & ~(pop & (held_q == HELD_W'(1)));

  always_ff @(posedge clk) begin
    if (rst) begin
      top_q     <= HEAD'(1);
      top_odd_q <= 1'b0;
      base_q    <= GROUPS'(1);
      held_q    <= '0;
      total_q   <= HELD_W'(HEAD);
    end else begin
      if (step_up_two) begin
        top_q <= two_above_top;
      end else if (step_up_one) begin
        top_q <= above_top;
      end else if (step_down) begin
        top_q <= below_top;
      end
      top_odd_q <= top_odd_q ^ push_valid_q[0] ^ push_valid_q[1] ^ pop;
      if (spill) begin
        base_q <= {base_q[GROUPS-2:0], base_q[GROUPS-1]};
      end else if (fill_write_q) begin
        base_q <= {base_q[0], base_q[GROUPS-1:1]};
      end
      held_q  <= held_next;
      total_q <= total_next;
    end
  end

  // ===========================================================================
  // Spill and fill
  // ===========================================================================

  logic [WORD_W-1:0]  word_q;
  logic [WORD_W-1:0]  word_less_q;
  logic               word_none_q;
  logic               fill_read_q;
  logic               fill_macro_q;

  assign spill     = init_done & ~fill_busy_q & (held_q >= HELD_W'(SPILL_AT));
  assign fill      = init_done & ~fill_busy_q & (held_q < HELD_W'(FILL_BELOW)) & (total_q <= HELD_W'(FILL_ROOM)) & ~word_none_q;

  // Words alternate between the macros, word w at address w/2 of macro w%2.
  // The word count and the count less one are both kept, to leave the
  // spill and fill decisions no carry chain. They are clocked only when a
  // spill or fill moves them.
  logic count_clk;

  rcfl_clock_gate u_count_gate (
    .clk     (clk),
    .enable  (rst | spill | fill),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      word_q      <= WORD_W'(2 * LOAD_WORDS);
      word_less_q <= WORD_W'(2 * LOAD_WORDS - 1);
      word_none_q <= 1'b0;
    end else if (spill) begin
      word_q      <= word_q + 1'b1;
      word_less_q <= word_q;
      word_none_q <= 1'b0;
    end else begin
      word_q      <= word_less_q;
      word_less_q <= word_less_q - 1'b1;
      word_none_q <= word_less_q == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_busy_q  <= 1'b0;
      fill_read_q  <= 1'b0;
      fill_macro_q <= 1'b0;
    end else begin
      fill_busy_q  <= fill | (fill_busy_q & ~fill_write_q);
      fill_read_q  <= fill;
      fill_macro_q <= word_less_q[0];
    end
  end

  // ===========================================================================
  // Loading after reset
  // ===========================================================================

  logic [ADDR_W-1:0] load_addr_q;
  logic              head_load;
  logic              load_clk;

  assign head_load = loading_q & (load_addr_q < ADDR_W'(GROUPS));

  // The load counter stops once the stack is loaded
  rcfl_clock_gate u_load_gate (
    .clk     (clk),
    .enable  (rst | loading_q),
    .scan_en (scan_en),
    .gclk    (load_clk)
  );

  always_ff @(posedge load_clk) begin
    if (rst) begin
      loading_q   <= 1'b1;
      load_addr_q <= '0;
    end else begin
      if (load_addr_q == ADDR_W'(LOAD_WORDS - 1)) begin
        loading_q <= 1'b0;
      end
      load_addr_q <= load_addr_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      init_done <= 1'b0;
    end else begin
      init_done <= ~loading_q;
    end
  end

  // ===========================================================================
  // Macro words
  // ===========================================================================

  logic [ENTRY_W-1:0]      bottom       [GROUP];
  logic [GROUP*SLOT_W-1:0] spill_word;
  logic [GROUP*SLOT_W-1:0] load_word;
  logic [GROUP*SLOT_W-1:0] head_word;
  logic [GROUP*SLOT_W-1:0] odd_mask;
  logic [GROUP*SLOT_W-1:0] ram_wdata    [2];
  logic [GROUP*SLOT_W-1:0] ram_rdata    [2];
  logic [1:0]              ram_ce;
  logic                    ram_we;
  logic [ADDR_W-1:0]       ram_addr;

  // Slot format {zero, parity, id}, with the lane restored in id[3:2]
  always_comb begin
    for (int i = 0; i < GROUP; i++) begin
      logic [ID_W-1:0]  spill_id;
      logic [ID_W-1:0]  load_id;
      logic [ID_W-1:0]  head_id;
      logic [LID_W-1:0] load_lid;
      logic [LID_W-1:0] head_lid;

      bottom[i] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        bottom[i] = bottom[i] | (entry[g*GROUP + i] & {ENTRY_W{base_q[g]}});
      end
      spill_id                       = {bottom[i][LID_W-1:2], LANE, bottom[i][1:0]};
      spill_word[i*SLOT_W +: SLOT_W] = {bottom[i][LID_W+1], bottom[i][LID_W] ^ par_invert, spill_id};

      // Macro 0 gets k = {address, 0, i}, macro 1 the same with k[3] set
      load_lid                       = {load_addr_q, 1'b0, 3'(i)};
      load_id                        = {load_lid[LID_W-1:2], LANE, load_lid[1:0]};
      load_word[i*SLOT_W +: SLOT_W]  = {1'b0, ^load_id ^ par_invert, load_id};
      odd_mask[i*SLOT_W +: SLOT_W]   = SLOT_W'(16'h4020);

      // The head takes the top 32 IDs, k = 4064 + 8 * group + i
      head_lid                       = {7'h7f, load_addr_q[1:0], 3'(i)};
      head_id                        = {head_lid[LID_W-1:2], LANE, head_lid[1:0]};
      head_word[i*SLOT_W +: SLOT_W]  = {1'b0, ^head_id, head_id};
    end
  end

  assign ram_we       = loading_q | spill;
  assign ram_ce[0]    = loading_q | (spill & ~word_q[0]) | (fill & ~word_less_q[0]);
  assign ram_ce[1]    = loading_q | (spill & word_q[0]) | (fill & word_less_q[0]);
  assign ram_addr     = loading_q ? load_addr_q : (spill ? word_q[WORD_W-1:1] : word_less_q[WORD_W-1:1]);
  assign ram_wdata[0] = loading_q ? load_word : spill_word;
  assign ram_wdata[1] = loading_q ? (load_word ^ odd_mask) : spill_word;

  for (genvar m = 0; m < 2; m++) begin : g_ram
    rcfl_ram_256x128 u_ram (
      .clk   (clk),
      .ce    (ram_ce[m]),
      .we    (ram_we),
      .addr  (ram_addr),
      .wdata (ram_wdata[m]),
      .rdata (ram_rdata[m])
    );
  end

  // ===========================================================================
  // Fill register and check
  // ===========================================================================

  logic                    word_load;
  logic                    word_clk;
  logic [GROUP*SLOT_W-1:0] word_data_q;
  logic [GROUP*SLOT_W-1:0] word_wdata;
  logic [GROUP-1:0]        slot_bad;
  logic [GROUP-1:0]        slot_parity;

  assign word_load  = fill_read_q | head_load;
  assign word_wdata = head_load ? head_word : ram_rdata[fill_macro_q];

  rcfl_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (word_load),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data_q <= word_wdata;
  end

  // A set zero bit is an empty slot, kept as a marked entry that no pop answers
  always_comb begin
    for (int i = 0; i < GROUP; i++) begin
      logic [SLOT_W-1:0] slot;

      slot           = word_data_q[i*SLOT_W +: SLOT_W];
      slot_parity[i] = ^slot[ID_W-1:0];
      fill_entry[i]  = {slot[SLOT_W-1], slot_parity[i], slot[ID_W-1:4], slot[1:0]};
      slot_bad[i]    = slot[SLOT_W-1] | (slot[ID_W] ^ slot_parity[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_write_q <= 1'b0;
      err_parity   <= 1'b0;
    end else begin
      fill_write_q <= word_load;
      err_parity   <= fill_write_q & (|slot_bad);
    end
  end

  // ===========================================================================
  // Pop
  // ===========================================================================

  logic [ENTRY_W-1:0] top_entry;

  always_comb begin
    top_entry = '0;
    for (int j = 0; j < HEAD; j++) begin
      top_entry = top_entry | (entry[j] & {ENTRY_W{below_top[j]}});
    end
  end

  assign pop_lid   = top_entry[LID_W-1:0];
  assign pop_empty = top_entry[LID_W+1];

  // ===========================================================================
  // Checks
  // ===========================================================================

  head_never_overflows: assert property (@(posedge clk) disable iff (rst) held_next <= HELD_W'(HEAD) && total_next <= HELD_W'(HEAD));
  pop_only_when_held:   assert property (@(posedge clk) disable iff (rst) pop |-> held_q != '0);
  spill_never_wraps:    assert property (@(posedge clk) disable iff (rst) spill |-> word_q != '1);
  total_is_consistent:  assert property (@(posedge clk) disable iff (rst) init_done |-> total_q == held_q + push_count_q + (fill_busy_q ? HELD_W'(GROUP) : '0));

endmodule
