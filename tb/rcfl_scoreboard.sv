// =============================================================================
// rcfl_scoreboard.sv: ownership and fence checks of every cell ID
// =============================================================================

class rcfl_scoreboard;

  localparam int IDS       = 16384;
  localparam int DEQ_PORTS = 8;

  localparam bit [1:0] FREE   = 2'd0;
  localparam bit [1:0] LIVE   = 2'd1;
  localparam bit [1:0] FENCED = 2'd2;

  rcfl_ref_model model;

  bit [1:0]    state [IDS];
  int unsigned need  [IDS][DEQ_PORTS];
  bit          seen  [IDS];

  int          live_in_partition [4];
  int          live_total;
  int          fenced_total;
  int unsigned reused;
  int unsigned bank_count [16];

  function new(rcfl_ref_model model_handle);
    model = model_handle;
    reset();
  endfunction

  function void reset();
    for (int id = 0; id < IDS; id++) begin
      state[id] = FREE;
      seen[id]  = 1'b0;
    end
    for (int s = 0; s < 4; s++)
      live_in_partition[s] = 0;
    live_total   = 0;
    fenced_total = 0;
    reused       = 0;
    clear_banks();
  endfunction

  function void clear_banks();
    for (int b = 0; b < 16; b++)
      bank_count[b] = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Allocation response
  // ---------------------------------------------------------------------------

  // A freed ID may come back only once every read transferred up to the cycle of
  // its last dequeue has completed, on every port.
  function string allocate(int id);
    case (state[id])
      LIVE:
        return $sformatf("ID 0x%04h allocated while it is live", id);
      FENCED: begin
        for (int p = 0; p < DEQ_PORTS; p++) begin
          if (model.completed[p] < need[id][p])
            return $sformatf("ID 0x%04h allocated while dequeue port %0d has %0d of %0d reads completed",
                             id, p, model.completed[p], need[id][p]);
        end
        fenced_total--;
      end
      default:
        ;
    endcase
    state[id] = LIVE;
    live_total++;
    live_in_partition[id[3:2]]++;
    if (seen[id])
      reused++;
    seen[id] = 1'b1;
    bank_count[id[3:0]]++;
    return "";
  endfunction

  // ---------------------------------------------------------------------------
  // Count reached zero
  // ---------------------------------------------------------------------------

  // Called after the model has taken the cycle of the last dequeue
  function string release_cell(int id);
    if (state[id] != LIVE)
      return $sformatf("testbench freed ID 0x%04h, which it never allocated", id);
    for (int p = 0; p < DEQ_PORTS; p++)
      need[id][p] = model.issued[p];
    state[id] = FENCED;
    live_total--;
    live_in_partition[id[3:2]]--;
    fenced_total++;
    return "";
  endfunction

  // ---------------------------------------------------------------------------
  // Queries
  // ---------------------------------------------------------------------------

  // Each stack holds an ID while no partition has more than 3,900 live IDs
  function bit deep();
    for (int s = 0; s < 4; s++) begin
      if (live_in_partition[s] > 3900)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function int partition_share(int s);
    return bank_count[4*s] + bank_count[4*s+1] + bank_count[4*s+2] + bank_count[4*s+3];
  endfunction

  function int available();
    return IDS - live_total;
  endfunction

  function int fewest_in_bank();
    int fewest;
    fewest = bank_count[0];
    for (int b = 1; b < 16; b++) begin
      if (bank_count[b] < fewest)
        fewest = bank_count[b];
    end
    return fewest;
  endfunction

endclass
