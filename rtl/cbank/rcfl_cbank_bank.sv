// =============================================================================
// rcfl_cbank_bank.sv: one count bank with queue and free FIFO
// =============================================================================

module rcfl_cbank_bank
  import rcfl_pkg::*;
#(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     par_invert,
  input  logic                     init_active,
  input  logic [6:0]               init_word,

  input  logic [LANES-1:0]         req_valid,
  input  logic [LANES-1:0]         req_set,
  input  logic [LANES*COUNT_W-1:0] req_value,
  input  logic [LANES*LID_W-1:0]   req_lid,
  output logic                     pop,

  input  logic                     free_pop,
  output logic                     free_valid,
  output logic [LID_W-3:0]         free_entry,

  output logic [AMOUNT_W-1:0]      err_underflow,
  output logic                     err_set_busy,
  output logic                     err_parity
);

  // ===========================================================================
  // Fields
  // ===========================================================================

  // A queue entry is {set, value, word, slot}. The bank bits of the local ID
  // are implied by the bank. The free FIFO holds the three decrements in
  // flight and the one being popped, and two more so that a bank keeps
  // popping while freed IDs wait for a channel.
  localparam int SLOT_W     = 3;
  localparam int INDEX_W    = LID_W - 2;
  localparam int WORD_W     = INDEX_W - SLOT_W;
  localparam int ENTRY_W    = 1 + COUNT_W + INDEX_W;
  localparam int FREE_DEPTH = 6;
  localparam int FREE_CNT_W = $clog2(FREE_DEPTH + 1);

  logic [LANES-1:0]         lane_write;
  logic [LANES*ENTRY_W-1:0] lane_entry;
  logic                     head_valid;
  logic [ENTRY_W-1:0]       head_entry;
  logic                     head_set;
  logic [COUNT_W-1:0]       head_value;
  logic [INDEX_W-1:0]       head_index;
  logic [WORD_W-1:0]        head_word;

  // ===========================================================================
  // P4 queue
  // ===========================================================================

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign lane_write[l]                    = req_valid[l] & (req_lid[l*LID_W +: 2] == BANK);
    assign lane_entry[l*ENTRY_W +: ENTRY_W] = {req_set[l], req_value[l*COUNT_W +: COUNT_W], req_lid[l*LID_W+2 +: INDEX_W]};
  end

  rcfl_cbank_queue #(
    .DEPTH (BANK_QUEUE_DEPTH),
    .WIDTH (ENTRY_W)
  ) u_queue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .lane_write (lane_write),
    .lane_entry (lane_entry),
    .pop        (pop),
    .head_valid (head_valid),
    .head_entry (head_entry)
  );

  assign head_set   = head_entry[ENTRY_W-1];
  assign head_value = head_entry[INDEX_W +: COUNT_W];
  assign head_index = head_entry[INDEX_W-1:0];
  assign head_word  = head_index[SLOT_W +: WORD_W];

  // ===========================================================================
  // P5 pop and read
  // ===========================================================================

  logic                  p6_valid;
  logic                  p6_set;
  logic [COUNT_W-1:0]    p6_value;
  logic [INDEX_W-1:0]    p6_index;
  logic                  p7_valid;
  logic                  p7_set;
  logic [COUNT_W-1:0]    p7_value;
  logic [INDEX_W-1:0]    p7_index;
  logic                  p8_valid;
  logic                  p8_free;
  logic [INDEX_W-1:0]    p8_index;
  logic                  p6_decrement;
  logic                  p7_decrement;
  logic [FREE_CNT_W-1:0] free_count;
  logic [FREE_CNT_W:0]   free_reserved;
  logic [63:0]           read_data;
  logic                  write_enable;
  logic [WORD_W-1:0]     write_word;
  logic [63:0]           write_data;
  logic [63:0]           write_mask;

  // Free FIFO reservation
  // Any decrement between the pop and the free FIFO may free its ID, so a pop
  // needs a free place for itself and for each of them.
  assign p6_decrement  = p6_valid & ~p6_set;
  assign p7_decrement  = p7_valid & ~p7_set;
  assign free_reserved = (FREE_CNT_W+1)'(free_count)
                       + (FREE_CNT_W+1)'(p6_decrement)
                       + (FREE_CNT_W+1)'(p7_decrement)
                       + (FREE_CNT_W+1)'(p8_free);

  assign pop = head_valid & ~init_active & (free_reserved < (FREE_CNT_W+1)'(FREE_DEPTH));

  rcfl_rf_128x64 u_rf (
    .clk   (clk),
    .ren   (pop),
    .raddr (head_word),
    .rdata (read_data),
    .wen   (write_enable),
    .waddr (write_word),
    .wdata (write_data),
    .wmask (write_mask)
  );

  // ===========================================================================
  // P6 read register and forward compares
  // ===========================================================================

  logic [WORD_W-1:0] p6_word;
  logic [WORD_W-1:0] p7_word;
  logic [WORD_W-1:0] p8_word;
  logic [SLOT_W-1:0] p6_slot;
  logic              match_last;
  logic              match_prior;
  logic              select_read;
  logic              select_last;
  logic              select_prior;
  logic [7:0]        slot_select;
  logic              read_clk;
  logic [63:0]       read_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      p6_valid <= 1'b0;
    end else begin
      p6_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    p6_set   <= head_set;
    p6_value <= head_value;
    p6_index <= head_index;
  end

  assign p6_word = p6_index[SLOT_W +: WORD_W];
  assign p6_slot = p6_index[SLOT_W-1:0];

  // The update one ahead is now in P7 and the one two ahead in P8. The macro
  // cannot return the word of the latter, which it writes at the edge that
  // reads for this update.
  assign match_last  = p7_valid & (p6_word == p7_word);
  assign match_prior = p8_valid & (p6_word == p8_word);

  rcfl_clock_gate u_cg_read (
    .clk     (clk),
    .enable  (p6_valid),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= read_data;
  end

  // ===========================================================================
  // P7 modify and write
  // ===========================================================================

  logic                last_clk;
  logic                prior_clk;
  logic [63:0]         last_word;
  logic [63:0]         prior_word;
  logic [7:0]          new_slot;
  logic [63:0]         merged_word;
  logic                update_freed;
  logic                update_set_busy;
  logic                update_parity;
  logic [AMOUNT_W-1:0] update_underflow;

  always_ff @(posedge clk) begin
    if (rst) begin
      p7_valid     <= 1'b0;
      select_read  <= 1'b0;
      select_last  <= 1'b0;
      select_prior <= 1'b0;
    end else begin
      p7_valid     <= p6_valid;
      select_read  <= p6_valid & ~match_last & ~match_prior;
      select_last  <= p6_valid & match_last;
      select_prior <= p6_valid & ~match_last & match_prior;
    end
  end

  always_ff @(posedge clk) begin
    p7_set      <= p6_set;
    p7_value    <= p6_value;
    p7_index    <= p6_index;
    slot_select <= 8'(1) << p6_slot;
  end

  assign p7_word = p7_index[SLOT_W +: WORD_W];

  rcfl_cbank_update u_update (
    .valid        (p7_valid),
    .clear        (init_active),
    .select_read  (select_read),
    .select_last  (select_last),
    .select_prior (select_prior),
    .read_word    (read_word),
    .last_word    (last_word),
    .prior_word   (prior_word),
    .slot_select  (slot_select),
    .set          (p7_set),
    .value        (p7_value),
    .par_invert   (par_invert),
    .new_slot     (new_slot),
    .merged_word  (merged_word),
    .freed        (update_freed),
    .set_busy     (update_set_busy),
    .parity_error (update_parity),
    .underflow    (update_underflow)
  );

  // Macro write
  // Only the slot's byte lane is enabled, so the slot is simply repeated
  // across the data. The clear writes every word whole.
  assign write_enable = p7_valid | init_active;
  assign write_word   = init_active ? init_word : p7_word;
  assign write_data   = {8{new_slot}};

  for (genvar s = 0; s < 8; s++) begin : g_mask
    assign write_mask[s*8 +: 8] = {8{slot_select[s] | init_active}};
  end

  // Forwarding registers
  rcfl_clock_gate u_cg_last (
    .clk     (clk),
    .enable  (p7_valid),
    .scan_en (scan_en),
    .gclk    (last_clk)
  );

  rcfl_clock_gate u_cg_prior (
    .clk     (clk),
    .enable  (p8_valid),
    .scan_en (scan_en),
    .gclk    (prior_clk)
  );

  always_ff @(posedge last_clk) begin
    last_word <= merged_word;
  end

  always_ff @(posedge prior_clk) begin
    prior_word <= last_word;
  end

  // The subtract handles amounts below 16 only
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(p7_valid && !p7_set && p7_value[COUNT_W-1:AMOUNT_W] != '0))
        else $error("decrement amount out of range");
    end
  end

  // ===========================================================================
  // P8 free push and errors
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      p8_valid      <= 1'b0;
      p8_free       <= 1'b0;
      err_underflow <= '0;
      err_set_busy  <= 1'b0;
      err_parity    <= 1'b0;
    end else begin
      p8_valid      <= p7_valid;
      p8_free       <= update_freed;
      err_underflow <= update_underflow;
      err_set_busy  <= update_set_busy;
      err_parity    <= update_parity;
    end
  end

  always_ff @(posedge clk) begin
    p8_index <= p7_index;
  end

  assign p8_word = p8_index[SLOT_W +: WORD_W];

  rcfl_cbank_free_fifo #(
    .DEPTH (FREE_DEPTH),
    .WIDTH (INDEX_W)
  ) u_free (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (p8_free),
    .push_entry (p8_index),
    .pop        (free_pop),
    .head_valid (free_valid),
    .head_entry (free_entry),
    .count      (free_count)
  );

endmodule
