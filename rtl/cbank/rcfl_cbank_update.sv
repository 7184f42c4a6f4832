// =============================================================================
// rcfl_cbank_update.sv: one-cycle count update and slot merge
// =============================================================================

module rcfl_cbank_update
  import rcfl_pkg::*;
(
  input  logic                valid,
  input  logic                clear,
  input  logic                select_read,
  input  logic                select_last,
  input  logic                select_prior,
  input  logic [63:0]         read_word,
  input  logic [63:0]         last_word,
  input  logic [63:0]         prior_word,
  input  logic [7:0]          slot_select,
  input  logic                set,
  input  logic [COUNT_W-1:0]  value,
  input  logic                par_invert,
  output logic [7:0]          new_slot,
  output logic [63:0]         merged_word,
  output logic                freed,
  output logic                set_busy,
  output logic                parity_error,
  output logic [AMOUNT_W-1:0] underflow
);

  localparam int SLOTS     = 8;
  localparam int SLOT_BITS = COUNT_W + 1;
  localparam int HIGH_W    = COUNT_W - AMOUNT_W;

  logic [SLOT_BITS-1:0] read_slot;
  logic [SLOT_BITS-1:0] last_slot;
  logic [SLOT_BITS-1:0] prior_slot;
  logic [SLOT_BITS-1:0] old_slot;
  logic [63:0]          source_word;
  logic [COUNT_W-1:0]   count;
  logic                 count_zero;
  logic [AMOUNT_W:0]    low_difference;
  logic                 low_borrow;
  logic [HIGH_W-1:0]    high;
  logic [HIGH_W-1:0]    high_less;
  logic                 borrow;
  logic [COUNT_W-1:0]   decremented;
  logic                 decremented_parity;
  logic [COUNT_W-1:0]   new_count;
  logic                 new_parity;
  logic                 keep;
  logic                 keep_old;
  logic                 write_new;

  // Slot select
  // The slot is taken from each source first, so that the registered source
  // selects drive a byte rather than the whole word. The selects are one-hot,
  // and all low for a bubble.
  always_comb begin
    read_slot  = '0;
    last_slot  = '0;
    prior_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      read_slot  = read_slot  | (read_word[s*SLOT_BITS +: SLOT_BITS]  & {SLOT_BITS{slot_select[s]}});
      last_slot  = last_slot  | (last_word[s*SLOT_BITS +: SLOT_BITS]  & {SLOT_BITS{slot_select[s]}});
      prior_slot = prior_slot | (prior_word[s*SLOT_BITS +: SLOT_BITS] & {SLOT_BITS{slot_select[s]}});
    end
  end

  assign old_slot = (read_slot  & {SLOT_BITS{select_read}})
                  | (last_slot  & {SLOT_BITS{select_last}})
                  | (prior_slot & {SLOT_BITS{select_prior}});

  assign count      = old_slot[COUNT_W-1:0];
  assign count_zero = (count == '0);

  // Subtract
  // A decrement is at most 8, so only the low four bits are subtracted and the
  // high bits step down by one at most. The parity is taken from the two
  // halves without waiting for the whole difference.
  assign low_difference     = {1'b0, count[AMOUNT_W-1:0]} - {1'b0, value[AMOUNT_W-1:0]};
  assign low_borrow         = low_difference[AMOUNT_W];
  assign high               = count[COUNT_W-1:AMOUNT_W];
  assign high_less          = high - 1'b1;
  assign borrow             = low_borrow & (high == '0);
  assign decremented        = borrow ? '0 : {(low_borrow ? high_less : high), low_difference[AMOUNT_W-1:0]};
  assign decremented_parity = ~borrow & (^low_difference[AMOUNT_W-1:0] ^ (low_borrow ? ^high_less : ^high));

  // Set
  assign new_count  = set ? value : decremented;
  assign new_parity = (set ? ^value : decremented_parity) ^ par_invert;

  // Slot merge
  // An erroneous request leaves the slot exactly as read, parity bit included.
  // During the clear every slot is written as zero.
  assign keep      = set ? ~count_zero : count_zero;
  assign keep_old  = keep & ~clear;
  assign write_new = ~keep & ~clear;
  assign new_slot  = (old_slot & {SLOT_BITS{keep_old}}) | ({new_parity, new_count} & {SLOT_BITS{write_new}});

  assign source_word = (read_word  & {64{select_read}})
                     | (last_word  & {64{select_last}})
                     | (prior_word & {64{select_prior}});

  for (genvar s = 0; s < SLOTS; s++) begin : g_merge
    assign merged_word[s*SLOT_BITS +: SLOT_BITS] = slot_select[s] ? new_slot : source_word[s*SLOT_BITS +: SLOT_BITS];
  end

  // Result and errors
  assign freed        = valid & ~set & ~count_zero & (decremented == '0);
  assign set_busy     = valid & set & ~count_zero;
  assign parity_error = valid & (^old_slot);
  assign underflow    = (valid & ~set & borrow) ? (value[AMOUNT_W-1:0] - count[AMOUNT_W-1:0]) : '0;

endmodule
