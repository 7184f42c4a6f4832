// =============================================================================
// rcfl_random.sv: seeded number generator of the testbench
// =============================================================================

// The testbench draws from its own generator, not $urandom, so that a run
// repeats exactly for a seed on every simulator and on every netlist.
class rcfl_random;

  bit [63:0] state;

  function new(int unsigned seed);
    state = 64'h9e37_79b9_7f4a_7c15 ^ {seed, ~seed};
    if (state == 64'h0)
      state = 64'h1;
    void'(next());
  endfunction

  // xorshift64*
  function int unsigned next();
    bit [63:0] product;
    state    = state ^ (state >> 12);
    state    = state ^ (state << 25);
    state    = state ^ (state >> 27);
    product  = state * 64'h2545_f491_4f6c_dd1d;
    return product[63:32];
  endfunction

  function int unsigned below(int unsigned bound);
    if (bound == 0)
      return 0;
    return next() % bound;
  endfunction

  function int unsigned range(int unsigned low, int unsigned high);
    return low + below(high - low + 1);
  endfunction

  function bit chance(int unsigned percent);
    return below(100) < percent;
  endfunction

endclass
