// =============================================================================
// rcfl_traffic.sv: cell flow of allocation, set and dequeues
// =============================================================================

class rcfl_traffic;

  typedef struct packed {
    bit [13:0] id;
    bit [31:0] ready;
  } token_t;

  rcfl_random rng;

  // cells waiting for their set, and one token a copy waiting for a dequeue port
  int          to_set [$];
  token_t      tokens [16][$];
  int          token_total;

  // all copies of a cell on one dequeue port, the ports taken in turn
  bit          by_port;
  token_t      port_tokens [8][$];
  int          next_port;

  // per-bank load estimate, used to spread the dequeues
  int          arrivals [16];
  int          backlog  [16];
  int          rotate;

  // shape
  int          fanout_low;
  int          fanout_high;
  int          fanout_top_percent;
  int          merge_percent;
  int          same_cycle_percent;
  int          delay_high;
  int          burst_bank;

  function new(rcfl_random generator);
    rng = generator;
    reset();
    fanout_low         = 2;
    fanout_high        = 2;
    fanout_top_percent = 0;
    merge_percent      = 0;
    same_cycle_percent = 0;
    delay_high         = 1;
    burst_bank         = -1;
    by_port            = 1'b0;
  endfunction

  function void reset();
    to_set.delete();
    for (int b = 0; b < 16; b++) begin
      tokens[b].delete();
      arrivals[b] = 0;
      backlog[b]  = 0;
    end
    for (int p = 0; p < 8; p++)
      port_tokens[p].delete();
    token_total = 0;
    rotate      = 0;
    next_port   = 0;
  endfunction

  function bit idle();
    return to_set.size() == 0 && token_total == 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Sets
  // ---------------------------------------------------------------------------

  function int next_set();
    if (to_set.size() == 0)
      return -1;
    return to_set.pop_front();
  endfunction

  function int fanout();
    if (rng.chance(fanout_top_percent))
      return 127;
    return rng.range(fanout_low, fanout_high);
  endfunction

  // A set transferred in this cycle makes its copies available
  function void add_copies(int id, int copies, int unsigned cycle);
    token_t token;
    int unsigned ready;
    if (rng.chance(same_cycle_percent))
      ready = cycle;
    else
      ready = cycle + rng.range(1, delay_high);
    token.id    = 14'(id);
    token.ready = ready;
    for (int c = 0; c < copies; c++) begin
      if (by_port)
        port_tokens[next_port].push_back(token);
      else
        tokens[id & 15].push_back(token);
    end
    if (by_port)
      next_port = (next_port + 1) % 8;
    token_total += copies;
  endfunction

  // ---------------------------------------------------------------------------
  // Dequeues
  // ---------------------------------------------------------------------------

  function void begin_cycle();
    for (int b = 0; b < 16; b++)
      arrivals[b] = 0;
  endfunction

  function void note_arrival(int id);
    arrivals[id & 15]++;
  endfunction

  // Takes the ready copy whose bank has the least load in this cycle and behind it
  function int pick(int unsigned cycle, bit arrives);
    int     best;
    int     best_score;
    int     bank;
    int     score;
    token_t token;

    best       = -1;
    best_score = 1 << 30;
    for (int i = 0; i < 16; i++) begin
      bank = (rotate + i) % 16;
      if (burst_bank >= 0 && bank != burst_bank)
        continue;
      if (tokens[bank].size() == 0)
        continue;
      if (tokens[bank][0].ready > cycle)
        continue;
      score = 8 * arrivals[bank] + backlog[bank];
      if (score < best_score) begin
        best       = bank;
        best_score = score;
      end
    end
    rotate = (rotate + 1) % 16;
    if (best < 0)
      return -1;
    token = tokens[best].pop_front();
    token_total--;
    if (arrives)
      arrivals[best]++;
    return token.id;
  endfunction

  // The next ready copy of the cells given to one port
  function int pick_port(int port, int unsigned cycle);
    token_t token;
    if (port_tokens[port].size() == 0)
      return -1;
    if (port_tokens[port][0].ready > cycle)
      return -1;
    token = port_tokens[port].pop_front();
    token_total--;
    return token.id;
  endfunction

  // Another copy of the same cell, for a merged dequeue in the same cycle
  function bit pick_same(int id, int unsigned cycle);
    int bank;
    bank = id & 15;
    if (tokens[bank].size() == 0)
      return 1'b0;
    if (tokens[bank][0].id != 14'(id) || tokens[bank][0].ready > cycle)
      return 1'b0;
    void'(tokens[bank].pop_front());
    token_total--;
    return 1'b1;
  endfunction

  function void end_cycle();
    for (int b = 0; b < 16; b++) begin
      backlog[b] = backlog[b] + arrivals[b] - 1;
      if (backlog[b] < 0)
        backlog[b] = 0;
    end
  endfunction

endclass
