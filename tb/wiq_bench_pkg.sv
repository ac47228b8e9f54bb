// -----------------------------------------------------------------------------
// wiq_bench_pkg.sv  Random source and group descriptions for the bench
// -----------------------------------------------------------------------------

package wiq_bench_pkg;

  import wiq_pkg::*;

  // ---------------------------------------------------------------- random source

  // Own generator, so that a seed gives the same stimulus in every simulator
  class wiq_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    // Uniform in lo to hi inclusive
    function int range(int lo, int hi);
      if (hi <= lo)
        return lo;
      return lo + int'(next() % longint'(hi - lo + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [31:0] word();
      return next()[43:12];
    endfunction
  endclass

  // ---------------------------------------------------------------- strings

  function automatic int find_from(string path, string part, int start);
    for (int i = start; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part)
        return i;
    return -1;
  endfunction

  // Matches as the SRAM models do: a * stands for any text.
  function automatic bit path_contains(string path, string pattern);
    int    position;
    int    piece_start;
    int    found;
    string piece;
    position    = 0;
    piece_start = 0;
    for (int i = 0; i <= pattern.len(); i++) begin
      if (i == pattern.len() || pattern[i] == "*") begin
        piece = i > piece_start ? pattern.substr(piece_start, i - 1) : "";
        if (piece.len() > 0) begin
          found = find_from(path, piece, position);
          if (found < 0)
            return 1'b0;
          position = found + piece.len();
        end
        piece_start = i + 1;
      end
    end
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------- group description

  // Register names of one group before renaming; -1 marks an unused field
  typedef struct {
    bit [5:0] valid;
    int       dst[SLOTS];
    int       src1[SLOTS];
    int       src2[SLOTS];
    int       wb_delay[SLOTS];
    int       gap;
    bit       latency;
    bit       reuse;
  } group_desc_t;

  function automatic group_desc_t empty_group();
    group_desc_t d;
    d.valid   = '0;
    d.gap     = 0;
    d.latency = 1'b0;
    d.reuse   = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      d.dst[s]      = -1;
      d.src1[s]     = -1;
      d.src2[s]     = -1;
      d.wb_delay[s] = -1;
    end
    return d;
  endfunction

  function automatic void put_slot(ref group_desc_t d, input int s, input int dst, input int src1, input int src2);
    d.valid[s] = 1'b1;
    d.dst[s]   = dst;
    d.src1[s]  = src1;
    d.src2[s]  = src2;
  endfunction

endpackage
