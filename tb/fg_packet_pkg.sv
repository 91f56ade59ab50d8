// ============================================================================
// fg_packet_pkg.sv   header vector builder and random source
// ============================================================================

`timescale 1ns/1ps

package fg_packet_pkg;

  localparam logic [7:0] TYPE_HOP      = 8'd0;
  localparam logic [7:0] TYPE_TCP      = 8'd6;
  localparam logic [7:0] TYPE_UDP      = 8'd17;
  localparam logic [7:0] TYPE_ROUTING  = 8'd43;
  localparam logic [7:0] TYPE_FRAGMENT = 8'd44;
  localparam logic [7:0] TYPE_ESP      = 8'd50;
  localparam logic [7:0] TYPE_AH       = 8'd51;
  localparam logic [7:0] TYPE_ICMP     = 8'd58;
  localparam logic [7:0] TYPE_NONE     = 8'd59;
  localparam logic [7:0] TYPE_DEST     = 8'd60;

  // ==========================================================================
  // Random source
  // ==========================================================================

  // The bench keeps its own generator so that a run repeats exactly whatever
  // the simulator does with $urandom.
  class fg_random;
    logic [63:0] state;

    function new(longint unsigned seed);
      state = 64'(seed) ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
      void'(next());
      void'(next());
    endfunction

    function logic [63:0] next();
      logic [63:0] x;
      x = state;
      x = x ^ (x >> 12);
      x = x ^ (x << 25);
      x = x ^ (x >> 27);
      state = x;
      return x * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int n);
      logic [63:0] v;
      if (n <= 1) return 0;
      v = next();
      return int'(v[62:31] % 32'(n));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [31:0] word();
      logic [63:0] v;
      v = next();
      return v[63:32];
    endfunction

    function logic [127:0] wide();
      return {next(), next()};
    endfunction
  endclass

  // ==========================================================================
  // Header vector
  // ==========================================================================

  class fg_packet;
    logic [7:0]  data [128];
    int          length;
    logic [15:0] port;
    logic [31:0] stamp;
    int          position;
    int          link;
    int          headers;

    function new(fg_random rng);
      for (int i = 0; i < 128; i++) data[i] = 8'(rng.next() >> 56);
      port = 16'(rng.next() >> 48);
      stamp = rng.word();
      data[0] = 8'h60 | (data[0] & 8'h0F);
      data[7] = 8'd64;
      position = 40;
      link = 6;
      headers = 0;
      length = 128;
    endfunction

    function void put(int i, logic [7:0] value);
      if (i >= 0 && i < 128) data[i] = value;
    endfunction

    function void addresses(logic [127:0] src, logic [127:0] dst);
      for (int i = 0; i < 16; i++) begin
        data[8 + i] = src[8 * i +: 8];
        data[24 + i] = dst[8 * i +: 8];
      end
    endfunction

    // Options header (Hop-by-Hop, Routing, Destination Options) of size bytes
    function int options(logic [7:0] kind, int size);
      int at;
      at = position;
      put(link, kind);
      put(at + 1, 8'((size / 8) - 1));
      link = at;
      position = at + size;
      headers++;
      return at;
    endfunction

    // AH with a raw length field, so that odd values can be built
    function int ah(logic [7:0] length_field);
      int at;
      at = position;
      put(link, TYPE_AH);
      put(at + 1, length_field);
      put(at + 2, 8'h00);
      put(at + 3, 8'h00);
      link = at;
      position = at + (int'(length_field) + 2) * 4;
      headers++;
      return at;
    endfunction

    function int fragment(int offset, bit more, logic [31:0] ident);
      int at;
      at = position;
      put(link, TYPE_FRAGMENT);
      put(at + 1, 8'h00);
      fragment_field(at, offset, more);
      put(at + 4, ident[7:0]);
      put(at + 5, ident[15:8]);
      put(at + 6, ident[23:16]);
      put(at + 7, ident[31:24]);
      link = at;
      position = at + 8;
      headers++;
      return at;
    endfunction

    // Offset and M flag of the Fragment Header at byte at
    function void fragment_field(int at, int offset, bit more);
      logic [15:0] field;
      field = {13'(offset), 2'b00, more};
      put(at + 2, field[15:8]);
      put(at + 3, field[7:0]);
    endfunction

    // Next Header of the last header; ends the chain for the builder
    function void upper(logic [7:0] kind);
      put(link, kind);
    endfunction

    // Length that covers the chain plus payload bytes
    function void payload(int bytes);
      length = position + bytes;
    endfunction

    function logic [1087:0] vector();
      logic [1087:0] v;
      for (int i = 0; i < 128; i++) v[8 * i +: 8] = data[i];
      v[1039:1024] = 16'(length);
      v[1055:1040] = port;
      v[1087:1056] = stamp;
      data[4] = 8'((length - 40) >> 8);
      data[5] = 8'(length - 40);
      v[39:32] = data[4];
      v[47:40] = data[5];
      return v;
    endfunction
  endclass

endpackage
