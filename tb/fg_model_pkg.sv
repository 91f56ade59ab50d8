// ============================================================================
// fg_model_pkg.sv   reference model of the fragment guard
// ============================================================================

`timescale 1ns/1ps

package fg_model_pkg;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================

  localparam int WALK_DEPTH = 8;
  localparam int SETS       = 256;
  localparam int WAYS       = 4;

  localparam logic [1:0] VERDICT_FORWARD  = 2'd0;
  localparam logic [1:0] VERDICT_ATOMIC   = 2'd1;
  localparam logic [1:0] VERDICT_FRAGMENT = 2'd2;
  localparam logic [1:0] VERDICT_DROP     = 2'd3;

  localparam logic [3:0] REASON_NONE       = 4'd0;
  localparam logic [3:0] REASON_INCOMPLETE = 4'd1;
  localparam logic [3:0] REASON_REPEATED   = 4'd2;
  localparam logic [3:0] REASON_BAD        = 4'd3;
  localparam logic [3:0] REASON_LONG       = 4'd4;
  localparam logic [3:0] REASON_MALFORMED  = 4'd5;
  localparam logic [3:0] REASON_CONFLICT   = 4'd6;
  localparam logic [3:0] REASON_BEYOND     = 4'd7;
  localparam logic [3:0] REASON_OVERSIZE   = 4'd8;
  localparam logic [3:0] REASON_UNALIGNED  = 4'd9;

  // Largest 8 x offset + packet length whose reassembled payload fits in
  // 65,535 bytes
  localparam int FRAGMENT_END_LIMIT = 65_583;

  typedef enum int {
    END_UPPER,
    END_TOO_LONG,
    END_LEAVING,
    END_TRUNCATED,
    END_REPEATED,
    END_MISPLACED_HBH,
    END_ODD_AH,
    END_NONFIRST
  } walk_end_e;

  typedef enum int {
    CLASS_PLAIN,
    CLASS_ATOMIC,
    CLASS_FIRST,
    CLASS_LATER
  } fragment_class_e;

  // Counter numbers follow the register map from 0x084 on; number 13 is
  // TRAIN_STATE and holds no counter
  localparam int COUNT_VECTORS   = 8;
  localparam int COUNT_ACCESSES  = 9;
  localparam int COUNT_INSERTS   = 10;
  localparam int COUNT_EVICTIONS = 11;
  localparam int COUNT_AGED      = 12;
  localparam int COUNT_OVERSIZE  = 14;
  localparam int COUNT_UNALIGNED = 15;
  localparam int COUNTERS        = 16;

  // Counter registers: 0x084 to 0x0B0, then 0x0B8 and 0x0BC
  localparam int COUNTER_REGISTERS = 14;

  localparam logic [31:0] INFO_VALUE    = 32'h0100_0408;
  localparam logic [31:0] CTRL_RESET    = 32'h0000_0A01;
  localparam logic [31:0] TIMEOUT_RESET = 32'h0000_0400;

  localparam logic [295:0] SEED_RESET = {
    8'hC1, 32'hCBBB_9D5D, 32'h5BE0_CD19, 32'h1F83_D9AB, 32'h9B05_688C,
    32'h510E_527F, 32'hA54F_F53A, 32'h3C6E_F372, 32'hBB67_AE85, 32'h6A09_E667
  };

  // Register addresses
  localparam logic [11:0] ADDR_INFO        = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_TIMEOUT     = 12'h008;
  localparam logic [11:0] ADDR_SEED_COMMIT = 12'h00C;
  localparam logic [11:0] ADDR_SEED0       = 12'h020;
  localparam logic [11:0] ADDR_SEED3       = 12'h02C;
  localparam logic [11:0] ADDR_SEED9       = 12'h044;
  localparam logic [11:0] ADDR_COUNTER1    = 12'h084;
  localparam logic [11:0] ADDR_AGED        = 12'h0B0;
  localparam logic [11:0] ADDR_TRAIN_STATE = 12'h0B4;
  localparam logic [11:0] ADDR_OVERSIZE    = 12'h0B8;
  localparam logic [11:0] ADDR_UNALIGNED   = 12'h0BC;
  localparam logic [11:0] ADDR_BIST_CTRL   = 12'h100;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h104;

  // ==========================================================================
  // Descriptor fields
  // ==========================================================================

  typedef struct {
    logic [127:0] src;
    logic [127:0] dst;
    logic [31:0]  ident;
    logic [1:0]   verdict;
    logic [3:0]   reason;
    logic [12:0]  offset;
    logic         more;
    logic [7:0]   end_type;
    logic [7:0]   end_offset;
    logic [15:0]  length;
    logic [7:0]   set;
    logic [1:0]   way;
    logic         frag;
    logic         hit;
  } descriptor_t;

  function automatic logic [351:0] pack_descriptor(descriptor_t d);
    logic [351:0] v;
    v[127:0]   = d.src;
    v[255:128] = d.dst;
    v[287:256] = d.ident;
    v[289:288] = d.verdict;
    v[293:290] = d.reason;
    v[306:294] = d.offset;
    v[307]     = d.more;
    v[315:308] = d.end_type;
    v[323:316] = d.end_offset;
    v[339:324] = d.length;
    v[347:340] = d.set;
    v[349:348] = d.way;
    v[350]     = d.frag;
    v[351]     = d.hit;
    return v;
  endfunction

  function automatic descriptor_t unpack_descriptor(logic [351:0] v);
    descriptor_t d;
    d.src        = v[127:0];
    d.dst        = v[255:128];
    d.ident      = v[287:256];
    d.verdict    = v[289:288];
    d.reason     = v[293:290];
    d.offset     = v[306:294];
    d.more       = v[307];
    d.end_type   = v[315:308];
    d.end_offset = v[323:316];
    d.length     = v[339:324];
    d.set        = v[347:340];
    d.way        = v[349:348];
    d.frag       = v[350];
    d.hit        = v[351];
    return d;
  endfunction

  // Field names and bit ranges, for mismatch reports
  function automatic string field_report(logic [351:0] expected, logic [351:0] got);
    string text;
    int lows[14]  = '{0, 128, 256, 288, 290, 294, 307, 308, 316, 324, 340, 348, 350, 351};
    int highs[14] = '{127, 255, 287, 289, 293, 306, 307, 315, 323, 339, 347, 349, 350, 351};
    string names[14] = '{"src", "dst", "ident", "verdict", "reason", "frag_offset", "more",
                         "end_type", "end_offset", "length", "set", "way", "frag", "hit"};
    text = "";
    for (int f = 0; f < 14; f++) begin
      logic [127:0] e;
      logic [127:0] g;
      e = '0;
      g = '0;
      for (int b = lows[f]; b <= highs[f]; b++) begin
        e[b - lows[f]] = expected[b];
        g[b - lows[f]] = got[b];
      end
      if (e !== g) text = {text, $sformatf(" %s expected %0h got %0h;", names[f], e, g)};
    end
    return text;
  endfunction

  // ==========================================================================
  // Header walk
  // ==========================================================================

  typedef struct {
    walk_end_e   kind;
    int          position;
    logic [7:0]  end_type;
    int          end_position;
    bit          frag;
    logic [12:0] offset;
    logic        more;
    logic [31:0] ident;
    int          headers;
  } walk_t;

  function automatic logic [7:0] packet_byte(logic [1087:0] hv, int i);
    return hv[8 * i +: 8];
  endfunction

  function automatic bit is_extension(logic [7:0] kind);
    return kind == 8'd0 || kind == 8'd43 || kind == 8'd44 || kind == 8'd51 || kind == 8'd60;
  endfunction

  function automatic int header_size(logic [7:0] kind, logic [7:0] length_field);
    if (kind == 8'd44) return 8;
    if (kind == 8'd51) return (int'(length_field) + 2) * 4;
    return (int'(length_field) + 1) * 8;
  endfunction

  function automatic int upper_minimum(logic [7:0] kind);
    case (kind)
      8'd6:    return 20;
      8'd17:   return 8;
      8'd58:   return 4;
      8'd59:   return 0;
      default: return 8;
    endcase
  endfunction

  function automatic walk_t walk(logic [1087:0] hv, int depth = WALK_DEPTH);
    walk_t w;
    int p;
    logic [7:0] t;
    int length;
    bit fragment_seen;

    length = int'(hv[1039:1024]);
    p = 40;
    t = packet_byte(hv, 6);
    fragment_seen = 0;
    w.frag = 0;
    w.offset = '0;
    w.more = 1'b0;
    w.ident = '0;
    w.headers = 0;

    forever begin
      if (!is_extension(t)) begin
        w.kind = END_UPPER;
        break;
      end
      if (w.headers == depth) begin
        w.kind = END_TOO_LONG;
        break;
      end
      if (p >= 128) begin
        w.kind = END_LEAVING;
        break;
      end
      if (p + 8 > length) begin
        w.kind = END_TRUNCATED;
        break;
      end
      if (t == 8'd44 && fragment_seen) begin
        w.kind = END_REPEATED;
        break;
      end
      if (t == 8'd0 && w.headers > 0) begin
        w.kind = END_MISPLACED_HBH;
        break;
      end
      if (t == 8'd51 && packet_byte(hv, p + 1)[0]) begin
        w.kind = END_ODD_AH;
        break;
      end

      // Consume the header
      w.headers++;
      if (t == 8'd44) begin
        fragment_seen = 1;
        w.frag = 1;
        w.offset = {packet_byte(hv, p + 2), packet_byte(hv, p + 3)} >> 3;
        w.more = packet_byte(hv, p + 3)[0];
        w.ident = {packet_byte(hv, p + 7), packet_byte(hv, p + 6),
                   packet_byte(hv, p + 5), packet_byte(hv, p + 4)};
        if (w.offset != 0) begin
          w.kind = END_NONFIRST;
          w.position = p;
          w.end_type = packet_byte(hv, p);
          w.end_position = p + 8;
          return w;
        end
        t = packet_byte(hv, p);
        p = p + 8;
      end else begin
        int size;
        size = header_size(t, packet_byte(hv, p + 1));
        t = packet_byte(hv, p);
        p = p + size;
      end
    end

    w.position = p;
    w.end_type = t;
    w.end_position = p;
    return w;
  endfunction

  // Size checks of a fragment that no walk rule dropped
  function automatic logic [3:0] size_rule(walk_t w, logic [15:0] length);
    if (!w.frag) return REASON_NONE;
    if (8 * int'(w.offset) + int'(length) > FRAGMENT_END_LIMIT) return REASON_OVERSIZE;
    if (w.more && length[2:0] != 3'd0) return REASON_UNALIGNED;
    return REASON_NONE;
  endfunction

  // Counter of a drop reason
  function automatic int reason_counter(logic [3:0] reason);
    if (reason == REASON_OVERSIZE) return COUNT_OVERSIZE;
    if (reason == REASON_UNALIGNED) return COUNT_UNALIGNED;
    return int'(reason);
  endfunction

  function automatic fragment_class_e classify(walk_t w);
    if (!w.frag) return CLASS_PLAIN;
    if (w.offset != 0) return CLASS_LATER;
    if (w.more) return CLASS_FIRST;
    return CLASS_ATOMIC;
  endfunction

  // ==========================================================================
  // Set hash
  // ==========================================================================

  function automatic logic [7:0] toeplitz(logic [287:0] key, logic [295:0] seed);
    logic [7:0] h;
    h = '0;
    for (int i = 0; i < 288; i++)
      if (key[i]) h ^= seed[i +: 8];
    return h;
  endfunction


  // Identification that puts a key into a chosen set, by solving the hash,
  // which is linear in the key bits, over the 32 Identification bits
  function automatic logic [31:0] ident_for_set(logic [127:0] src, logic [127:0] dst,
                                                logic [7:0] target, logic [295:0] seed);
    logic [7:0]  need;
    logic [31:0] ident;
    int rows;
    logic [7:0]  pivot_value [8];
    logic [31:0] pivot_choice [8];
    int          pivot_bit [8];

    need = target ^ toeplitz({32'h0, dst, src}, seed);
    rows = 0;
    for (int i = 0; i < 32; i++) begin
      logic [7:0] v;
      logic [31:0] c;
      v = seed[256 + i +: 8];
      c = 32'h1 << i;
      for (int r = 0; r < rows; r++)
        if (v[pivot_bit[r]]) begin
          v ^= pivot_value[r];
          c ^= pivot_choice[r];
        end
      if (v != 0 && rows < 8) begin
        int b;
        b = 0;
        for (int k = 0; k < 8; k++) if (v[k]) b = k;
        for (int r = 0; r < rows; r++)
          if (pivot_value[r][b]) begin
            pivot_value[r] ^= v;
            pivot_choice[r] ^= c;
          end
        pivot_value[rows] = v;
        pivot_choice[rows] = c;
        pivot_bit[rows] = b;
        rows++;
      end
    end

    ident = '0;
    for (int r = 0; r < rows; r++)
      if (need[pivot_bit[r]]) begin
        need ^= pivot_value[r];
        ident ^= pivot_choice[r];
      end
    return ident;
  endfunction

  // ==========================================================================
  // Vector record
  // ==========================================================================

  class fg_entry;
    int          in_cycle;
    descriptor_t d;
    logic [7:0]  set_new;
    bit          two_seeds;
    bit          access;
    bit          first;
    logic [3:0]  rule;
    int          read_phase;
    bit          done;
    fragment_class_e kind;
    walk_end_e   walk_end;
  endclass

  // ==========================================================================
  // Block model
  // ==========================================================================

  class fg_model;

    // Train table
    bit          valid      [SETS][WAYS];
    logic [287:0] train_key [SETS][WAYS];
    bit          bad        [SETS][WAYS];
    bit          first_seen [SETS][WAYS];
    int          count      [SETS][WAYS];
    logic [15:0] last_tick  [SETS][WAYS];
    int          last_access [SETS][WAYS];

    // TRAIN_STATE and the cycles at which it changed
    logic [31:0] train_state;
    int          state_access;
    int          state_cycles[$];
    logic [31:0] state_values[$];
    logic [31:0] state_before;

    // Walk depth as INFO reports it, and the latency that follows
    int          depth;
    int          latency;

    // Slots and time
    int          cycle;
    logic [15:0] tick;
    int          aging_pointer;
    fg_entry     claims[int];
    fg_entry     outputs[$];
    fg_entry     counting[$];

    // Registers
    logic [31:0]  ctrl;
    logic [31:0]  timeout;
    logic [295:0] shadow_seed;
    logic [295:0] active_seed;
    logic [295:0] next_seed;
    bit           seed_window;

    // Tick offset left open by a tick_shift change that lands at an unknown
    // cycle of its transfer; the next TRAIN_STATE read settles it
    bit           tick_known;
    bit           tick_pending;
    int           tick_window_start;
    int           tick_window_end;
    int           tick_deltas[$];

    // Counters: totals never clear, a clear moves the base, and a deposit
    // sets the value at the base
    longint unsigned total [COUNTERS];
    longint unsigned base  [COUNTERS];
    longint unsigned loaded [COUNTERS];
    longint unsigned slack [COUNTERS];
    longint unsigned window_start [COUNTERS];

    // Model self-consistency faults, reported by the bench
    int           faults;
    string        last_fault;

    // Statistics for the bench
    int           hits;
    int           misses;
    int           evictions_seen;
    int           aged_seen;
    int           conflicts;

    function new();
      depth = WALK_DEPTH;
      latency = WALK_DEPTH + 7;
      reset();
    endfunction

    function void set_depth(int walk_depth);
      depth = walk_depth;
      latency = walk_depth + 7;
    endfunction

    function void reset();
      for (int s = 0; s < SETS; s++)
        for (int w = 0; w < WAYS; w++) begin
          valid[s][w] = 0;
          bad[s][w] = 0;
          first_seen[s][w] = 0;
          count[s][w] = 0;
          last_tick[s][w] = '0;
          last_access[s][w] = 0;
          train_key[s][w] = '0;
        end
      train_state = '0;
      state_access = -1;
      state_cycles.delete();
      state_values.delete();
      state_before = '0;
      tick_known = 1;
      tick_pending = 0;
      tick_deltas.delete();
      cycle = 0;
      tick = '0;
      aging_pointer = 0;
      claims.delete();
      outputs.delete();
      counting.delete();
      ctrl = CTRL_RESET;
      timeout = TIMEOUT_RESET;
      shadow_seed = SEED_RESET;
      active_seed = SEED_RESET;
      next_seed = SEED_RESET;
      seed_window = 0;
      for (int i = 0; i < COUNTERS; i++) begin
        total[i] = 0;
        base[i] = 0;
        loaded[i] = 0;
        slack[i] = 0;
        window_start[i] = 0;
      end
    endfunction

    function void fault(string text);
      faults++;
      last_fault = text;
    endfunction

    // ------------------------------------------------------------------------
    // One clk cycle, counted from cycle 0 after a core reset
    // ------------------------------------------------------------------------

    function void step(bit hv_valid, logic [1087:0] hv);
      int mask;

      if (hv_valid) accept(hv);

      if (cycle >= 2 && (cycle % 2) == 0) read_phase(cycle - 2);

      while (counting.size() > 0 && counting[0].in_cycle + latency == cycle) begin
        fg_entry e;
        e = counting.pop_front();
        total[COUNT_VECTORS]++;
        if (e.d.verdict == VERDICT_DROP) total[reason_counter(e.d.reason)]++;
      end

      mask = (1 << int'(ctrl[11:8])) - 1;
      if ((cycle & mask) == mask) tick = tick + 16'd1;
      cycle++;
    endfunction

    // ------------------------------------------------------------------------
    // Vector entry: walk, class, key, set and slot claim
    // ------------------------------------------------------------------------

    function fg_entry evaluate(logic [1087:0] hv, int at_cycle);
      fg_entry e;
      walk_t w;
      logic [287:0] key;

      e = new();
      w = walk(hv, depth);
      e.in_cycle = at_cycle;
      e.kind = classify(w);
      e.walk_end = w.kind;

      e.d.src = hv[191:64];
      e.d.dst = hv[319:192];
      e.d.frag = w.frag;
      e.d.ident = w.frag ? w.ident : 32'h0;
      e.d.offset = w.frag ? w.offset : 13'h0;
      e.d.more = w.frag ? w.more : 1'b0;
      e.d.end_type = w.end_type;
      e.d.end_offset = w.end_position >= 255 ? 8'd255 : 8'(w.end_position);
      e.d.length = hv[1039:1024];
      e.d.hit = 1'b0;
      e.d.way = 2'd0;
      e.d.verdict = VERDICT_FORWARD;
      e.d.reason = REASON_NONE;

      key = {e.d.ident, e.d.dst, e.d.src};
      e.d.set = toeplitz(key, active_seed);
      e.set_new = seed_window ? toeplitz(key, next_seed) : e.d.set;
      e.two_seeds = seed_window && (e.set_new != e.d.set);

      e.access = 0;
      e.first = (e.kind == CLASS_FIRST);
      e.rule = REASON_NONE;

      case (e.kind)
        CLASS_PLAIN, CLASS_ATOMIC: begin
          case (w.kind)
            END_UPPER:     e.d.verdict = (e.kind == CLASS_PLAIN) ? VERDICT_FORWARD : VERDICT_ATOMIC;
            END_TOO_LONG:  e.rule = REASON_LONG;
            END_LEAVING:   e.rule = REASON_BEYOND;
            END_TRUNCATED: e.rule = REASON_MALFORMED;
            END_REPEATED:  e.rule = REASON_REPEATED;
            END_MISPLACED_HBH,
            END_ODD_AH:    e.rule = REASON_MALFORMED;
            default:       fault($sformatf("plain or atomic vector ended as %s", w.kind.name()));
          endcase
          if (e.rule != REASON_NONE) begin
            e.d.verdict = VERDICT_DROP;
            e.d.reason = e.rule;
          end
          e.done = 1;
        end
        CLASS_FIRST: begin
          e.access = 1;
          case (w.kind)
            END_UPPER: begin
              int need;
              need = w.position + upper_minimum(w.end_type);
              if (need > 128 || need > int'(hv[1039:1024])) e.rule = REASON_INCOMPLETE;
            end
            END_TOO_LONG:  e.rule = REASON_LONG;
            END_LEAVING:   e.rule = REASON_INCOMPLETE;
            END_TRUNCATED: e.rule = REASON_MALFORMED;
            END_REPEATED:  e.rule = REASON_REPEATED;
            END_MISPLACED_HBH,
            END_ODD_AH:    e.rule = REASON_MALFORMED;
            default:       fault("first fragment ended as NONFIRST");
          endcase
          if (e.rule == REASON_NONE) e.rule = size_rule(w, e.d.length);
        end
        CLASS_LATER: begin
          e.access = 1;
          if (w.kind != END_NONFIRST) fault("later fragment did not end as NONFIRST");
          e.rule = size_rule(w, e.d.length);
        end
      endcase
      return e;
    endfunction

    function void accept(logic [1087:0] hv);
      fg_entry e;
      e = evaluate(hv, cycle);

      if (e.access) begin
        int r;
        r = cycle + depth + 2;
        if (r % 2 != 0) r++;
        e.read_phase = r;
        if (claims.exists(r)) begin
          e.access = 0;
          e.d.verdict = VERDICT_DROP;
          e.d.reason = REASON_CONFLICT;
          e.done = 1;
          conflicts++;
        end else begin
          claims[r] = e;
          if (e.two_seeds) fault("table access inside a seed commit window");
        end
      end

      outputs.push_back(e);
      counting.push_back(e);
    endfunction

    // ------------------------------------------------------------------------
    // Read phase: one access, or aging of one set
    // ------------------------------------------------------------------------

    function void read_phase(int r);
      if (claims.exists(r)) begin
        fg_entry e;
        e = claims[r];
        claims.delete(r);
        table_access(e, tick);
      end else if (ctrl[0]) begin
        age_set(aging_pointer, tick);
        aging_pointer = (aging_pointer + 1) % SETS;
      end
    endfunction

    function void table_access(fg_entry e, logic [15:0] now);
      int s;
      int hit_way;
      logic [287:0] key;

      s = int'(e.d.set);
      key = {e.d.ident, e.d.dst, e.d.src};
      hit_way = -1;
      for (int w = 0; w < WAYS; w++)
        if (hit_way < 0 && valid[s][w] && train_key[s][w] == key) hit_way = w;

      total[COUNT_ACCESSES]++;

      if (hit_way >= 0) begin
        hits++;
        e.d.hit = 1'b1;
        e.d.way = 2'(hit_way);
        if (e.rule != REASON_NONE) begin
          e.d.verdict = VERDICT_DROP;
          e.d.reason = e.rule;
          bad[s][hit_way] = 1;
        end else if (bad[s][hit_way]) begin
          e.d.verdict = VERDICT_DROP;
          e.d.reason = REASON_BAD;
        end else begin
          e.d.verdict = VERDICT_FRAGMENT;
        end
        if (e.first) first_seen[s][hit_way] = 1;
        if (count[s][hit_way] < 16383) count[s][hit_way]++;
        last_tick[s][hit_way] = now;
        last_access[s][hit_way] = cycle;
        write_back(s, hit_way);
      end else begin
        int victim;
        misses++;
        victim = -1;
        for (int w = 0; w < WAYS; w++)
          if (victim < 0 && !valid[s][w]) victim = w;
        if (victim < 0) begin
          logic [15:0] oldest;
          oldest = '0;
          victim = 0;
          for (int w = 0; w < WAYS; w++) begin
            logic [15:0] age;
            age = now - last_tick[s][w];
            if (w == 0 || age > oldest) begin
              oldest = age;
              victim = w;
            end
          end
          total[COUNT_EVICTIONS]++;
          evictions_seen++;
        end
        valid[s][victim] = 1;
        train_key[s][victim] = key;
        bad[s][victim] = (e.rule != REASON_NONE);
        first_seen[s][victim] = e.first;
        count[s][victim] = 1;
        last_tick[s][victim] = now;
        last_access[s][victim] = cycle;
        write_back(s, victim);
        total[COUNT_INSERTS]++;
        e.d.hit = 1'b0;
        e.d.way = 2'(victim);
        if (e.rule != REASON_NONE) begin
          e.d.verdict = VERDICT_DROP;
          e.d.reason = e.rule;
        end else begin
          e.d.verdict = VERDICT_FRAGMENT;
        end
      end
      e.done = 1;
    endfunction

    // TRAIN_STATE takes the written-back train in the cycle two after the
    // read phase, which is the model cycle of the access
    function void write_back(int s, int w);
      train_state = {bad[s][w], first_seen[s][w], 14'(count[s][w]), last_tick[s][w]};
      state_access = cycle;
      state_cycles.push_back(cycle);
      state_values.push_back(train_state);
      while (state_cycles.size() > 64) begin
        void'(state_cycles.pop_front());
        state_before = state_values.pop_front();
      end
    endfunction

    function void age_set(int s, logic [15:0] now);
      for (int w = 0; w < WAYS; w++) begin
        logic [15:0] age;
        age = now - last_tick[s][w];
        if (valid[s][w] && age > timeout[15:0]) begin
          valid[s][w] = 0;
          total[COUNT_AGED]++;
          aged_seen++;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Lookups for the bench
    // ------------------------------------------------------------------------

    function bit holds(logic [287:0] key, output int way);
      int s;
      s = int'(toeplitz(key, active_seed));
      for (int w = 0; w < WAYS; w++)
        if (valid[s][w] && train_key[s][w] == key) begin
          way = w;
          return 1;
        end
      way = -1;
      return 0;
    endfunction

    function int occupancy(int s);
      int n;
      n = 0;
      for (int w = 0; w < WAYS; w++) n += valid[s][w];
      return n;
    endfunction

    function bit claimed(int r);
      return claims.exists(r);
    endfunction

    function bit table_empty();
      for (int s = 0; s < SETS; s++)
        for (int w = 0; w < WAYS; w++)
          if (valid[s][w]) return 0;
      return 1;
    endfunction

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    function logic [31:0] counter_value(int n);
      longint unsigned v;
      v = total[n] - base[n] + loaded[n];
      if (v > 64'hFFFF_FFFF) v = 64'hFFFF_FFFF;
      return v[31:0];
    endfunction

    function logic [11:0] counter_address(int i);
      if (i < 12) return ADDR_COUNTER1 + 12'(4 * i);
      return ADDR_OVERSIZE + 12'(4 * (i - 12));
    endfunction

    function bit is_counter(logic [11:0] addr);
      if (addr == ADDR_OVERSIZE || addr == ADDR_UNALIGNED) return 1;
      return addr >= ADDR_COUNTER1 && addr <= ADDR_AGED && addr[1:0] == 2'b00;
    endfunction

    function int counter_number(logic [11:0] addr);
      return int'((addr - ADDR_COUNTER1) >> 2) + 1;
    endfunction

    function bit mapped(logic [11:0] addr);
      if (addr[1:0] != 2'b00) return 0;
      if (addr <= ADDR_SEED_COMMIT) return 1;
      if (addr >= ADDR_SEED0 && addr <= ADDR_SEED9) return 1;
      if (is_counter(addr)) return 1;
      if (addr == ADDR_TRAIN_STATE) return 1;
      if (addr == ADDR_BIST_CTRL || addr == ADDR_BIST_STATUS) return 1;
      return 0;
    endfunction

    // Register value as a read returns it; BIST_STATUS is the bench's job
    function logic [31:0] read_value(logic [11:0] addr);
      if (!mapped(addr)) return '0;
      if (addr == ADDR_INFO) return INFO_VALUE;
      if (addr == ADDR_CTRL) return ctrl;
      if (addr == ADDR_TIMEOUT) return timeout;
      if (addr >= ADDR_SEED0 && addr <= ADDR_SEED9) begin
        int n;
        logic [31:0] word;
        n = int'((addr - ADDR_SEED0) >> 2);
        word = '0;
        for (int b = 0; b < 32; b++)
          if (32 * n + b < 296) word[b] = shadow_seed[32 * n + b];
        return word;
      end
      if (is_counter(addr)) return counter_value(counter_number(addr));
      if (addr == ADDR_TRAIN_STATE) return train_state;
      return '0;
    endfunction

    // A write is applied at the cycle the bench chooses inside its transfer
    function void write(logic [11:0] addr, logic [31:0] data);
      if (!mapped(addr)) return;
      if (addr == ADDR_CTRL) ctrl = data & 32'h0000_0F01;
      else if (addr == ADDR_TIMEOUT) timeout = data & 32'h0000_FFFF;
      else if (addr >= ADDR_SEED0 && addr <= ADDR_SEED9) begin
        int n;
        n = int'((addr - ADDR_SEED0) >> 2);
        for (int b = 0; b < 32; b++)
          if (32 * n + b < 296) shadow_seed[32 * n + b] = data[b];
      end
    endfunction

    // ------------------------------------------------------------------------
    // Tick shift change and TRAIN_STATE
    // ------------------------------------------------------------------------

    function bit listed(int values[$], int value);
      foreach (values[i]) if (values[i] == value) return 1;
      return 0;
    endfunction

    function bit tick_step(int c, logic [3:0] shift);
      int mask;
      mask = (1 << int'(shift)) - 1;
      return (c & mask) == mask;
    endfunction

    // CTRL write whose transfer began at model cycle first. The model applies
    // the new shift from now, the block from some cycle between first and
    // now, which leaves the tick off by one of a few amounts.
    function void write_ctrl(logic [31:0] data, int first);
      logic [3:0] old_shift;
      logic [3:0] new_shift;
      int deltas[$];
      old_shift = ctrl[11:8];
      ctrl = data & 32'h0000_0F01;
      new_shift = ctrl[11:8];
      if (first < 0) first = 0;
      for (int landing = first; landing <= cycle; landing++) begin
        int delta;
        delta = 0;
        for (int c = landing; c < cycle; c++) delta += int'(tick_step(c, new_shift)) - int'(tick_step(c, old_shift));
        delta = delta & 16'hFFFF;
        if (!listed(deltas, delta)) deltas.push_back(delta);
      end
      if (deltas.size() == 1 && deltas[0] == 0) return;
      if (tick_pending) begin
        tick_known = 0;
        return;
      end
      tick_pending = 1;
      tick_window_start = first;
      tick_window_end = cycle;
      tick_deltas = deltas;
    endfunction

    // Value of TRAIN_STATE for a read between model cycles first and last.
    // Returns an empty string when the value fits; a read at an idle point
    // settles an open tick offset.
    function string train_state_mismatch(logic [31:0] got, int first, int last);
      logic [31:0] mask;
      logic [31:0] allowed[$];
      bit settle;

      mask = 32'hFFFF_FFFF;
      settle = 0;
      if (!tick_known || (tick_pending && state_access >= tick_window_start && state_access <= tick_window_end)) begin
        mask = 32'hFFFF_0000;
      end else if (tick_pending && state_access > tick_window_end) begin
        mask = 32'hFFFF_0000;
        settle = 1;
      end

      // Value at the start of the transfer and every later one
      begin
        logic [31:0] start_value;
        start_value = state_before;
        foreach (state_cycles[i]) if (state_cycles[i] <= first) start_value = state_values[i];
        allowed.push_back(start_value);
        foreach (state_cycles[i])
          if (state_cycles[i] > first && state_cycles[i] <= last && state_values[i] != allowed[$])
            allowed.push_back(state_values[i]);
      end

      foreach (allowed[i])
        if ((allowed[i] & mask) == (got & mask)) begin
          if (settle && allowed.size() == 1) return settle_tick(got[15:0]);
          return "";
        end
      begin
        string note;
        note = "";
        if (mask[15:0] == 0) note = ", tick not compared";
        return $sformatf("TRAIN_STATE reads %08h (bad %0d first %0d count %0d tick %0d), model %08h (bad %0d first %0d count %0d tick %0d)%s",
                         got, got[31], got[30], got[29:16], got[15:0],
                         train_state, train_state[31], train_state[30], train_state[29:16], train_state[15:0], note);
      end
    endfunction

    function string settle_tick(logic [15:0] got_tick);
      logic [15:0] delta;
      delta = got_tick - train_state[15:0];
      if (!listed(tick_deltas, int'(delta)))
        return $sformatf("TRAIN_STATE tick %0d, model %0d: the CTRL write in cycles %0d to %0d cannot account for %0d ticks",
                         got_tick, train_state[15:0], tick_window_start, tick_window_end, delta);
      tick = tick + delta;
      for (int s = 0; s < SETS; s++)
        for (int w = 0; w < WAYS; w++)
          if (valid[s][w] && last_access[s][w] > tick_window_end) last_tick[s][w] += delta;
      train_state[15:0] += delta;
      foreach (state_cycles[i])
        if (state_cycles[i] > tick_window_end) state_values[i][15:0] += delta;
      tick_pending = 0;
      tick_deltas.delete();
      return "";
    endfunction

    // Seed commit window: vectors inside it may use either seed
    function void commit_open();
      next_seed = shadow_seed;
      seed_window = 1;
    endfunction

    function void commit_close();
      active_seed = next_seed;
      seed_window = 0;
    endfunction

    // Counter clear window: events inside it may or may not survive the clear
    function void clear_open(int n);
      window_start[n] = total[n];
    endfunction

    function void clear_close(int n);
      slack[n] = total[n] - window_start[n];
      base[n] = total[n];
      loaded[n] = 0;
    endfunction

    // Counter flops loaded by the bench at an idle point
    function void deposit(int n, logic [31:0] value);
      slack[n] = 0;
      base[n] = total[n];
      loaded[n] = value;
    endfunction

  endclass

endpackage
