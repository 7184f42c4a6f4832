// =============================================================================
// rcfl_requests.sv: requests waiting at the set and dequeue ports
// =============================================================================

// A slot holds the request presented on a port until it transfers. Requests of
// one group are presented together, only in a cycle where all their ports are
// ready, and none before cycle 'at'.
class rcfl_requests;

  localparam int SET_PORTS = 4;
  localparam int DEQ_PORTS = 8;

  typedef struct packed {
    bit        valid;
    bit        generated;
    bit [13:0] id;
    bit [6:0]  value;
    bit [15:0] group;
    bit [31:0] at;
  } slot_t;

  slot_t    set_slot [SET_PORTS];
  slot_t    deq_slot [DEQ_PORTS];
  slot_t    set_fifo [SET_PORTS][$];
  slot_t    deq_fifo [DEQ_PORTS][$];
  int       group_size [int];
  int       group_next;

  // outcome of gate() for the current cycle
  bit [3:0] set_show;
  bit [3:0] set_go;
  bit [7:0] deq_show;
  bit [7:0] deq_go;

  function new();
    group_next = 0;
    reset();
  endfunction

  function void reset();
    for (int p = 0; p < SET_PORTS; p++) begin
      set_slot[p] = '0;
      set_fifo[p].delete();
    end
    for (int p = 0; p < DEQ_PORTS; p++) begin
      deq_slot[p] = '0;
      deq_fifo[p].delete();
    end
    group_size.delete();
    set_show = '0;
    set_go   = '0;
    deq_show = '0;
    deq_go   = '0;
  endfunction

  // ---------------------------------------------------------------------------
  // Directed requests
  // ---------------------------------------------------------------------------

  function int new_group(int size);
    group_next++;
    if (group_next > 16'hfff0)
      group_next = 1;
    group_size[group_next] = size;
    return group_next;
  endfunction

  function slot_t make(int id, int value, int group, int unsigned at, bit generated);
    slot_t slot;
    slot.valid     = 1'b1;
    slot.generated = generated;
    slot.id        = 14'(id);
    slot.value     = 7'(value);
    slot.group     = 16'(group);
    slot.at        = at;
    return slot;
  endfunction

  function void queue_set(int port, int id, int value, int group = 0, int unsigned at = 0);
    set_fifo[port].push_back(make(id, value, group, at, 1'b0));
  endfunction

  function void queue_deq(int port, int id, int group = 0, int unsigned at = 0);
    deq_fifo[port].push_back(make(id, 0, group, at, 1'b0));
  endfunction

  function bit set_taken(int port);
    return !set_slot[port].valid && set_fifo[port].size() == 0;
  endfunction

  function bit directed_done();
    for (int p = 0; p < SET_PORTS; p++) begin
      if ((set_slot[p].valid && !set_slot[p].generated) || set_fifo[p].size() > 0)
        return 1'b0;
    end
    for (int p = 0; p < DEQ_PORTS; p++) begin
      if ((deq_slot[p].valid && !deq_slot[p].generated) || deq_fifo[p].size() > 0)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function bit empty();
    for (int p = 0; p < SET_PORTS; p++) begin
      if (set_slot[p].valid || set_fifo[p].size() > 0)
        return 1'b0;
    end
    for (int p = 0; p < DEQ_PORTS; p++) begin
      if (deq_slot[p].valid || deq_fifo[p].size() > 0)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Generated requests, only on a port without directed ones
  // ---------------------------------------------------------------------------

  function bit set_free(int port);
    return !set_slot[port].valid && set_fifo[port].size() == 0;
  endfunction

  function bit deq_free(int port);
    return !deq_slot[port].valid && deq_fifo[port].size() == 0;
  endfunction

  function void fill_set(int port, int id, int value);
    set_slot[port] = make(id, value, 0, 0, 1'b1);
  endfunction

  function void fill_deq(int port, int id);
    deq_slot[port] = make(id, 0, 0, 0, 1'b1);
  endfunction

  // ---------------------------------------------------------------------------
  // Cycle steps
  // ---------------------------------------------------------------------------

  function void load();
    for (int p = 0; p < SET_PORTS; p++) begin
      if (!set_slot[p].valid && set_fifo[p].size() > 0)
        set_slot[p] = set_fifo[p].pop_front();
    end
    for (int p = 0; p < DEQ_PORTS; p++) begin
      if (!deq_slot[p].valid && deq_fifo[p].size() > 0)
        deq_slot[p] = deq_fifo[p].pop_front();
    end
  endfunction

  function void gate(int unsigned cycle, bit [3:0] set_ready, bit [7:0] deq_ready);
    int present [int];
    bit blocked [int];
    int g;

    for (int p = 0; p < SET_PORTS; p++) begin
      g = set_slot[p].group;
      if (set_slot[p].valid && g != 0) begin
        present[g] = present.exists(g) ? present[g] + 1 : 1;
        if (!set_ready[p] || set_slot[p].at > cycle)
          blocked[g] = 1'b1;
      end
    end
    for (int p = 0; p < DEQ_PORTS; p++) begin
      g = deq_slot[p].group;
      if (deq_slot[p].valid && g != 0) begin
        present[g] = present.exists(g) ? present[g] + 1 : 1;
        if (!deq_ready[p] || deq_slot[p].at > cycle)
          blocked[g] = 1'b1;
      end
    end
    foreach (present[k]) begin
      if (!group_size.exists(k) || present[k] != group_size[k])
        blocked[k] = 1'b1;
    end

    // a lone request stays on the pins until it is taken, a group only shows when it goes
    for (int p = 0; p < SET_PORTS; p++) begin
      g           = set_slot[p].group;
      set_show[p] = set_slot[p].valid && set_slot[p].at <= cycle && (g == 0 || !blocked.exists(g));
      set_go[p]   = set_show[p] && set_ready[p];
    end
    for (int p = 0; p < DEQ_PORTS; p++) begin
      g           = deq_slot[p].group;
      deq_show[p] = deq_slot[p].valid && deq_slot[p].at <= cycle && (g == 0 || !blocked.exists(g));
      deq_go[p]   = deq_show[p] && deq_ready[p];
    end
  endfunction

  function void retire();
    for (int p = 0; p < SET_PORTS; p++) begin
      if (set_go[p]) begin
        if (set_slot[p].group != 0)
          group_size.delete(int'(set_slot[p].group));
        set_slot[p] = '0;
      end
    end
    for (int p = 0; p < DEQ_PORTS; p++) begin
      if (deq_go[p]) begin
        if (deq_slot[p].group != 0)
          group_size.delete(int'(deq_slot[p].group));
        deq_slot[p] = '0;
      end
    end
  endfunction

endclass
