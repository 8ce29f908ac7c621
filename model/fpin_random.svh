// ---------------------------------------------------------------------------
// fpin_random.svh  Seeded generator shared by stimulus and model
// ---------------------------------------------------------------------------

// The bench draws from its own generator so that one seed gives the same
// stimulus in every simulator and in gate-level runs that reseed $urandom.
class fpin_random;

  local longint unsigned state;

  function new(longint unsigned seed);
    state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
    if (state == 0)
      state = 64'h1;
  endfunction

  function int unsigned next();
    longint unsigned product;
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    product = state * 64'h2545_F491_4F6C_DD1D;
    return product[63:32];
  endfunction

  function int unsigned below(int unsigned limit);
    if (limit == 0)
      return 0;
    return next() % limit;
  endfunction

  function int unsigned range(int unsigned low, int unsigned high);
    return low + below(high - low + 1);
  endfunction

  function bit chance(int unsigned percent);
    return below(100) < percent;
  endfunction

endclass
