// =============================================================================
// rcfl_ref_model.sv: reference model of counts, reads and registers
// =============================================================================

class rcfl_ref_model;

  localparam int IDS       = 16384;
  localparam int DEQ_PORTS = 8;
  localparam int SET_PORTS = 4;

  // ---------------------------------------------------------------------------
  // Cell state
  // ---------------------------------------------------------------------------

  bit [6:0]    count      [IDS];
  bit          parity_bad [IDS];

  // ---------------------------------------------------------------------------
  // Register image
  // ---------------------------------------------------------------------------

  bit [2:0]    control;
  bit [31:0]   deq_accepted;
  bit [31:0]   deq_merged;
  bit [31:0]   sets;
  bit [31:0]   allocs;
  bit [31:0]   frees;
  bit [31:0]   err_underflow;
  bit [31:0]   err_set_busy;
  bit [31:0]   err_bad_count;
  bit [31:0]   err_parity_bank;
  bit [31:0]   err_completion;
  bit [5:0]    flags;
  bit [3:0]    where_bank;

  // Stack parity errors depend on spill and fill timing, so only a range is known
  int unsigned stack_parity_low;
  int unsigned stack_parity_high;
  int          where_lane;

  // ---------------------------------------------------------------------------
  // Buffer reads of each dequeue port
  // ---------------------------------------------------------------------------

  int unsigned issued        [DEQ_PORTS];
  int unsigned completed     [DEQ_PORTS];
  int          outstanding   [DEQ_PORTS];

  // cells whose count reached zero in the last cycle
  int          freed_id [$];

  function new();
    reset();
  endfunction

  function void reset();
    for (int id = 0; id < IDS; id++) begin
      count[id]      = 7'd0;
      parity_bad[id] = 1'b0;
    end
    control           = 2'b00;
    deq_accepted      = 0;
    deq_merged        = 0;
    sets              = 0;
    allocs            = 0;
    frees             = 0;
    err_underflow     = 0;
    err_set_busy      = 0;
    err_bad_count     = 0;
    err_parity_bank   = 0;
    err_completion    = 0;
    flags             = 6'd0;
    where_bank        = 4'd0;
    stack_parity_low  = 0;
    stack_parity_high = 0;
    where_lane        = 0;
    for (int p = 0; p < DEQ_PORTS; p++) begin
      issued[p]        = 0;
      completed[p]     = 0;
      outstanding[p]   = 0;
    end
    freed_id.delete();
  endfunction

  // ---------------------------------------------------------------------------
  // Bank operations
  // ---------------------------------------------------------------------------

  // Of the parity errors of one cycle, ERR_WHERE keeps the lowest bank
  int          errors_in_cycle;

  function void read_slot(int id);
    bit [3:0] bank;
    bank = id[3:0];
    if (parity_bad[id]) begin
      err_parity_bank++;
      flags[3] = 1'b1;
      if (errors_in_cycle == 0 || bank < where_bank)
        where_bank = bank;
      errors_in_cycle++;
    end
  endfunction

  function void write_slot(int id, bit [6:0] value);
    count[id]      = value;
    parity_bad[id] = control[0];
  endfunction

  function void apply_set(int id, bit [6:0] value);
    read_slot(id);
    if (count[id] == 0) begin
      write_slot(id, value);
    end else begin
      err_set_busy++;
      flags[1] = 1'b1;
    end
  endfunction

  // Merging never changes the outcome: the excess over the count is underflow.
  function void apply_decrement(int id, int amount);
    int current;
    current = count[id];
    read_slot(id);
    if (current == 0) begin
      err_underflow += amount;
      flags[0] = 1'b1;
    end else if (current <= amount) begin
      if (current < amount) begin
        err_underflow += amount - current;
        flags[0] = 1'b1;
      end
      write_slot(id, 7'd0);
      frees++;
      freed_id.push_back(id);
    end else begin
      write_slot(id, 7'(current - amount));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // One core cycle of transfers at the pins
  // ---------------------------------------------------------------------------

  // Sets are applied before decrements, and same-cycle dequeues of one cell
  // merge into the lowest port.
  // A completion is taken when a read was outstanding after the cycle before.
  function void cycle(bit [3:0] set_go, bit [55:0] set_ids, bit [27:0] set_values,
                      bit [7:0] deq_go, bit [111:0] deq_ids, bit [7:0] cmp);
    bit [7:0] taken;
    bit [7:0] group;
    int       amount;

    freed_id.delete();
    errors_in_cycle = 0;

    // completions
    for (int p = 0; p < DEQ_PORTS; p++) begin
      if (cmp[p]) begin
        if (outstanding[p] > 0) begin
          outstanding[p]--;
          completed[p]++;
        end else begin
          err_completion++;
          flags[5] = 1'b1;
        end
      end
    end

    // sets
    for (int p = 0; p < SET_PORTS; p++) begin
      if (set_go[p]) begin
        if (set_values[7*p +: 7] < 2) begin
          err_bad_count++;
          flags[2] = 1'b1;
        end else begin
          sets++;
          apply_set(set_ids[14*p +: 14], set_values[7*p +: 7]);
        end
      end
    end

    // merged decrements
    taken = 8'd0;
    for (int p = 0; p < DEQ_PORTS; p++) begin
      if (deq_go[p] && !taken[p]) begin
        group  = 8'd0;
        amount = 0;
        for (int q = p; q < DEQ_PORTS; q++) begin
          if (deq_go[q] && deq_ids[14*q +: 14] == deq_ids[14*p +: 14]) begin
            group[q] = 1'b1;
            amount++;
          end
        end
        taken      |= group;
        deq_merged += amount - 1;
        apply_decrement(deq_ids[14*p +: 14], amount);
      end
    end

    // reads issued
    for (int p = 0; p < DEQ_PORTS; p++) begin
      if (deq_go[p]) begin
        deq_accepted++;
        issued[p]++;
        outstanding[p]++;
      end
    end
  endfunction

endclass
