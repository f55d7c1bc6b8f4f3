// Seeded random draws for the lockstep benches
package retime_draw;

  // xorshift64*, so that a seed gives the same run on any simulator
  class Draw;
    local bit [63:0] state;

    function new(input int unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {32'(seed), ~32'(seed)};
      repeat (8) void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function bit [31:0] word();
      bit [63:0] value;
      value = next();
      return value[63:32];
    endfunction

    // true in per_million of a million draws
    function bit chance(input int unsigned per_million);
      return word() % 1_000_000 < per_million;
    endfunction

    function int unsigned below(input int unsigned limit);
      return word() % limit;
    endfunction
  endclass

  function automatic bit [7:0] to_gray8(input bit [7:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic bit [2:0] from_gray3(input bit [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

endpackage
