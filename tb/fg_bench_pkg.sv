// ============================================================================
// fg_bench_pkg.sv   stimulus, checks and tests of the testbench
// ============================================================================

`timescale 1ns/1ps

package fg_bench_pkg;

  import fg_model_pkg::*;
  import fg_packet_pkg::*;

  class fg_bench;

    virtual fg_bench_if vif;

    // ========================================================================
    // Run state
    // ========================================================================

    string    test_name;
    int       seed;
    real      period_ns;
    int       reset_cycles;
    int       errors;
    int       checks;
    int       cycle_limit;
    int       max_errors;
    fg_model  model;
    fg_random rng;

    typedef struct {
      bit            valid;
      logic [1087:0] data;
      int            tag;
    } stimulus_t;

    stimulus_t stimulus[$];
    stimulus_t presented;
    int        driven_cycle;
    realtime   drive_delay;
    int        last_fragment_cycle;

    typedef enum int {
      CORE_RESET,
      CORE_FALLING,
      CORE_STARTING,
      CORE_RUN
    } core_state_e;

    // Cycle counts: cycle is absolute, cycle0 is the model's cycle 0
    int          cycle;
    int          cycle0;
    core_state_e core_state;
    int          fall_cycle;
    realtime     fall_time;
    bit          assert_request;
    bit          release_request;
    bit          outputs_defined;
    bit          trace;
    int          rise_pcycle;
    realtime     release_time;

    // Memory test mode pin: edge n of each change, and the pin as sampled at
    // the current edge and the two before it (bits 0, 1 and 2)
    typedef struct {
      int at_edge;
      bit value;
    } mbist_change_t;

    mbist_change_t mbist_changes[$];
    bit            mbist_level;
    bit [2:0]      mbist_seen;
    logic          mbist_pin;
    int            mbist_edge;
    int            edge_cycle;
    realtime       edge_time;
    int            held_back;
    int            ignored_vectors;

    // Bench-driven changes of mbist_mode stay this far from each rising edge
    // of clk, clear of the window in which edge n is in doubt
    localparam int MBIST_AFTER_PS  = 460;
    localparam int MBIST_BEFORE_PS = 110;

    // Vectors tagged by the cycle in which they are presented, to tell which
    // of them were accepted
    bit            presence_feeding;
    int            presence_tags[int];

    // Macro read edges, logged while a memory test is timed
    int            read_total;
    bit            read_logging;
    int            read_log[$];
    int            reference_reads[$];

    // APB side
    int          pcycle;
    realtime     pclk_time;
    int          core_fall_pcycle;
    int          state_reads;
    int          reset_completions;
    int          pready_pcycle;
    bit          apb_defined;
    int          presetn_fall_pcycle;
    int          presetn_rise_pcycle;
    int          apb_start_cycle;
    int          apb_end_cycle;
    int          apb_start_pcycle;
    int          apb_end_pcycle;
    int          apb_waited;
    logic [31:0] info_value;
    realtime     apb_end_time;

    // Expected outcome of directed vectors
    typedef struct {
      string name;
      int    verdict;
      int    reason;
      int    frag;
      int    hit;
      int    way;
      int    end_type;
      int    end_offset;
      bit    seen;
    } case_t;

    case_t cases[int];
    int    next_tag;
    int    tag_at[int];

    // Statistics
    int latency_min;
    int latency_max;
    int verdict_count[4];
    int reason_count[16];
    int hit_count;
    int access_phase_count[2];
    int descriptors;
    int unknown_access_base;
    int misplaced_ends;

    // Seed commit window
    bit window_new_seen;
    int window_ambiguous;
    int window_boundaries;
    int window_boundary_cycle;

    // Workload figures
    localparam int TAG_VIRUS = 1_000_000;
    int virus_first_vector;
    int virus_last_vector;
    int virus_vectors;
    int virus_first_fragment;
    int virus_last_fragment;
    int virus_fragments;

    // ========================================================================
    // Reporting
    // ========================================================================

    function void fail(string text);
      errors++;
      $display("ERROR test=%s seed=%0d cycle=%0d (absolute %0d, %0t): %s",
               test_name, seed, cycle - cycle0, cycle, $realtime, text);
      if (errors >= max_errors) finish_run();
    endfunction

    function void check(bit condition, string text);
      checks++;
      if (!condition) fail(text);
    endfunction

    function void finish_run();
      if (checks == 0) begin
        errors++;
        $display("ERROR test=%s: the run checked nothing", test_name);
      end
      if (model != null && model.faults != 0) begin
        errors++;
        $display("ERROR test=%s: stimulus broke a model assumption %0d times, last: %s",
                 test_name, model.faults, model.last_fault);
      end
      $display("verdicts: %0d forward, %0d atomic, %0d fragment, %0d drop; %0d hits; latency %0d to %0d",
               verdict_count[0], verdict_count[1], verdict_count[2], verdict_count[3], hit_count,
               descriptors > 0 ? latency_min : 0, latency_max);
      if (state_reads > 0) $display("TRAIN_STATE compared %0d times", state_reads);
      if (reset_completions > 0) $display("%0d transfers completed while the core reset was seen", reset_completions);
      $display("FIGURE cycles %0d", cycle);
      $display("checks %0d, descriptors %0d, errors %0d", checks, descriptors, errors);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
        $error("test %s failed with %0d errors", test_name, errors);
      end
      $finish;
    endfunction

    // ========================================================================
    // Core side: model step and descriptor check at every falling edge
    // ========================================================================

    function void monitor_cycle();
      stimulus_t item;

      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: %0d cycles", cycle_limit));
        finish_run();
      end

      if (trace)
        $display("trace %0d rel %0d state %s rst_n %b hv_valid %b desc_valid %b mbist %b",
                 cycle, cycle - cycle0, core_state.name(), vif.rst_n, vif.hv_valid, vif.desc_valid, vif.mbist_mode);

      while (mbist_changes.size() > 0 && mbist_changes[0].at_edge <= cycle)
        mbist_level = mbist_changes.pop_front().value;
      mbist_seen = {mbist_seen[1:0], mbist_level};

      if (fg_sram_pkg::reads != read_total) begin
        read_total = fg_sram_pkg::reads;
        if (read_logging) read_log.push_back(cycle);
      end

      check_outputs();

      if ((assert_request || release_request) && near_pclk_edge()) begin
        // rst_n moves a cycle later rather than on a pclk edge, so that the
        // edge that samples it is known
      end else if (assert_request) begin
        vif.rst_n = 1'b0;
        assert_request = 0;
        core_state = CORE_FALLING;
        fall_cycle = cycle;
        fall_time = $realtime;
        core_fall_pcycle = pcycle;
      end else if (release_request) begin
        vif.rst_n = 1'b1;
        release_request = 0;
        core_state = CORE_STARTING;
        cycle0 = cycle + 4;
        rise_pcycle = pcycle;
        release_time = $realtime;
        model.reset();
        tag_at.delete();
      end

      item = presented;

      if (core_state == CORE_STARTING && cycle >= cycle0) begin
        core_state = CORE_RUN;
        unknown_access_base = fg_sram_pkg::unknown_accesses;
      end

      if (core_state == CORE_RUN) begin
        bit accepted;
        accepted = item.valid && !mbist_seen[1];
        if (item.valid && mbist_seen[1]) ignored_vectors++;
        if (model.cycle != cycle - cycle0) fail("model lost its cycle count");
        if (accepted) tag_at[cycle - cycle0] = item.tag;
        model.step(accepted, item.data);
      end else if (core_state == CORE_FALLING && cycle <= fall_cycle + 1) begin
        model.step(0, item.data);
      end

      cycle++;
    endfunction

    function bit near_pclk_edge();
      realtime since;
      since = $realtime - pclk_time;
      return since < 0.05ns || since > 9.95ns;
    endfunction

    function void pclk_edge();
      pcycle++;
      pclk_time = $realtime;
    endfunction

    // Edge n of a change of mbist_mode is the first rising edge of clk after it
    function void mbist_change();
      mbist_change_t c;
      int after_ps;
      if ($isunknown(vif.mbist_mode)) return;
      if (!$isunknown(mbist_pin) && vif.mbist_mode !== mbist_pin) begin
        after_ps = int'(($realtime - edge_time) / 1ps);
        check(after_ps >= MBIST_AFTER_PS && after_ps <= period_ps() - MBIST_BEFORE_PS,
              $sformatf("mbist_mode changed %0d ps after a rising edge of clk, where edge n is in doubt", after_ps));
      end
      mbist_pin = vif.mbist_mode;
      c.at_edge = $realtime > edge_time ? edge_cycle + 1 : edge_cycle;
      c.value = vif.mbist_mode;
      mbist_edge = c.at_edge;
      mbist_changes.push_back(c);
    endfunction

    function int period_ps();
      return int'(period_ns * 1000.0);
    endfunction

    // Random point for a pin change, measured from a rising edge of clk
    function realtime mbist_offset();
      return rng.range(MBIST_AFTER_PS, period_ps() - MBIST_BEFORE_PS) * 1ps;
    endfunction

    // Inputs change a quarter period after the rising edge, as they would
    // behind the ingress pipeline's output registers
    task drive_cycle();
      edge_cycle = cycle;
      edge_time = $realtime;
      #(drive_delay);
      if (stimulus.size() > 0) begin
        presented = stimulus.pop_front();
      end else begin
        presented.valid = 0;
        presented.tag = -1;
        presented.data = {rng.next(), rng.wide(), rng.wide(), rng.wide(), rng.wide(),
                          rng.wide(), rng.wide(), rng.wide(), rng.wide()};
      end
      vif.hv_valid = presented.valid;
      vif.hv_data = presented.data;
      driven_cycle = cycle;
    endtask

    function void check_outputs();
      int rel;
      rel = cycle - cycle0;

      if (!outputs_defined) return;

      if ($isunknown(vif.desc_valid)) begin
        fail("desc_valid is unknown");
        return;
      end

      // Memory test mode holds desc_valid at 0 from edge n + 2 after a rise
      // to edge n + 1 after the next fall, and the descriptors due meanwhile
      // are lost
      if (mbist_seen[2]) begin
        check(vif.desc_valid === 1'b0, "desc_valid while memory test mode holds it at 0");
        while (model.outputs.size() > 0 && model.outputs[0].in_cycle + model.latency <= rel) begin
          void'(model.outputs.pop_front());
          held_back++;
        end
        return;
      end

      case (core_state)
        CORE_RUN: begin
          if (vif.desc_valid === 1'b1) begin
            if (model.outputs.size() == 0) fail("descriptor with no vector behind it");
            else match(model.outputs.pop_front(), rel);
          end
          while (model.outputs.size() > 0 && model.outputs[0].in_cycle + model.latency < rel) begin
            fg_entry e;
            e = model.outputs.pop_front();
            fail($sformatf("descriptor of the vector of cycle %0d is missing", e.in_cycle));
          end
        end
        CORE_FALLING: begin
          // Two more edges may still deliver descriptors of earlier vectors
          if (cycle <= fall_cycle + 2) begin
            if (vif.desc_valid === 1'b1) begin
              if (model.outputs.size() == 0) fail("descriptor with no vector behind it after rst_n fell");
              else match(model.outputs.pop_front(), rel);
            end else begin
              while (model.outputs.size() > 0 && model.outputs[0].in_cycle + model.latency <= rel)
                void'(model.outputs.pop_front());
            end
          end else begin
            check(vif.desc_valid === 1'b0, "desc_valid from the third edge after rst_n fell");
          end
        end
        default: begin
          check(vif.desc_valid === 1'b0, "desc_valid before the first accepted vector");
        end
      endcase
    endfunction

    // One descriptor against its model entry, field by field
    function void match(fg_entry e, int rel);
      logic [351:0] expected;
      logic [351:0] got;
      descriptor_t g;
      int latency;

      checks++;
      descriptors++;
      latency = rel - e.in_cycle;
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
      if (latency != model.latency)
        fail($sformatf("latency %0d for the vector of cycle %0d, expected %0d", latency, e.in_cycle, model.latency));
      if (!e.done) fail($sformatf("model entry of cycle %0d was never resolved", e.in_cycle));

      got = vif.desc_data;
      if ($isunknown(got)) fail($sformatf("descriptor of cycle %0d holds unknown bits: %h", e.in_cycle, got));
      g = unpack_descriptor(got);

      if (e.two_seeds) begin
        window_ambiguous++;
        if (g.set == e.set_new) begin
          if (!window_new_seen) begin
            window_boundaries++;
            window_boundary_cycle = e.in_cycle;
          end
          window_new_seen = 1;
          e.d.set = e.set_new;
        end else if (g.set == e.d.set) begin
          if (window_new_seen)
            fail($sformatf("vector of cycle %0d hashed with the old seed after the boundary", e.in_cycle));
        end
      end

      expected = pack_descriptor(e.d);
      if (expected !== got)
        fail($sformatf("descriptor of cycle %0d (%s, %s):%s", e.in_cycle, e.kind.name(), e.walk_end.name(),
                       field_report(expected, got)));

      verdict_count[e.d.verdict]++;
      reason_count[e.d.reason]++;
      if (e.walk_end == END_MISPLACED_HBH) misplaced_ends++;
      if (e.d.hit) hit_count++;
      if (e.access) access_phase_count[e.in_cycle % 2]++;

      if (tag_at.exists(e.in_cycle)) begin
        int tag;
        tag = tag_at[e.in_cycle];
        tag_at.delete(e.in_cycle);
        if (tag == TAG_VIRUS) begin
          if (virus_vectors == 0) virus_first_vector = rel;
          virus_last_vector = rel;
          virus_vectors++;
          if (g.frag) begin
            if (virus_fragments == 0) virus_first_fragment = rel;
            virus_last_fragment = rel;
            virus_fragments++;
          end
        end else if (cases.exists(tag)) begin
          case_t c;
          c = cases[tag];
          checks++;
          if ((c.verdict >= 0 && g.verdict != c.verdict) || (c.reason >= 0 && g.reason != c.reason) ||
              (c.frag >= 0 && g.frag != c.frag) || (c.hit >= 0 && g.hit != c.hit) ||
              (c.way >= 0 && g.way != c.way))
            fail($sformatf("case '%s': verdict %0d reason %0d frag %0d hit %0d way %0d, expected %0d %0d %0d %0d %0d",
                           c.name, g.verdict, g.reason, g.frag, g.hit, g.way,
                           c.verdict, c.reason, c.frag, c.hit, c.way));
          if ((c.end_type >= 0 && g.end_type != c.end_type) || (c.end_offset >= 0 && g.end_offset != c.end_offset))
            fail($sformatf("case '%s': end_type %0d end_offset %0d, expected %0d %0d",
                           c.name, g.end_type, g.end_offset, c.end_type, c.end_offset));
          cases[tag].seen = 1;
        end
      end
    endfunction

    // ========================================================================
    // Stimulus queue
    // ========================================================================

    // Absolute cycle in which the next queued vector will be presented; the
    // test thread may run at any time within a cycle
    function int next_slot();
      return (driven_cycle == cycle ? cycle + 1 : cycle) + stimulus.size();
    endfunction

    function int next_cycle();
      return next_slot() - cycle0;
    endfunction

    function void push(logic [1087:0] data, bit fragment, int tag = -1);
      stimulus_t item;
      if (fragment && last_fragment_cycle == next_slot() - 1) push_idle(1);
      if (fragment) last_fragment_cycle = next_slot();
      item.valid = 1;
      item.data = data;
      item.tag = tag;
      stimulus.push_back(item);
    endfunction

    // Adjacent fragments on purpose, to break the spacing rule
    function void push_unspaced(logic [1087:0] data, int tag = -1);
      stimulus_t item;
      last_fragment_cycle = next_slot();
      item.valid = 1;
      item.data = data;
      item.tag = tag;
      stimulus.push_back(item);
    endfunction

    function void push_idle(int count);
      stimulus_t item;
      for (int i = 0; i < count; i++) begin
        item.valid = 0;
        item.tag = -1;
        item.data = {rng.wide(), rng.wide(), rng.wide(), rng.wide(), rng.wide(),
                     rng.wide(), rng.wide(), rng.wide(), rng.next()};
        stimulus.push_back(item);
      end
    endfunction

    // Pad so that the next vector is presented in a cycle of the given parity
    function void align(int parity);
      if ((next_cycle() % 2) != parity) push_idle(1);
    endfunction

    task clocks(int count);
      repeat (count) @(posedge vif.clk);
    endtask

    task wait_queue();
      while (stimulus.size() > 0) @(posedge vif.clk);
    endtask

    task drain();
      wait_queue();
      while (model.outputs.size() > 0 || model.claims.size() > 0) @(posedge vif.clk);
      clocks(2);
    endtask

    function int expect_case(string name, int verdict, int reason, int frag, int hit = -1, int way = -1);
      case_t c;
      c.name = name;
      c.verdict = verdict;
      c.reason = reason;
      c.frag = frag;
      c.hit = hit;
      c.way = way;
      c.end_type = -1;
      c.end_offset = -1;
      c.seen = 0;
      next_tag++;
      cases[next_tag] = c;
      return next_tag;
    endfunction

    function void check_cases_seen();
      foreach (cases[tag]) check(cases[tag].seen, $sformatf("case '%s' never produced a descriptor", cases[tag].name));
    endfunction

    // ========================================================================
    // Vector builders
    // ========================================================================

    typedef struct {
      logic [127:0] src;
      logic [127:0] dst;
      logic [31:0]  ident;
    } train_t;

    function train_t fresh_train();
      train_t t;
      t.src = rng.wide();
      t.dst = rng.wide();
      t.ident = rng.word();
      return t;
    endfunction

    function train_t train_in_set(int set);
      train_t t;
      t.src = rng.wide();
      t.dst = rng.wide();
      t.ident = ident_for_set(t.src, t.dst, 8'(set), model.active_seed);
      return t;
    endfunction

    function logic [287:0] key_of(train_t t);
      return {t.ident, t.dst, t.src};
    endfunction

    function fg_packet packet_for(train_t t);
      fg_packet p;
      p = new(rng);
      p.addresses(t.src, t.dst);
      return p;
    endfunction

    function logic [7:0] random_upper();
      logic [7:0] kinds[8] = '{TYPE_TCP, TYPE_UDP, TYPE_ICMP, TYPE_NONE, TYPE_ESP, 8'd4, 8'd41, 8'd253};
      return kinds[rng.below(8)];
    endfunction

    // Options header of any kind, size a multiple of 8. Hop-by-Hop is drawn
    // only as the first header, so that directed builders keep their end.
    function void add_option(fg_packet p, int size);
      int kind;
      kind = rng.below(4);
      if (kind == 0 && p.headers > 0) kind = 2;
      case (kind)
        0: void'(p.options(TYPE_HOP, size));
        1: void'(p.options(TYPE_ROUTING, size));
        2: void'(p.options(TYPE_DEST, size));
        default: void'(p.ah(8'(size / 4 - 2)));
      endcase
    endfunction

    // Up to count small headers, keeping room for the upper header
    function void add_options(fg_packet p, int count, int room = 20);
      for (int i = 0; i < count; i++) begin
        int size;
        size = rng.chance(70) ? 8 : 16;
        if (p.position + size + (count - i - 1) * 8 + room > 128) size = 8;
        add_option(p, size);
      end
    endfunction

    function void finish_packet(fg_packet p, logic [7:0] upper_type, bit complete = 1);
      p.upper(upper_type);
      if (complete) p.length = p.position + upper_minimum(upper_type) + rng.range(0, 1400);
      if (p.length < 40) p.length = 40;
    endfunction

    function logic [1087:0] plain_vector(int depth, logic [7:0] upper_type);
      fg_packet p;
      p = packet_for(fresh_train());
      add_options(p, depth);
      finish_packet(p, upper_type);
      return p.vector();
    endfunction

    // Sized fragments keep to the size rules: with M = 1 the length is a
    // multiple of 8, and 8 x offset + length stays within the limit
    function void align_length(fg_packet p);
      p.length = (p.length + 7) / 8 * 8;
    endfunction

    function void fit_later(fg_packet p, int at, int offset, bit more);
      if (more) align_length(p);
      if (8 * offset + p.length > FRAGMENT_END_LIMIT)
        p.fragment_field(at, (FRAGMENT_END_LIMIT - p.length) / 8, more);
    endfunction

    function logic [1087:0] first_vector(train_t t, int leading, int after, logic [7:0] upper_type, bit sized = 1);
      fg_packet p;
      p = packet_for(t);
      add_options(p, leading, 8 + after * 8 + 20);
      void'(p.fragment(0, 1, t.ident));
      add_options(p, after);
      finish_packet(p, upper_type);
      if (sized) align_length(p);
      return p.vector();
    endfunction

    function logic [1087:0] later_vector(train_t t, int leading, int offset = 0, bit sized = 1);
      fg_packet p;
      int at;
      bit more;
      p = packet_for(t);
      add_options(p, leading, 16);
      if (offset == 0) offset = rng.range(1, 8191);
      more = rng.chance(60);
      at = p.fragment(offset, more, t.ident);
      finish_packet(p, random_upper());
      if (sized) fit_later(p, at, offset, more);
      return p.vector();
    endfunction

    // Later fragment of a given offset, M flag and packet length
    function logic [1087:0] later_exact(train_t t, int leading, int offset, bit more, int length);
      fg_packet p;
      p = packet_for(t);
      add_options(p, leading, 16);
      void'(p.fragment(offset, more, t.ident));
      p.upper(random_upper());
      p.length = length;
      return p.vector();
    endfunction

    // First fragment of a given packet length, complete from 100 bytes on
    function logic [1087:0] first_exact(train_t t, int leading, int length);
      fg_packet p;
      p = packet_for(t);
      add_options(p, leading, 36);
      void'(p.fragment(0, 1, t.ident));
      p.upper(TYPE_UDP);
      p.length = length;
      return p.vector();
    endfunction

    // Later fragment whose end, 8 x offset + length, lies within 16 bytes
    // either side of the reassembly limit
    function logic [1087:0] later_at_limit(train_t t, int leading);
      int length;
      int offset;
      bit more;
      length = rng.chance(50) ? rng.range(128, 1500) : rng.range(128, 65535);
      offset = (FRAGMENT_END_LIMIT - length + rng.range(-16, 16)) / 8;
      more = rng.chance(50);
      return later_exact(t, leading, offset, more, length);
    endfunction

    function logic [1087:0] atomic_vector(train_t t, int leading, int after);
      fg_packet p;
      p = packet_for(t);
      add_options(p, leading, 8 + after * 8 + 20);
      void'(p.fragment(0, 0, t.ident));
      add_options(p, after);
      finish_packet(p, random_upper());
      return p.vector();
    endfunction

    // Header of a deep chain: 0 Hop-by-Hop, 1 Routing, 2 Destination Options,
    // 3 AH, 4 first fragment, 5 later fragment, 6 atomic fragment
    localparam int CHAIN_KINDS = 7;

    function void chain_header(fg_packet p, train_t t, int kind, int size);
      case (kind)
        0: void'(p.options(TYPE_HOP, size));
        1: void'(p.options(TYPE_ROUTING, size));
        2: void'(p.options(TYPE_DEST, size));
        3: void'(p.ah(8'(size / 4 - 2)));
        4: void'(p.fragment(0, 1, t.ident));
        5: void'(p.fragment(rng.range(1, 8191), rng.chance(50), t.ident));
        default: void'(p.fragment(0, 0, t.ident));
      endcase
    endfunction

    // Chain whose seventh header starts at byte seventh and eighth at byte
    // eighth. The six before it share the bytes from byte 40 at random, and
    // one of them may be a first Fragment Header. Hop-by-Hop leads or comes
    // seventh or eighth, where it is misplaced.
    function logic [1087:0] deep_chain(train_t t, int seventh, int eighth, int kind7, int kind8,
                                       logic [7:0] upper_type, int length);
      fg_packet p;
      int units[6];
      int spare;
      int fragment_at;

      p = packet_for(t);
      fragment_at = rng.chance(30) ? rng.below(6) : -1;
      foreach (units[i]) units[i] = 1;
      spare = (seventh - 88) / 8;
      while (spare > 0) begin
        int i;
        i = rng.below(6);
        if (i != fragment_at) begin
          units[i]++;
          spare--;
        end
      end
      for (int i = 0; i < 6; i++) begin
        int kind;
        kind = rng.below(4);
        if (kind == 0 && i > 0) kind = 2;
        chain_header(p, t, i == fragment_at ? 4 : kind, 8 * units[i]);
      end
      chain_header(p, t, kind7, eighth - seventh);
      chain_header(p, t, kind8, 8 * rng.range(1, 3));
      p.upper(upper_type);
      p.length = length;
      return p.vector();
    endfunction

    function logic [7:0] chain_end();
      logic [7:0] kinds[8] = '{TYPE_TCP, TYPE_UDP, TYPE_ICMP, TYPE_NONE, TYPE_ESP, TYPE_DEST, TYPE_HOP, TYPE_FRAGMENT};
      return kinds[rng.below(8)];
    endfunction

    function int chain_length(int eighth);
      case (rng.below(4))
        0:       return eighth + rng.range(0, 8);
        1:       return eighth + rng.range(9, 40);
        default: return rng.range(136, 9000);
      endcase
    endfunction

    // Random deep chain: the eighth header anywhere from byte 96 to 136
    function logic [1087:0] random_deep_chain(train_t t, output bit fragment);
      int seventh;
      int eighth;
      int kind7;
      int kind8;
      eighth = 96 + 8 * rng.below(6);
      seventh = eighth - 8 * rng.range(1, (eighth - 88) / 8);
      kind7 = seventh == eighth - 8 ? rng.below(CHAIN_KINDS) : rng.below(4);
      kind8 = rng.below(CHAIN_KINDS);
      fragment = 1;
      return deep_chain(t, seventh, eighth, kind7, kind8, chain_end(), chain_length(eighth));
    endfunction

    // ========================================================================
    // APB master
    // ========================================================================

    // Sampled at the falling edge of pclk, so pcycle numbers the rising edge
    // that set the outputs. Edge k after presetn rises is presetn_rise_pcycle
    // + 1, edge j after rst_n rises is rise_pcycle + 1.
    function void apb_monitor();
      bit apb_in_reset;
      bit core_seen;

      apb_in_reset = presetn_fall_pcycle >= 0 && pcycle >= presetn_fall_pcycle + 3 &&
                     (presetn_rise_pcycle < presetn_fall_pcycle || pcycle <= presetn_rise_pcycle + 3);
      core_seen = core_fall_pcycle >= 0 && pcycle >= core_fall_pcycle + 3 &&
                  (rise_pcycle < core_fall_pcycle || pcycle <= rise_pcycle + 4);

      if (apb_defined) begin
        if ($isunknown(vif.apb_pready) || $isunknown(vif.apb_pslverr)) fail("apb_pready or apb_pslverr unknown");
      end
      if (vif.apb_pready === 1'b1) pready_pcycle = pcycle;

      // Cleared from the third edge after presetn falls until edge k + 3
      if (apb_in_reset) begin
        checks++;
        if (vif.apb_pready !== 1'b0 || vif.apb_pslverr !== 1'b0 || vif.apb_prdata !== 32'h0)
          fail($sformatf("APB outputs while the APB side is in reset: pready %b pslverr %b prdata %08h",
                         vif.apb_pready, vif.apb_pslverr, vif.apb_prdata));

      // The core reset is seen from the second edge after rst_n falls until
      // edge j + 3, so completions from the third edge to edge j + 3 are errors
      end else if (core_seen && vif.apb_pready === 1'b1 && vif.apb_psel === 1'b1) begin
        checks++;
        reset_completions++;
        if (vif.apb_pslverr !== 1'b1 || vif.apb_prdata !== 32'h0)
          fail($sformatf("transfer completed at pclk edge %0d with pslverr %b prdata %08h while the core reset is seen (rst_n fell before edge %0d, rose before edge %0d)",
                         pcycle, vif.apb_pslverr, vif.apb_prdata, core_fall_pcycle + 1,
                         rise_pcycle < core_fall_pcycle ? -1 : rise_pcycle + 1));
      end
    endfunction

    // One transfer. Signals change 1 ns after the rising edge of pclk and
    // are sampled on the falling edge.
    task apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                    output logic [31:0] rdata, output logic slverr, output bit completed,
                    input bit timed = 1, input bit aligned = 0);
      completed = 0;
      rdata = '0;
      slverr = 1'b0;
      if (!aligned) begin
        @(posedge vif.pclk);
        #1ns;
      end
      vif.apb_psel = 1'b1;
      vif.apb_penable = 1'b0;
      vif.apb_pwrite = write;
      vif.apb_paddr = addr;
      vif.apb_pwdata = wdata;
      apb_start_cycle = cycle;
      apb_start_pcycle = pcycle;
      @(posedge vif.pclk);
      #1ns;
      if (vif.presetn !== 1'b1) begin
        vif.apb_psel = 1'b0;
        return;
      end
      vif.apb_penable = 1'b1;
      apb_waited = 0;
      forever begin
        @(negedge vif.pclk);
        if (vif.presetn !== 1'b1) break;
        apb_waited++;
        if (vif.apb_pready === 1'b1) begin
          rdata = vif.apb_prdata;
          slverr = vif.apb_pslverr;
          completed = 1;
          break;
        end
        if (apb_waited > 60) begin
          fail($sformatf("APB transfer to %03h hangs", addr));
          break;
        end
      end
      apb_end_cycle = cycle;
      apb_end_pcycle = pcycle;
      apb_end_time = $realtime;
      if (completed) begin
        if (timed) check(apb_waited == 5, $sformatf("apb_pready in access cycle %0d of a transfer to %03h, expected 5", apb_waited, addr));
        if (write) check(rdata === 32'h0, $sformatf("write to %03h completed with apb_prdata %08h", addr, rdata));
        else check(!$isunknown(rdata), $sformatf("apb_prdata unknown reading %03h", addr));
        @(posedge vif.pclk);
        #1ns;
      end
      vif.apb_psel = 1'b0;
      vif.apb_penable = 1'b0;
    endtask

    // Register read compared with the model; counters within their window
    task reg_read(input logic [11:0] addr, output logic [31:0] data);
      logic error;
      bit completed;
      logic [31:0] low;
      longint unsigned high;
      int n;
      int first;

      n = model.is_counter(addr) ? model.counter_number(addr) : 0;
      if (n != 0) low = model.counter_value(n);
      first = model.cycle;
      apb_access(0, addr, 32'h0, data, error, completed);
      check(completed, $sformatf("read of %03h did not complete", addr));
      if (!completed) return;
      check(error === !model.mapped(addr), $sformatf("read of %03h: pslverr %b", addr, error));
      if (n != 0) begin
        high = longint'(model.counter_value(n)) + model.slack[n];
        check(data >= low && longint'(data) <= high,
              $sformatf("counter %03h reads %0d, model %0d to %0d", addr, data, low, high));
      end else if (addr == ADDR_TRAIN_STATE) begin
        string text;
        text = model.train_state_mismatch(data, first, model.cycle);
        check(text == "", text);
        state_reads++;
      end else if (addr != ADDR_BIST_STATUS) begin
        check(data === model.read_value(addr),
              $sformatf("register %03h reads %08h, expected %08h", addr, data, model.read_value(addr)));
      end
    endtask

    task reg_check(input logic [11:0] addr);
      logic [31:0] data;
      reg_read(addr, data);
    endtask

    task reg_write(input logic [11:0] addr, input logic [31:0] data);
      logic error;
      bit completed;
      logic [31:0] unused;
      int n;
      int first;
      bit commit;

      n = model.is_counter(addr) ? model.counter_number(addr) : 0;
      commit = (addr == ADDR_SEED_COMMIT) && data[0];
      if (n != 0) model.clear_open(n);
      if (commit) begin
        model.commit_open();
        window_new_seen = 0;
        window_ambiguous = 0;
        window_boundaries = 0;
        window_boundary_cycle = -1;
      end
      first = model.cycle;
      apb_access(1, addr, data, unused, error, completed);
      check(completed, $sformatf("write of %03h did not complete", addr));
      check(error === !model.mapped(addr), $sformatf("write of %03h: pslverr %b", addr, error));
      if (n != 0) model.clear_close(n);
      else if (commit) model.commit_close();
      else if (addr == ADDR_CTRL) model.write_ctrl(data, first);
      else model.write(addr, data);
    endtask

    // TRAIN_STATE against the model, with a label for the report
    task state_check(string what);
      logic [31:0] data;
      state_read(what, data);
    endtask

    // The same, and the flags and count against values given by the test
    task state_expect(string what, bit bad, bit first_seen, int count);
      logic [31:0] data;
      state_read(what, data);
      check(data[31] === bad && data[30] === first_seen && int'(data[29:16]) == count,
            $sformatf("%s: TRAIN_STATE bad %b first %b count %0d, expected %b %b %0d",
                      what, data[31], data[30], data[29:16], bad, first_seen, count));
    endtask

    task state_read(input string what, output logic [31:0] data);
      logic error;
      bit completed;
      int first;
      string text;
      first = model.cycle;
      apb_access(0, ADDR_TRAIN_STATE, 32'h0, data, error, completed);
      check(completed && error === 1'b0, $sformatf("%s: TRAIN_STATE read failed", what));
      if (!completed) return;
      text = model.train_state_mismatch(data, first, model.cycle);
      check(text == "", {what, ": ", text});
      if (trace) $display("trace TRAIN_STATE %s: %08h, model %08h, tick %0s", what, data, model.train_state,
                          model.tick_pending ? "open" : model.tick_known ? "known" : "unknown");
      state_reads++;
    endtask

    task read_all_counters();
      for (int i = 0; i < COUNTER_REGISTERS; i++) reg_check(model.counter_address(i));
    endtask

    function logic [31:0] model_counter(int n);
      return model.counter_value(n);
    endfunction

    // ========================================================================
    // Resets
    // ========================================================================

    // Core reset of the given length in clk cycles, the minimum when 0;
    // returns once the APB side can reach the core again
    task core_reset(int length = 0, bit wait_apb = 1);
      if (length == 0) length = reset_cycles;
      @(posedge vif.clk);
      assert_request = 1;
      while (core_state != CORE_FALLING || assert_request) @(posedge vif.clk);
      while (cycle < fall_cycle + length) @(posedge vif.clk);
      release_request = 1;
      while (release_request) @(posedge vif.clk);
      if (length >= reset_cycles)
        check(release_time - fall_time >= 60ns,
              $sformatf("rst_n held for %.2f ns, under the 60 ns minimum", (release_time - fall_time) / 1ns));
      if (wait_apb) wait_core_seen();
    endtask

    // Returns 1 ns after edge j + 2, where edge j is the first to sample
    // rst_n high. A setup phase started then completes normally.
    task wait_core_seen();
      do begin
        @(posedge vif.pclk);
        #1ns;
      end while (pcycle < rise_pcycle + 3);
    endtask

    task apb_reset(int length = 6, realtime skew = 1ns);
      @(posedge vif.pclk);
      #(skew);
      vif.presetn = 1'b0;
      vif.apb_psel = 1'b0;
      vif.apb_penable = 1'b0;
      presetn_fall_pcycle = pcycle;
      repeat (length) @(posedge vif.pclk);
      #1ns;
      vif.presetn = 1'b1;
      presetn_rise_pcycle = pcycle;
    endtask

    task wait_apb_ready();
      do begin
        @(posedge vif.pclk);
        #1ns;
      end while (pcycle < presetn_rise_pcycle + 4);
    endtask

    task start_run();
      vif.rst_n = 1'b0;
      vif.presetn = 1'b0;
      vif.hv_valid = 1'b0;
      vif.hv_data = '0;
      vif.apb_psel = 1'b0;
      vif.apb_penable = 1'b0;
      vif.apb_pwrite = 1'b0;
      vif.apb_paddr = '0;
      vif.apb_pwdata = '0;
      vif.scan_en = 1'b0;
      vif.test_mode = 1'b0;
      vif.scan_in = '0;
      vif.mbist_mode = 1'b0;
      vif.counter_deposit = 1'b0;
      vif.counter_index = 0;
      vif.counter_value = '0;
      presetn_fall_pcycle = 1;
      presetn_rise_pcycle = -1;
      core_fall_pcycle = 0;
      rise_pcycle = -1;
      core_state = CORE_RESET;
      fall_cycle = 0;

      // Both resets from time 0, released once every synchronizer has flushed
      repeat (12) @(posedge vif.pclk);
      outputs_defined = 1;
      apb_defined = 1;
      #1ns;
      vif.presetn = 1'b1;
      presetn_rise_pcycle = pcycle;
      @(posedge vif.clk);
      release_request = 1;
      while (release_request) @(posedge vif.clk);
      wait_apb_ready();
      wait_core_seen();

      // Walk depth from INFO; the register test holds INFO to its specified value
      begin
        logic [31:0] info;
        logic slverr;
        bit completed;
        apb_access(0, ADDR_INFO, 32'h0, info, slverr, completed);
        check(completed && slverr === 1'b0, "INFO read failed");
        info_value = info;
        if (info[7:0] >= 4 && info[7:0] <= 8) begin
          model.set_depth(int'(info[7:0]));
        end else begin
          fail($sformatf("INFO gives a walk depth of %0d", info[7:0]));
        end
        if (model.depth != WALK_DEPTH)
          $display("note: INFO gives a walk depth of %0d, the specification %0d; latency %0d expected",
                   model.depth, WALK_DEPTH, model.latency);
      end
    endtask

    // ========================================================================
    // Test: power-virus workload
    // ========================================================================

    // Fragment with a six-header chain in every even cycle, each with a fresh
    // key so that it inserts a train, and a plain vector of the full walk
    // depth in every odd cycle
    function logic [1087:0] virus_fragment(bit first);
      train_t t;
      fg_packet p;
      int at;
      t = fresh_train();
      p = packet_for(t);
      if (first) begin
        at = rng.below(6);
        for (int i = 0; i < 6; i++) begin
          if (i == at) void'(p.fragment(0, 1, t.ident));
          else add_option(p, (p.position <= 128 - 20 - 16 - (5 - i) * 8) && rng.chance(40) ? 16 : 8);
        end
        finish_packet(p, rng.chance(50) ? TYPE_TCP : TYPE_UDP);
        align_length(p);
      end else begin
        int offset;
        bit more;
        for (int i = 0; i < 5; i++) add_option(p, rng.chance(30) ? 16 : 8);
        offset = rng.range(1, 8191);
        more = rng.chance(70);
        at = p.fragment(offset, more, t.ident);
        finish_packet(p, TYPE_TCP);
        fit_later(p, at, offset, more);
      end
      return p.vector();
    endfunction

    function logic [1087:0] virus_plain();
      fg_packet p;
      p = packet_for(fresh_train());
      for (int i = 0; i < model.depth; i++)
        add_option(p, (p.position <= 128 - 20 - 16 - (model.depth - 1 - i) * 8) && rng.chance(40) ? 16 : 8);
      finish_packet(p, rng.chance(50) ? TYPE_TCP : TYPE_UDP);
      return p.vector();
    endfunction

    task test_workload();
      int pairs;
      int pushed;
      real clock_mhz;
      realtime start_time;
      realtime end_time;

      pairs = 22_000;
      cycle_limit = 49_500;
      align(0);
      start_time = $realtime;
      pushed = 0;
      while (pushed < pairs) begin
        while (stimulus.size() < 256 && pushed < pairs) begin
          stimulus_t item;
          item.valid = 1;
          item.tag = TAG_VIRUS;
          item.data = virus_fragment(pushed % 2 == 0);
          stimulus.push_back(item);
          item.data = virus_plain();
          stimulus.push_back(item);
          pushed++;
        end
        @(posedge vif.clk);
      end
      drain();
      end_time = $realtime;

      read_all_counters();
      check(model_counter(COUNT_INSERTS) == pairs, $sformatf("%0d inserts for %0d fresh trains", model_counter(COUNT_INSERTS), pairs));
      check(model.evictions_seen > pairs - 1100, "the virus did not keep the table full");

      clock_mhz = 1000.0 / period_ns;
      check(virus_vectors == 2 * pairs, $sformatf("%0d virus descriptors", virus_vectors));
      check(virus_fragments == pairs, $sformatf("%0d virus fragment descriptors", virus_fragments));
      if (virus_vectors > 1 && virus_fragments > 1) begin
        $display("FIGURE fragment_rate_mps %.2f",
                 real'(virus_fragments) / real'(virus_last_fragment - virus_first_fragment + 1) * clock_mhz);
        $display("FIGURE vector_rate_mvps %.2f",
                 real'(virus_vectors) / real'(virus_last_vector - virus_first_vector + 1) * clock_mhz);
      end
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE virus_start_ns %.1f", start_time / 1ns);
      $display("FIGURE virus_end_ns %.1f", end_time / 1ns);
    endtask

    // ========================================================================
    // Misplaced Hop-by-Hop headers
    // ========================================================================

    // Rule case that also names the header at which the walk ends
    function void end_case(string name, logic [1087:0] data, int verdict, int reason, int frag,
                           int end_type, int end_offset, int hit = -1, int way = -1);
      int tag;
      tag = expect_case(name, verdict, reason, frag, hit, way);
      cases[tag].end_type = end_type;
      cases[tag].end_offset = end_offset;
      push(data, 1, tag);
      push_idle(2);
    endfunction

    function void hbh_case(string name, logic [1087:0] data, int verdict, int reason, int frag, int at,
                           int hit = -1, int way = -1);
      end_case(name, data, verdict, reason, frag, 0, at, hit, way);
    endfunction

    // Packet whose header at step is Hop-by-Hop, after a first header of
    // either kind; at gives its byte
    function fg_packet hbh_at_step(train_t t, int step, int fragment_step, bit more, output int at);
      fg_packet p;
      p = packet_for(t);
      for (int i = 1; i < step; i++) begin
        if (i == fragment_step) void'(p.fragment(0, more, t.ident));
        else if (i == 1 && rng.chance(50)) void'(p.options(TYPE_HOP, 8));
        else add_option(p, 8);
      end
      at = p.options(TYPE_HOP, 8 * rng.range(1, 3));
      p.upper(TYPE_UDP);
      p.length = 1000;
      return p;
    endfunction

    task misplaced_hbh_cases();
      fg_packet p;
      train_t a;
      int at;
      logic [31:0] malformed_before;
      logic [31:0] accesses_before;
      logic [31:0] value;

      drain();
      reg_read(12'h094, malformed_before);
      reg_read(12'h0A4, accesses_before);

      // G1: every step from 2 to the walk depth, plain, behind a first and
      // behind an atomic Fragment Header
      for (int step = 2; step <= model.depth; step++) begin
        p = hbh_at_step(fresh_train(), step, 0, 0, at);
        hbh_case($sformatf("G1 plain, hbh at step %0d", step), p.vector(), VERDICT_DROP, 5, 0, at);
        p = hbh_at_step(fresh_train(), step, rng.range(1, step - 1), 0, at);
        hbh_case($sformatf("G1 atomic, hbh at step %0d", step), p.vector(), VERDICT_DROP, 5, 1, at, 0, 0);
      end
      drain();
      reg_read(12'h0A4, value);
      check(value == accesses_before, $sformatf("atomic fragments with a misplaced hbh made %0d table accesses", value - accesses_before));
      reg_read(12'h094, value);
      check(value - malformed_before == 2 * (model.depth - 1),
            $sformatf("DROP_MALFORMED moved by %0d for %0d misplaced hbh drops", value - malformed_before, 2 * (model.depth - 1)));
      for (int step = 2; step <= model.depth; step++) begin
        a = fresh_train();
        p = hbh_at_step(a, step, rng.range(1, step - 1), 1, at);
        hbh_case($sformatf("G1 first, hbh at step %0d", step), p.vector(), VERDICT_DROP, 5, 1, at, 0);
        rule_case($sformatf("G1 later of the train with hbh at step %0d", step), later_vector(a, rng.below(3)),
                  VERDICT_DROP, 3, 1, 1);
      end

      // G1: behind a first Fragment Header, on a fresh and on a good train
      a = fresh_train();
      p = packet_for(a);
      void'(p.fragment(0, 1, a.ident));
      at = p.options(TYPE_HOP, 16);
      p.upper(TYPE_TCP);
      p.length = 1000;
      hbh_case("G1 first fragment, hbh right behind its fragment header", p.vector(), VERDICT_DROP, 5, 1, 48, 0);
      drain();
      state_expect("G1 misplaced hbh inserts a bad, first-seen train", 1, 1, 1);
      reg_read(12'h0A4, accesses_before);
      rule_case("G1 later fragment of that train", later_vector(a, 0), VERDICT_DROP, 3, 1, 1);
      rule_case("G1 complete first fragment of that train", first_vector(a, 1, 1, TYPE_TCP), VERDICT_DROP, 3, 1, 1);
      drain();
      reg_read(12'h0A4, value);
      check(value == accesses_before + 2, "fragments of a train marked by a misplaced hbh did not access the table");
      state_expect("G1 train stays bad", 1, 1, 3);
      a = fresh_train();
      rule_case("G1 later fragment makes a good train", later_vector(a, 0), VERDICT_FRAGMENT, 0, 1, 0);
      p = packet_for(a);
      void'(p.options(TYPE_HOP, 8));
      void'(p.fragment(0, 1, a.ident));
      at = p.options(TYPE_HOP, 8);
      p.upper(TYPE_UDP);
      p.length = 1000;
      hbh_case("G1 first fragment with hbh on both sides hits the good train", p.vector(), VERDICT_DROP, 5, 1, 56, 1);
      drain();
      state_expect("G1 good train marked bad", 1, 1, 2);
      rule_case("G1 later fragment of the marked train", later_vector(a, 0), VERDICT_DROP, 3, 1, 1);

      // G1: behind an atomic Fragment Header, no train is marked
      a = fresh_train();
      p = packet_for(a);
      void'(p.fragment(0, 0, a.ident));
      void'(p.options(TYPE_ROUTING, 8));
      at = p.options(TYPE_HOP, 8);
      p.upper(TYPE_UDP);
      p.length = 1000;
      hbh_case("G1 atomic fragment, hbh behind it", p.vector(), VERDICT_DROP, 5, 1, at, 0, 0);
      rule_case("G1 later fragment of the atomic's ident misses", later_vector(a, 0), VERDICT_FRAGMENT, 0, 1, 0);

      // G1: Hop-by-Hop first, then another one later
      p = packet_for(fresh_train());
      void'(p.options(TYPE_HOP, 24));
      at = p.options(TYPE_HOP, 8);
      finish_packet(p, TYPE_TCP);
      hbh_case("G1 hbh twice in a row", p.vector(), VERDICT_DROP, 5, 0, 64);
      p = packet_for(fresh_train());
      void'(p.options(TYPE_HOP, 8));
      void'(p.options(TYPE_DEST, 16));
      void'(p.options(TYPE_ROUTING, 8));
      at = p.options(TYPE_HOP, 8);
      finish_packet(p, TYPE_TCP);
      hbh_case("G1 hbh first and fourth", p.vector(), VERDICT_DROP, 5, 0, 72);
      p = packet_for(fresh_train());
      void'(p.options(TYPE_HOP, 8));
      for (int i = 1; i < model.depth; i++) void'(p.options(TYPE_DEST, 8));
      finish_packet(p, TYPE_TCP);
      rule_case("G1 hbh first, then headers to the walk depth", p.vector(), VERDICT_FORWARD, 0, 0);
      p = packet_for(fresh_train());
      void'(p.options(TYPE_HOP, 8));
      void'(p.fragment(100, 0, rng.word()));
      at = p.options(TYPE_HOP, 8);
      p.upper(TYPE_TCP);
      p.length = 1000;
      end_case("G1 later fragment ends before a hbh behind it", p.vector(), VERDICT_FRAGMENT, 0, 1, 0, 56, 0);
      p = packet_for(fresh_train());
      void'(p.options(TYPE_DEST, 8));
      at = p.options(TYPE_HOP, 8);
      void'(p.fragment(100, 0, rng.word()));
      p.upper(TYPE_TCP);
      p.length = 1000;
      hbh_case("G1 misplaced hbh before a later fragment header", p.vector(), VERDICT_DROP, 5, 0, 48);

      // G1: the earlier rules keep their precedence
      p = packet_for(fresh_train());
      void'(p.options(TYPE_HOP, 8));
      for (int i = 1; i < model.depth; i++) void'(p.options(TYPE_ROUTING, 8));
      at = p.options(TYPE_HOP, 8);
      finish_packet(p, TYPE_TCP);
      hbh_case("G1 hbh after the walk depth is too long", p.vector(), VERDICT_DROP, 4, 0, at);
      a = fresh_train();
      p = packet_for(a);
      void'(p.fragment(0, 1, a.ident));
      for (int i = 1; i < model.depth; i++) void'(p.options(TYPE_DEST, 8));
      at = p.options(TYPE_HOP, 8);
      p.upper(TYPE_UDP);
      p.length = 1000;
      hbh_case("G1 first fragment, hbh after the walk depth", p.vector(), VERDICT_DROP, 4, 1, at, 0);
      rule_case("G1 later of the too long train", later_vector(a, 0), VERDICT_DROP, 3, 1, 1);
      p = packet_for(fresh_train());
      void'(p.options(TYPE_DEST, 88));
      void'(p.options(TYPE_HOP, 8));
      finish_packet(p, TYPE_TCP);
      hbh_case("G1 hbh at byte 128 leaves", p.vector(), VERDICT_DROP, 7, 0, 128);
      p = packet_for(fresh_train());
      void'(p.options(TYPE_HOP, 16));
      void'(p.options(TYPE_DEST, 80));
      void'(p.options(TYPE_HOP, 8));
      finish_packet(p, TYPE_TCP);
      hbh_case("G1 second hbh at byte 136 leaves", p.vector(), VERDICT_DROP, 7, 0, 136);
      a = fresh_train();
      p = packet_for(a);
      void'(p.fragment(0, 1, a.ident));
      void'(p.options(TYPE_DEST, 80));
      void'(p.options(TYPE_HOP, 8));
      p.upper(TYPE_UDP);
      p.length = 1000;
      hbh_case("G1 first fragment, hbh at byte 128 is incomplete", p.vector(), VERDICT_DROP, 1, 1, 128, 0);
      rule_case("G1 later of the incomplete train", later_vector(a, 0), VERDICT_DROP, 3, 1, 1);
      p = packet_for(fresh_train());
      void'(p.fragment(0, 0, rng.word()));
      void'(p.options(TYPE_DEST, 80));
      void'(p.options(TYPE_HOP, 8));
      p.upper(TYPE_UDP);
      p.length = 1000;
      hbh_case("G1 atomic fragment, hbh at byte 128 leaves", p.vector(), VERDICT_DROP, 7, 1, 128, 0, 0);

      // Cut off by the length: TRUNCATED gives the same reason and end as
      // the misplaced rule, so only the outcome is checked
      for (int cut = 0; cut < 8; cut += 7) begin
        p = packet_for(fresh_train());
        void'(p.options(TYPE_DEST, 16));
        at = p.options(TYPE_HOP, 8);
        p.upper(TYPE_TCP);
        p.length = at + cut;
        hbh_case($sformatf("G1 hbh cut off by length %0d", at + cut), p.vector(), VERDICT_DROP, 5, 0, at);
      end
      a = fresh_train();
      p = packet_for(a);
      void'(p.fragment(0, 1, a.ident));
      at = p.options(TYPE_HOP, 8);
      p.upper(TYPE_TCP);
      p.length = 53;
      hbh_case("G1 first fragment, hbh cut off by length 53", p.vector(), VERDICT_DROP, 5, 1, 48, 0);

      // A repeated Fragment Header ahead of a misplaced hbh ends the walk
      // first, and one behind it is never reached
      a = fresh_train();
      p = packet_for(a);
      void'(p.fragment(0, 1, a.ident));
      void'(p.fragment(0, 1, rng.word()));
      void'(p.options(TYPE_HOP, 8));
      finish_packet(p, TYPE_TCP);
      end_case("G1 repeated fragment header before a hbh", p.vector(), VERDICT_DROP, 2, 1, 44, 48, 0);
      a = fresh_train();
      p = packet_for(a);
      void'(p.fragment(0, 1, a.ident));
      void'(p.options(TYPE_HOP, 8));
      void'(p.fragment(0, 1, rng.word()));
      finish_packet(p, TYPE_TCP);
      hbh_case("G1 hbh before a repeated fragment header", p.vector(), VERDICT_DROP, 5, 1, 48, 0);
      p = packet_for(fresh_train());
      void'(p.fragment(0, 0, rng.word()));
      void'(p.fragment(8, 1, rng.word()));
      void'(p.options(TYPE_HOP, 8));
      finish_packet(p, TYPE_TCP);
      end_case("G1 atomic, repeated fragment header before a hbh", p.vector(), VERDICT_DROP, 2, 1, 44, 48, 0, 0);
      p = packet_for(fresh_train());
      void'(p.options(TYPE_ROUTING, 8));
      void'(p.options(TYPE_HOP, 8));
      void'(p.ah(8'd3));
      finish_packet(p, TYPE_TCP);
      hbh_case("G1 hbh before an odd ah", p.vector(), VERDICT_DROP, 5, 0, 48);
      p = packet_for(fresh_train());
      void'(p.options(TYPE_ROUTING, 8));
      void'(p.ah(8'd3));
      void'(p.options(TYPE_HOP, 8));
      finish_packet(p, TYPE_TCP);
      end_case("G1 odd ah before a hbh", p.vector(), VERDICT_DROP, 5, 0, 51, 48);
      drain();
    endtask

    // ========================================================================
    // Test: directed rule cases
    // ========================================================================

    function void rule_case(string name, logic [1087:0] data, int verdict, int reason, int frag, int hit = -1,
                            int way = -1);
      push(data, 1, expect_case(name, verdict, reason, frag, hit, way));
      push_idle(2);
    endfunction

    task test_rules();
      fg_packet p;
      train_t a;
      train_t b;
      train_t c;
      logic [31:0] accesses_before;

      cycle_limit = 40_000;

      // Passed vectors
      rule_case("plain tcp", plain_vector(0, TYPE_TCP), VERDICT_FORWARD, 0, 0);
      rule_case("plain esp", plain_vector(2, TYPE_ESP), VERDICT_FORWARD, 0, 0);
      rule_case("plain no next header", plain_vector(3, TYPE_NONE), VERDICT_FORWARD, 0, 0);
      rule_case("plain at the walk depth", plain_vector(model.depth, TYPE_UDP), VERDICT_FORWARD, 0, 0);
      rule_case("atomic", atomic_vector(fresh_train(), 1, 1), VERDICT_ATOMIC, 0, 1, 0);
      a = fresh_train();
      rule_case("first complete", first_vector(a, 1, 2, TYPE_TCP), VERDICT_FRAGMENT, 0, 1, 0);
      rule_case("later of that train", later_vector(a, 2), VERDICT_FRAGMENT, 0, 1, 1);
      rule_case("later fresh train", later_vector(fresh_train(), 0), VERDICT_FRAGMENT, 0, 1, 0);

      // Depth limits
      p = packet_for(fresh_train());
      for (int i = 0; i <= model.depth; i++) void'(p.options(TYPE_DEST, 8));
      finish_packet(p, TYPE_TCP);
      rule_case("plain one past the walk depth", p.vector(), VERDICT_DROP, 4, 0);
      a = fresh_train();
      p = packet_for(a);
      for (int i = 0; i < model.depth - 1; i++) void'(p.options(i == 0 ? TYPE_HOP : TYPE_DEST, 8));
      void'(p.fragment(200, 1, a.ident));
      finish_packet(p, TYPE_TCP);
      align_length(p);
      rule_case("later at the walk depth", p.vector(), VERDICT_FRAGMENT, 0, 1, 0);
      p = packet_for(a);
      for (int i = 0; i < model.depth; i++) void'(p.options(TYPE_ROUTING, 8));
      void'(p.fragment(200, 1, a.ident));
      finish_packet(p, TYPE_TCP);
      rule_case("later one past the walk depth", p.vector(), VERDICT_DROP, 4, 0);
      a = fresh_train();
      rule_case("first at the walk depth", first_vector(a, 2, model.depth - 3, TYPE_UDP), VERDICT_FRAGMENT, 0, 1, 0);
      rule_case("first past the walk depth", first_vector(fresh_train(), 3, model.depth - 3, TYPE_UDP), VERDICT_DROP, 4, 1, 0);
      rule_case("atomic past the walk depth", atomic_vector(fresh_train(), 3, model.depth - 3), VERDICT_DROP, 4, 1, 0);

      // Hop-by-Hop length fields 15, 23 and 255
      begin
        int fields[3] = '{15, 23, 255};
        foreach (fields[i]) begin
          int size;
          size = (fields[i] + 1) * 8;
          p = packet_for(fresh_train());
          void'(p.options(TYPE_HOP, size));
          finish_packet(p, TYPE_TCP);
          rule_case($sformatf("plain hbh %0d then tcp", fields[i]), p.vector(), VERDICT_FORWARD, 0, 0);
          p = packet_for(fresh_train());
          void'(p.options(TYPE_HOP, size));
          p.upper(TYPE_DEST);
          p.length = 1500;
          rule_case($sformatf("plain hbh %0d then options", fields[i]), p.vector(), VERDICT_DROP, 7, 0);
          a = fresh_train();
          p = packet_for(a);
          void'(p.fragment(0, 1, a.ident));
          void'(p.options(TYPE_DEST, size));
          p.upper(TYPE_UDP);
          p.length = 1500;
          rule_case($sformatf("first dest %0d then udp", fields[i]), p.vector(), VERDICT_DROP, 1, 1, 0);
          rule_case($sformatf("later after first dest %0d", fields[i]), later_vector(a, 0), VERDICT_DROP, 3, 1, 1);
          p = packet_for(fresh_train());
          void'(p.fragment(0, 1, rng.word()));
          void'(p.options(TYPE_HOP, size));
          p.upper(TYPE_UDP);
          p.length = 1500;
          hbh_case($sformatf("G1 first hbh %0d behind the fragment header", fields[i]), p.vector(), VERDICT_DROP, 5, 1, 48);
          a = fresh_train();
          p = packet_for(a);
          void'(p.options(TYPE_HOP, size));
          void'(p.fragment(8, 1, a.ident));
          p.upper(TYPE_UDP);
          p.length = 1500;
          rule_case($sformatf("fragment header after hbh %0d", fields[i]), p.vector(), VERDICT_DROP, 7, 0);
        end
      end

      // Headers ending at byte 119, 127 and 135 (next header at 120, 128, 136)
      begin
        int ends[3] = '{120, 128, 136};
        foreach (ends[i]) begin
          int plain_verdict;
          int first_verdict;
          int first_reason;
          p = packet_for(fresh_train());
          void'(p.options(TYPE_DEST, ends[i] - 40));
          finish_packet(p, TYPE_UDP);
          rule_case($sformatf("plain udp at %0d", ends[i]), p.vector(), VERDICT_FORWARD, 0, 0);
          p = packet_for(fresh_train());
          void'(p.options(TYPE_DEST, ends[i] - 40));
          if (ends[i] < 128) begin
            void'(p.options(TYPE_ROUTING, 8));
            p.upper(TYPE_TCP);
          end else begin
            p.upper(TYPE_ROUTING);
          end
          p.length = 1000;
          rule_case($sformatf("plain options at %0d", ends[i]), p.vector(),
                    ends[i] < 128 ? VERDICT_FORWARD : VERDICT_DROP, ends[i] < 128 ? 0 : 7, 0);
          a = fresh_train();
          p = packet_for(a);
          void'(p.fragment(0, 1, a.ident));
          void'(p.options(TYPE_DEST, ends[i] - 48));
          p.upper(TYPE_UDP);
          p.length = 1000;
          rule_case($sformatf("first udp at %0d", ends[i]), p.vector(),
                    ends[i] <= 120 ? VERDICT_FRAGMENT : VERDICT_DROP, ends[i] <= 120 ? 0 : 1, 1, 0);
          a = fresh_train();
          p = packet_for(a);
          void'(p.fragment(0, 1, a.ident));
          void'(p.options(TYPE_DEST, ends[i] - 48));
          p.upper(TYPE_TCP);
          p.length = 1000;
          rule_case($sformatf("first tcp at %0d", ends[i]), p.vector(), VERDICT_DROP, 1, 1, 0);
          a = fresh_train();
          p = packet_for(a);
          void'(p.fragment(0, 1, a.ident));
          void'(p.options(TYPE_DEST, ends[i] - 48));
          p.upper(TYPE_NONE);
          p.length = 128;
          rule_case($sformatf("first no next header at %0d", ends[i]), p.vector(),
                    ends[i] <= 128 ? VERDICT_FRAGMENT : VERDICT_DROP, ends[i] <= 128 ? 0 : 1, 1, 0);
        end
      end

      // 72-byte Destination Options at 56 ends at 127
      a = fresh_train();
      p = packet_for(a);
      void'(p.fragment(0, 1, a.ident));
      void'(p.options(TYPE_ROUTING, 8));
      void'(p.options(TYPE_DEST, 72));
      p.upper(TYPE_TCP);
      p.length = 1000;
      rule_case("first with options 72 at 56", p.vector(), VERDICT_DROP, 1, 1, 0);
      p = packet_for(fresh_train());
      void'(p.options(TYPE_HOP, 16));
      void'(p.options(TYPE_DEST, 72));
      p.upper(TYPE_HOP);
      p.length = 1000;
      rule_case("plain options 72 at 56, then more", p.vector(), VERDICT_DROP, 7, 0);

      // AH: even length passes, odd length is malformed
      p = packet_for(fresh_train());
      void'(p.ah(8'd20));
      finish_packet(p, TYPE_ICMP);
      rule_case("ah of 88 bytes", p.vector(), VERDICT_FORWARD, 0, 0);
      p = packet_for(fresh_train());
      void'(p.ah(8'd19));
      finish_packet(p, TYPE_TCP);
      rule_case("ah odd length 19", p.vector(), VERDICT_DROP, 5, 0);
      a = fresh_train();
      p = packet_for(a);
      void'(p.fragment(0, 1, a.ident));
      void'(p.ah(8'd3));
      finish_packet(p, TYPE_TCP);
      rule_case("first with odd ah", p.vector(), VERDICT_DROP, 5, 1, 0);
      p = packet_for(fresh_train());
      void'(p.fragment(0, 0, 32'h1234_5678));
      void'(p.ah(8'd1));
      finish_packet(p, TYPE_TCP);
      rule_case("atomic with odd ah", p.vector(), VERDICT_DROP, 5, 1, 0);

      // Fragment Header at 120 and at 128
      a = fresh_train();
      p = packet_for(a);
      void'(p.options(TYPE_HOP, 80));
      void'(p.fragment(0, 1, a.ident));
      p.upper(TYPE_NONE);
      p.length = 304;
      rule_case("first at 120, no next header", p.vector(), VERDICT_FRAGMENT, 0, 1, 0);
      a = fresh_train();
      p = packet_for(a);
      void'(p.options(TYPE_HOP, 80));
      void'(p.fragment(0, 1, a.ident));
      p.upper(TYPE_UDP);
      p.length = 300;
      rule_case("first at 120, udp at 128", p.vector(), VERDICT_DROP, 1, 1, 0);
      a = fresh_train();
      p = packet_for(a);
      void'(p.options(TYPE_DEST, 80));
      void'(p.fragment(1000, 0, a.ident));
      p.upper(TYPE_TCP);
      p.length = 300;
      rule_case("later at 120", p.vector(), VERDICT_FRAGMENT, 0, 1, 0);
      a = fresh_train();
      p = packet_for(a);
      void'(p.options(TYPE_DEST, 80));
      void'(p.fragment(1000, 0, a.ident));
      p.upper(TYPE_TCP);
      p.length = 127;
      rule_case("later at 120 cut by length 127", p.vector(), VERDICT_DROP, 5, 0);
      p = packet_for(fresh_train());
      void'(p.options(TYPE_HOP, 88));
      void'(p.fragment(0, 1, 32'hFEED_0001));
      p.upper(TYPE_TCP);
      p.length = 400;
      rule_case("hbh 88 puts the fragment header at 128", p.vector(), VERDICT_DROP, 7, 0);
      a = fresh_train();
      p = packet_for(a);
      void'(p.fragment(0, 1, a.ident));
      void'(p.options(TYPE_DEST, 80));
      void'(p.fragment(0, 1, 32'hFEED_0002));
      p.upper(TYPE_TCP);
      p.length = 400;
      rule_case("first then fragment header at 128", p.vector(), VERDICT_DROP, 1, 1, 0);
      rule_case("later of that train is bad", later_vector(a, 1), VERDICT_DROP, 3, 1, 1);

      // Truncation and short packets, no table access
      drain();
      reg_check(12'h0A4);
      accesses_before = model_counter(COUNT_ACCESSES);
      a = fresh_train();
      p = packet_for(a);
      void'(p.fragment(0, 1, a.ident));
      p.upper(TYPE_TCP);
      p.length = 44;
      rule_case("fragment header cut by 44-byte packet", p.vector(), VERDICT_DROP, 5, 0, 0);
      p = packet_for(fresh_train());
      void'(p.options(TYPE_HOP, 8));
      void'(p.options(TYPE_DEST, 16));
      p.upper(TYPE_TCP);
      p.length = 55;
      rule_case("second header cut by length", p.vector(), VERDICT_DROP, 5, 0);
      p = packet_for(fresh_train());
      p.upper(TYPE_HOP);
      p.length = 47;
      rule_case("47-byte packet with options", p.vector(), VERDICT_DROP, 5, 0);
      p = packet_for(fresh_train());
      p.upper(TYPE_TCP);
      p.length = 20;
      rule_case("20-byte packet", p.vector(), VERDICT_FORWARD, 0, 0);
      p = packet_for(fresh_train());
      p.upper(TYPE_FRAGMENT);
      p.length = 0;
      rule_case("zero-length packet", p.vector(), VERDICT_DROP, 5, 0);
      p = packet_for(fresh_train());
      p.upper(TYPE_UDP);
      p.length = 65535;
      rule_case("longest packet", p.vector(), VERDICT_FORWARD, 0, 0);
      drain();
      reg_check(12'h0A4);
      check(model_counter(COUNT_ACCESSES) == accesses_before, "a truncated vector reached the table");

      // Two Fragment Headers: the first one's train turns bad, the second is untouched
      a = fresh_train();
      b = fresh_train();
      b.src = a.src;
      b.dst = a.dst;
      rule_case("later of train a before", later_vector(a, 0), VERDICT_FRAGMENT, 0, 1, 0);
      p = packet_for(a);
      void'(p.options(TYPE_HOP, 8));
      void'(p.fragment(0, 1, a.ident));
      void'(p.fragment(0, 1, b.ident));
      finish_packet(p, TYPE_TCP);
      rule_case("first with two fragment headers", p.vector(), VERDICT_DROP, 2, 1, 1);
      rule_case("later of the first ident", later_vector(a, 1), VERDICT_DROP, 3, 1, 1);
      rule_case("later of the second ident", later_vector(b, 1), VERDICT_FRAGMENT, 0, 1, 0);
      rule_case("first of the second ident", first_vector(b, 0, 0, TYPE_UDP), VERDICT_FRAGMENT, 0, 1, 1);
      p = packet_for(fresh_train());
      void'(p.fragment(0, 0, 32'h1111_2222));
      void'(p.fragment(16, 1, 32'h3333_4444));
      finish_packet(p, TYPE_TCP);
      rule_case("atomic with a second fragment header", p.vector(), VERDICT_DROP, 2, 1, 0);

      // Bad train stays bad for first fragments too
      c = fresh_train();
      rule_case("incomplete first", first_vector(c, 0, 0, TYPE_TCP) & ~(1088'hFFFF << 1024) | (1088'd60 << 1024),
                VERDICT_DROP, 1, 1, 0);
      rule_case("complete first of a bad train", first_vector(c, 0, 0, TYPE_TCP), VERDICT_DROP, 3, 1, 1);

      misplaced_hbh_cases();

      // Eight-header chains: every start of the seventh and eighth header
      // that the vector allows, each kind of seventh and eighth header
      for (int eighth = 96; eighth <= 136; eighth += 8)
        for (int seventh = 88; seventh < eighth; seventh += 8)
          for (int kind7 = 0; kind7 < CHAIN_KINDS; kind7++) begin
            if (kind7 >= 4 && seventh != eighth - 8) continue;
            for (int kind8 = 0; kind8 < CHAIN_KINDS; kind8++)
              push(deep_chain(fresh_train(), seventh, eighth, kind7, kind8, chain_end(), chain_length(eighth)), 1);
            if (stimulus.size() > 64) wait_queue();
          end
      drain();

      // Slot conflict in the write-phase alignment
      a = fresh_train();
      align(1);
      push_unspaced(later_vector(a, 0), expect_case("conflict leader", VERDICT_FRAGMENT, 0, 1, 0));
      push_unspaced(later_vector(fresh_train(), 0), expect_case("conflict loser", VERDICT_DROP, 6, 1, 0, 0));
      push_idle(3);

      drain();
      check_cases_seen();
      read_all_counters();
      for (int r = 1; r <= 7; r++)
        check(model_counter(r) > 0, $sformatf("drop reason %0d never occurred", r));
    endtask

    // ========================================================================
    // Test: table behaviour
    // ========================================================================

    // Read phase at which set s will be aged, given the claims now known
    function int aging_phase(int s);
      int r;
      int pointer;
      r = model.cycle - 2;
      if (r < 0) r = 0;
      if (r % 2 != 0) r++;
      pointer = model.aging_pointer;
      forever begin
        if (!model.claimed(r)) begin
          if (pointer == s) return r;
          pointer = (pointer + 1) % SETS;
        end
        r += 2;
      end
    endfunction

    // Pad the queue so that the next vector claims read phase r
    task present_for_phase(int r);
      int t;
      t = r - (model.depth + 2);
      if (t < next_cycle()) fail($sformatf("read phase %0d is already too close", r));
      while (next_cycle() < t) push_idle(1);
    endtask

    // One vector, then TRAIN_STATE at the idle point after it
    task state_after(string what, logic [1087:0] data, int verdict, int reason, int hit, int way,
                     bit bad, bit first_seen, int count);
      push(data, 1, expect_case(what, verdict, reason, 1, hit, way));
      drain();
      state_expect(what, bad, first_seen, count);
    endtask

    // First-seen and bad flags through inserts, hits and an eviction in one set
    task train_state_cases();
      train_t q[6];
      int s;
      fg_packet p;

      do s = rng.below(SETS); while (model.occupancy(s) != 0);
      for (int i = 0; i < 6; i++) q[i] = train_in_set(s);

      state_after("insert by a later fragment", later_vector(q[0], 1), VERDICT_FRAGMENT, 0, 0, 0, 0, 0, 1);
      state_after("insert by a first fragment", first_vector(q[1], 1, 1, TYPE_TCP), VERDICT_FRAGMENT, 0, 0, 1, 0, 1, 1);
      state_after("insert by a dropped first fragment", first_vector(q[2], 3, model.depth - 3, TYPE_UDP),
                  VERDICT_DROP, REASON_LONG, 0, 2, 1, 1, 1);
      state_after("insert by a later fragment, way 3", later_vector(q[3], 0), VERDICT_FRAGMENT, 0, 0, 3, 0, 0, 1);
      state_after("first fragment hits a train not first seen", first_vector(q[0], 0, 0, TYPE_UDP),
                  VERDICT_FRAGMENT, 0, 1, 0, 0, 1, 2);
      state_after("later fragment keeps first seen", later_vector(q[0], 2), VERDICT_FRAGMENT, 0, 1, 0, 0, 1, 3);
      state_after("later fragment of a first-seen train", later_vector(q[1], 0), VERDICT_FRAGMENT, 0, 1, 1, 0, 1, 2);
      state_after("later fragment of a bad train", later_vector(q[2], 0), VERDICT_DROP, REASON_BAD, 1, 2, 1, 1, 2);
      state_after("good first fragment of a bad train", first_vector(q[2], 0, 1, TYPE_ICMP),
                  VERDICT_DROP, REASON_BAD, 1, 2, 1, 1, 3);

      // A dropped first fragment on a good train that was never first seen
      p = packet_for(q[3]);
      void'(p.fragment(0, 1, q[3].ident));
      void'(p.ah(8'd5));
      finish_packet(p, TYPE_TCP);
      state_after("dropped first fragment marks bad and first seen", p.vector(), VERDICT_DROP, REASON_MALFORMED, 1, 3, 1, 1, 2);
      state_after("later fragment after the drop", later_vector(q[3], 0), VERDICT_DROP, REASON_BAD, 1, 3, 1, 1, 3);

      // Ways last touched in the order 0, 1, 2, 3: evictions take 0, then 1
      state_after("later fragment inserts over a first-seen train", later_vector(q[4], 0), VERDICT_FRAGMENT, 0, 0, 0, 0, 0, 1);
      state_after("first fragment inserts over the next oldest", first_vector(q[5], 0, 0, TYPE_NONE), VERDICT_FRAGMENT, 0, 0, 1, 0, 1, 1);
      state_after("evicted train returns as a later fragment", later_vector(q[0], 0), VERDICT_FRAGMENT, 0, 0, 2, 0, 0, 1);
    endtask

    // Key change that leaves the set as it is: the hash is linear in the key
    function logic [287:0] same_set_change(bit in_ident);
      logic [287:0] change;
      do begin
        change = '0;
        if (in_ident) change[287:256] = rng.word();
        else change[127:0] = rng.wide();
      end while (change == '0 || toeplitz(change, model.active_seed) != 8'h0);
      return change;
    endfunction

    // Five trains of one set that share their addresses, then five that share
    // their Identification: every way must compare the whole key. Idle cycles
    // keep each lookup out of the previous slot's bypass.
    task shared_key_cases();
      train_t base;
      train_t q[5];
      int s;

      for (int part = 0; part < 2; part++) begin
        do s = rng.below(SETS); while (model.occupancy(s) != 0);
        base = train_in_set(s);
        for (int i = 0; i < 5; i++) begin
          logic [287:0] key;
          key = key_of(base) ^ (i == 0 ? 288'h0 : same_set_change(part == 0));
          q[i].src = key[127:0];
          q[i].dst = key[255:128];
          q[i].ident = key[287:256];
        end
        for (int i = 0; i < 4; i++) begin
          push(later_vector(q[i], rng.below(3)), 1,
               expect_case($sformatf("shared %s, insert %0d", part == 0 ? "addresses" : "ident", i), VERDICT_FRAGMENT, 0, 1, 0, i));
          push_idle(6);
        end
        for (int i = 3; i >= 0; i--) begin
          push(later_vector(q[i], rng.below(3)), 1,
               expect_case($sformatf("shared %s, hit %0d", part == 0 ? "addresses" : "ident", i), VERDICT_FRAGMENT, 0, 1, 1, i));
          push_idle(6);
        end
        push(later_vector(q[4], 0), 1,
             expect_case($sformatf("shared %s, fifth train misses", part == 0 ? "addresses" : "ident"), VERDICT_FRAGMENT, 0, 1, 0, 3));
        drain();
        state_expect("fifth train with shared key bits", 0, 0, 1);
      end
    endtask

    // Hits on four trains of one set in turn, past count bit 10, then one
    // train to saturation at 16,383
    task count_run();
      train_t q[4];
      int s;
      int rounds;
      int way;

      do s = rng.below(SETS); while (model.occupancy(s) != 0);
      for (int i = 0; i < 4; i++) begin
        q[i] = train_in_set(s);
        push(later_vector(q[i], 0), 1, expect_case($sformatf("count run insert %0d", i), VERDICT_FRAGMENT, 0, 1, 0, i));
      end
      rounds = 1100;
      for (int r = 1; r < rounds; r++) begin
        for (int i = 0; i < 4; i++) push(later_vector(q[i], rng.below(3)), 1);
        if (r == 300) begin
          drain();
          state_expect("count run, way 3 at 301", 0, 0, 301);
        end
        if (stimulus.size() > 64) wait_queue();
      end
      drain();
      for (int i = 0; i < 4; i++) begin
        push(later_vector(q[i], 0), 1, expect_case($sformatf("count run hit %0d", i), VERDICT_FRAGMENT, 0, 1, 1, i));
        drain();
        state_expect($sformatf("count run, way %0d", i), 0, 0, rounds + 1);
      end

      // One train on to saturation, with a look at 8,192
      way = 3;
      for (int n = rounds + 2; n <= 16_390; n++) begin
        push(later_vector(q[way], 0), 1);
        if (n == 8192) begin
          drain();
          state_expect("count run at 8,192", 0, 0, 8192);
        end
        if (stimulus.size() > 64) wait_queue();
      end
      drain();
      state_expect("count saturates at 16,383", 0, 0, 16383);
      push(first_vector(q[way], 0, 0, TYPE_UDP), 1);
      drain();
      state_expect("saturated count after a first fragment", 0, 1, 16383);
      read_all_counters();
    endtask

    // Accesses whose read phases fall either side of a tick step, reached
    // from even and odd cycles
    task tick_edges();
      int period;
      int offsets[4] = '{-4, -2, -2, -4};
      period = 1 << int'(model.ctrl[11:8]);
      for (int step = 1; step <= 4; step++) begin
        int r;
        r = step * period + offsets[step - 1];
        if (step >= 3) begin
          while (next_cycle() < r - model.depth - 3) push_idle(1);
        end else begin
          present_for_phase(r);
        end
        push(later_vector(fresh_train(), rng.below(4)), 1);
        drain();
        state_check($sformatf("access with read phase %0d, tick step at cycle %0d", r, step * period));
      end
    endtask

    // Four trains in every set, a hit on each, then a fifth train in every
    // set, which evicts. The model checks the way of every access.
    task full_table();
      train_t trains[SETS][4];
      int order[SETS];

      logic [31:0] inserts;
      logic [31:0] evictions;

      inserts = model.counter_value(COUNT_INSERTS);
      evictions = model.counter_value(COUNT_EVICTIONS);
      foreach (order[i]) order[i] = i;
      for (int w = 0; w < 4; w++)
        for (int set = 0; set < SETS; set++) begin
          trains[set][w] = train_in_set(set);
          push(later_vector(trains[set][w], rng.below(2)), 1);
          if (stimulus.size() > 64) wait_queue();
        end
      order.shuffle();
      for (int w = 0; w < 4; w++)
        foreach (order[i]) begin
          push(later_vector(trains[order[i]][w], rng.below(2)), 1);
          if (stimulus.size() > 64) wait_queue();
        end
      for (int set = 0; set < SETS; set++) begin
        push(first_vector(train_in_set(set), 0, 0, TYPE_UDP), 1);
        if (stimulus.size() > 64) wait_queue();
      end
      drain();
      state_check("after the full table");
      read_all_counters();
      inserts = model.counter_value(COUNT_INSERTS) - inserts;
      evictions = model.counter_value(COUNT_EVICTIONS) - evictions;
      check(inserts >= 5 * SETS && evictions >= SETS,
            $sformatf("full table: %0d inserts and %0d evictions", inserts, evictions));
    endtask

    task test_table();
      train_t ways[5];
      train_t t;
      int s;
      int r;
      logic [31:0] aged_before;

      cycle_limit = 60_000;

      // Short tick, long timeout for the victim cases; written while the table is empty
      reg_write(ADDR_TIMEOUT, 32'd30000);
      reg_write(ADDR_CTRL, 32'h0000_0001);

      // Fragments in both slot phases
      for (int i = 0; i < 12; i++) begin
        align(i % 2);
        t = fresh_train();
        push(first_vector(t, rng.below(3), rng.below(2), TYPE_UDP), 1);
        push_idle(rng.below(3));
        push(later_vector(t, rng.below(4)), 1, expect_case("later after first", VERDICT_FRAGMENT, 0, 1, 1));
        push_idle(1 + rng.below(2));
      end
      drain();
      check(access_phase_count[0] > 4 && access_phase_count[1] > 4, "fragments did not arrive in both slot phases");

      // One set, consecutive slots: each sees the previous update
      do s = rng.below(SETS); while (model.occupancy(s) != 0);
      for (int i = 0; i < 4; i++) ways[i] = train_in_set(s);
      align(0);
      for (int i = 0; i < 4; i++) begin
        push(first_vector(ways[i], 0, 1, TYPE_TCP), 1, expect_case($sformatf("fill way %0d", i), VERDICT_FRAGMENT, 0, 1, 0, i));
        push_idle(1);
      end
      align(1);
      for (int i = 0; i < 4; i++) begin
        push(later_vector(ways[i], 1), 1, expect_case($sformatf("hit way %0d", i), VERDICT_FRAGMENT, 0, 1, 1, i));
        push_idle(1);
      end
      drain();

      // Refresh ways 0, 2 and 3, so way 1 holds the oldest tick; a fifth train evicts it
      push(later_vector(ways[0], 0), 1);
      push_idle(3);
      push(later_vector(ways[2], 0), 1);
      push_idle(3);
      push(later_vector(ways[3], 0), 1);
      push_idle(3);
      ways[4] = train_in_set(s);
      push(first_vector(ways[4], 1, 0, TYPE_TCP), 1, expect_case("fifth train evicts way 1", VERDICT_FRAGMENT, 0, 1, 0, 1));
      push_idle(1);
      push(later_vector(ways[1], 0), 1, expect_case("evicted train misses", VERDICT_FRAGMENT, 0, 1, 0, -1));
      push_idle(1);
      push(later_vector(ways[4], 0), 1, expect_case("fifth train hits", VERDICT_FRAGMENT, 0, 1, 1, -1));
      drain();
      reg_check(12'h0AC);
      check(model.evictions_seen >= 2, "no eviction took place");

      // Bad trains and the first-seen path
      t = fresh_train();
      push(later_vector(t, 0), 1, expect_case("later first seen", VERDICT_FRAGMENT, 0, 1, 0));
      push_idle(2);
      push(first_vector(t, 0, 0, TYPE_ICMP), 1, expect_case("first after later", VERDICT_FRAGMENT, 0, 1, 1));
      push_idle(2);
      push(first_vector(t, 3, model.depth - 3, TYPE_UDP), 1, expect_case("too long first marks bad", VERDICT_DROP, 4, 1, 1));
      push_idle(2);
      push(later_vector(t, 0), 1, expect_case("later of bad train", VERDICT_DROP, 3, 1, 1));
      push_idle(1);
      push(first_vector(t, 0, 0, TYPE_ICMP), 1, expect_case("good first of bad train", VERDICT_DROP, 3, 1, 1));
      push_idle(4);
      drain();
      state_expect("good first of a bad train", 1, 1, 5);

      train_state_cases();
      shared_key_cases();
      count_run();

      // Ticks at the reset value of tick_shift are exact from cycle 0
      core_reset();
      state_expect("after a core reset", 0, 0, 0);
      tick_edges();
      full_table();

      // Aging with a short timeout: a core reset gives a known aging pointer
      core_reset();
      state_expect("after a second core reset", 0, 0, 0);
      reg_write(ADDR_TIMEOUT, 32'd40);
      reg_write(ADDR_CTRL, 32'h0000_0001);
      drain();

      // Pick a set that the aging pointer reaches in about 150 cycles
      s = (model.aging_pointer + 75) % SETS;
      for (int i = 0; i < 4; i++) ways[i] = train_in_set(s);
      align(0);
      for (int i = 0; i < 4; i++) begin
        push(first_vector(ways[i], 0, 0, TYPE_UDP), 1, expect_case($sformatf("aging fill way %0d", i), VERDICT_FRAGMENT, 0, 1, 0, i));
        push_idle(1);
      end
      wait_queue();
      aged_before = model_counter(COUNT_AGED);

      // Refresh way 2 some 20 cycles before the aging of the set
      r = aging_phase(s);
      present_for_phase(r - 20);
      push(later_vector(ways[2], 0), 1, expect_case("aging refresh way 2", VERDICT_FRAGMENT, 0, 1, 1, 2));
      wait_queue();

      // Way 0 takes the slot where the set would have aged, so aging follows it
      r = aging_phase(s);
      present_for_phase(r);
      push(later_vector(ways[0], 0), 1, expect_case("aging refresh way 0", VERDICT_FRAGMENT, 0, 1, 1, 0));
      wait_queue();
      check(aging_phase(s) == r + 2, $sformatf("aging of set %0d planned at %0d, not %0d", s, aging_phase(s), r + 2));

      // Ways 1 and 3 expire at r + 2; way 3's train takes the next slot and misses
      present_for_phase(r + 4);
      push(later_vector(ways[3], 0), 1, expect_case("aged train misses, inserts in way 1", VERDICT_FRAGMENT, 0, 1, 0, 1));
      present_for_phase(r + 6);
      push(later_vector(ways[1], 0), 1, expect_case("second aged train inserts in way 3", VERDICT_FRAGMENT, 0, 1, 0, 3));
      present_for_phase(r + 8);
      push(later_vector(ways[0], 0), 1, expect_case("refreshed train survives", VERDICT_FRAGMENT, 0, 1, 1, 0));
      present_for_phase(r + 10);
      push(later_vector(ways[2], 0), 1, expect_case("other refreshed train survives", VERDICT_FRAGMENT, 0, 1, 1, 2));
      drain();
      reg_check(ADDR_AGED);
      check(model_counter(COUNT_AGED) - aged_before == 2,
            $sformatf("%0d trains aged in the set, expected 2", model_counter(COUNT_AGED) - aged_before));

      state_check("aging after the refreshes");

      // Let every train expire and age out, then all miss
      clocks(1200);
      reg_check(ADDR_AGED);
      check(model.table_empty(), "aging left trains behind");
      state_check("aging leaves TRAIN_STATE as it was");
      for (int i = 0; i < 4; i++) begin
        push(later_vector(ways[i], 0), 1, expect_case("after full aging", VERDICT_FRAGMENT, 0, 1, 0));
        push_idle(1);
      end
      drain();
      check_cases_seen();
      read_all_counters();
    endtask

    // ========================================================================
    // Test: spacing rule broken upstream
    // ========================================================================

    task test_spacing();
      train_t a;
      train_t b;
      train_t c;
      logic [31:0] accesses_before;

      cycle_limit = 30_000;

      for (int round = 0; round < 6; round++) begin
        a = fresh_train();
        b = fresh_train();
        c = fresh_train();

        // Write-phase alignment: the second vector loses the slot
        align(1);
        push_unspaced(first_vector(a, 0, 1, TYPE_TCP), expect_case("odd leader", VERDICT_FRAGMENT, 0, 1, 0));
        push_unspaced(first_vector(b, 1, 0, TYPE_UDP), expect_case("odd follower loses", VERDICT_DROP, 6, 1, 0, 0));
        push_idle(3);
        push(later_vector(b, 0), 1, expect_case("loser left no train", VERDICT_FRAGMENT, 0, 1, 0));
        push_idle(2);
        push(later_vector(a, 0), 1, expect_case("leader train present", VERDICT_FRAGMENT, 0, 1, 1));
        push_idle(3);

        // A rule drop that loses its slot marks nothing bad
        align(1);
        push_unspaced(later_vector(fresh_train(), 0), expect_case("odd leader 2", VERDICT_FRAGMENT, 0, 1, 0));
        push_unspaced(first_vector(c, 3, model.depth - 3, TYPE_UDP), expect_case("too long loser", VERDICT_DROP, 6, 1, 0, 0));
        push_idle(3);
        if (round < 2) begin
          drain();
          state_expect("slot conflict leaves the leader's state", 0, 0, 1);
        end
        push(later_vector(c, 0), 1, expect_case("no bad train left", VERDICT_FRAGMENT, 0, 1, 0));
        push_idle(3);

        // Read-phase alignment: consecutive slots, both accesses carried out
        a = fresh_train();
        align(0);
        push_unspaced(first_vector(a, 0, 0, TYPE_TCP), expect_case("even leader", VERDICT_FRAGMENT, 0, 1, 0));
        push_unspaced(later_vector(a, 0), expect_case("even follower sees leader", VERDICT_FRAGMENT, 0, 1, 1));
        push_idle(3);

        // Three in a row from a write phase
        align(1);
        push_unspaced(later_vector(fresh_train(), 0), expect_case("triple first", VERDICT_FRAGMENT, 0, 1, 0));
        push_unspaced(later_vector(fresh_train(), 0), expect_case("triple second loses", VERDICT_DROP, 6, 1, 0, 0));
        push_unspaced(later_vector(fresh_train(), 0), expect_case("triple third", VERDICT_FRAGMENT, 0, 1, 0));
        push_idle(2);

        // Plain vectors between adjacent fragments never meet in the table
        align(1);
        push_unspaced(later_vector(fresh_train(), 0), expect_case("leader before atomic", VERDICT_FRAGMENT, 0, 1, 0));
        push_unspaced(atomic_vector(fresh_train(), 0, 0), expect_case("adjacent atomic", VERDICT_ATOMIC, 0, 1, 0, 0));
        push_unspaced(later_vector(fresh_train(), 0), expect_case("after atomic", VERDICT_FRAGMENT, 0, 1, 0));
        push_idle(4);
      end
      drain();

      reg_check(12'h0A4);
      accesses_before = model_counter(COUNT_ACCESSES);
      align(1);
      push_unspaced(later_vector(fresh_train(), 0));
      push_unspaced(later_vector(fresh_train(), 0));
      push_idle(2);
      drain();
      reg_check(12'h0A4);
      check(model_counter(COUNT_ACCESSES) == accesses_before + 1, "a lost slot counted as an access");
      reg_check(12'h098);
      check(model_counter(REASON_CONFLICT) == 6 * 3 + 1, "slot conflicts miscounted");
      check_cases_seen();
      read_all_counters();
    endtask

    // ========================================================================
    // Test: fragment size checks
    // ========================================================================

    // Later fragment of a fresh train, spaced, with its expected reason
    function void size_case(string name, int offset, bit more, int length, int reason, int leading = 0);
      rule_case(name, later_exact(fresh_train(), leading, offset, more, length),
                reason == 0 ? VERDICT_FRAGMENT : VERDICT_DROP, reason, 1, 0);
    endfunction

    function logic [1087:0] atomic_exact(train_t t, int length);
      fg_packet p;
      p = packet_for(t);
      void'(p.fragment(0, 0, t.ident));
      p.upper(TYPE_UDP);
      p.length = length;
      return p.vector();
    endfunction

    // End of a fragment at the limit and one byte past it, and the sum at
    // full width
    task size_edges();
      int offsets[24] = '{7, 8, 15, 16, 31, 32, 63, 64, 127, 128, 255, 256, 511, 512,
                          1023, 1024, 2047, 2048, 4095, 4096, 5461, 6826, 8190, 8191};

      size_case("offset 8191, length 48", 8191, 0, 48, 0);
      size_case("offset 8191, length 55, end 65,583", 8191, 0, 55, 0);
      size_case("offset 8191, length 56, end 65,584", 8191, 0, 56, REASON_OVERSIZE);
      size_case("offset 8191, length 57", 8191, 0, 57, REASON_OVERSIZE);
      size_case("offset 8191, length 1500", 8191, 0, 1500, REASON_OVERSIZE);
      size_case("offset 8191, length 9000", 8191, 0, 9000, REASON_OVERSIZE);
      size_case("offset 8191, length 65535", 8191, 0, 65535, REASON_OVERSIZE);
      size_case("offset 8191 M 1, length 48", 8191, 1, 48, 0);
      size_case("offset 8191 M 1, length 55", 8191, 1, 55, REASON_UNALIGNED);
      size_case("offset 8191 M 1, length 56", 8191, 1, 56, REASON_OVERSIZE);
      size_case("offset 8191 M 1, length 57", 8191, 1, 57, REASON_OVERSIZE);
      size_case("offset 8191 M 1, length 1504", 8191, 1, 1504, REASON_OVERSIZE);
      size_case("offset 8191 M 1, length 65535", 8191, 1, 65535, REASON_OVERSIZE);
      size_case("offset 8191 after three headers", 8191, 1, 136, REASON_OVERSIZE, 3);
      size_case("offset 8000, length 1583", 8000, 0, 1583, 0);
      size_case("offset 8000, length 1584", 8000, 0, 1584, REASON_OVERSIZE);
      size_case("offset 8000 M 1, length 1576", 8000, 1, 1576, 0);
      size_case("offset 8000 M 1, length 1583", 8000, 1, 1583, REASON_UNALIGNED);
      size_case("offset 8000 M 1, length 1584", 8000, 1, 1584, REASON_OVERSIZE);
      size_case("offset 7, length 65527", 7, 0, 65527, 0);
      size_case("offset 7, length 65535", 7, 0, 65535, REASON_OVERSIZE);
      size_case("offset 7 M 1, length 65528", 7, 1, 65528, REASON_OVERSIZE);
      size_case("offset 6, length 65535, end 65,583", 6, 0, 65535, 0);
      size_case("offset 6 M 1, length 65535", 6, 1, 65535, REASON_UNALIGNED);
      size_case("offset 1, length 65535", 1, 0, 65535, 0);
      size_case("offset 1 M 1, length 65528", 1, 1, 65528, 0);

      // Each offset bit against the limit
      foreach (offsets[i]) begin
        int length;
        length = FRAGMENT_END_LIMIT - 8 * offsets[i];
        size_case($sformatf("offset %0d, length %0d, at the limit", offsets[i], length), offsets[i], 0, length, 0);
        size_case($sformatf("offset %0d, length %0d, past the limit", offsets[i], length + 1), offsets[i], 0, length + 1,
                  REASON_OVERSIZE);
        if (stimulus.size() > 64) wait_queue();
      end
      for (int i = 0; i < 16; i++) begin
        int offset;
        int length;
        offset = rng.range(7, 8191);
        length = FRAGMENT_END_LIMIT - 8 * offset;
        size_case($sformatf("offset %0d at the limit", offset), offset, 0, length, 0, rng.below(3));
        size_case($sformatf("offset %0d past the limit", offset), offset, 0, length + 1 + rng.below(8),
                  REASON_OVERSIZE, rng.below(3));
      end
      drain();
    endtask

    // Length modulo 8 for first, later and atomic fragments
    task size_alignment();
      for (int r = 0; r < 8; r++) begin
        rule_case($sformatf("first fragment, length 1000 + %0d", r), first_exact(fresh_train(), rng.below(3), 1000 + r),
                  r == 0 ? VERDICT_FRAGMENT : VERDICT_DROP, r == 0 ? 0 : REASON_UNALIGNED, 1, 0);
        size_case($sformatf("later fragment M 1, length 800 + %0d", r), 100, 1, 800 + r,
                  r == 0 ? 0 : REASON_UNALIGNED, rng.below(3));
        size_case($sformatf("later fragment M 0, length 800 + %0d", r), 100, 0, 800 + r, 0, rng.below(3));
        rule_case($sformatf("atomic fragment, length 1000 + %0d", r), atomic_exact(fresh_train(), 1000 + r),
                  VERDICT_ATOMIC, 0, 1, 0);
        size_case($sformatf("later fragment M 1, length %0d", 65528 + r), 1, 1, 65528 + r,
                  r == 0 ? 0 : REASON_UNALIGNED);
      end
      rule_case("first fragment, length 56", first_exact(fresh_train(), 0, 56), VERDICT_FRAGMENT, 0, 1, 0);
      rule_case("first fragment, length 57", first_exact(fresh_train(), 0, 57), VERDICT_DROP, REASON_UNALIGNED, 1, 0);
      rule_case("first fragment, length 65528", first_exact(fresh_train(), 1, 65528), VERDICT_FRAGMENT, 0, 1, 0);
      rule_case("first fragment, length 65535", first_exact(fresh_train(), 1, 65535), VERDICT_DROP, REASON_UNALIGNED, 1, 0);
      drain();
    endtask

    // Walk reasons keep their code; a Fragment Header that the walk does not
    // consume makes no fragment, whatever its offset
    task size_against_walk();
      fg_packet p;
      train_t a;

      rule_case("first fragment, length 55, incomplete", first_exact(fresh_train(), 0, 55), VERDICT_DROP, 1, 1, 0);
      a = fresh_train();
      p = packet_for(a);
      void'(p.fragment(0, 1, a.ident));
      p.upper(TYPE_TCP);
      p.length = 61;
      rule_case("first fragment, length 61, tcp cut off", p.vector(), VERDICT_DROP, 1, 1, 0);
      a = fresh_train();
      p = packet_for(a);
      void'(p.fragment(0, 1, a.ident));
      void'(p.options(TYPE_DEST, 80));
      p.upper(TYPE_HOP);
      p.length = 1001;
      rule_case("first fragment leaving the vector, length 1001", p.vector(), VERDICT_DROP, 1, 1, 0);
      a = fresh_train();
      p = packet_for(a);
      void'(p.fragment(0, 1, a.ident));
      void'(p.fragment(8191, 1, rng.word()));
      p.upper(TYPE_TCP);
      p.length = 1001;
      rule_case("first fragment, oversize second header, length 1001", p.vector(), VERDICT_DROP, 2, 1, 0);
      a = fresh_train();
      p = packet_for(a);
      void'(p.fragment(0, 1, a.ident));
      void'(p.fragment(8191, 0, rng.word()));
      p.upper(TYPE_TCP);
      p.length = 1000;
      rule_case("first fragment, oversize second header, length 1000", p.vector(), VERDICT_DROP, 2, 1, 0);
      p = packet_for(fresh_train());
      void'(p.fragment(0, 0, rng.word()));
      void'(p.fragment(8191, 1, rng.word()));
      p.upper(TYPE_TCP);
      p.length = 1003;
      rule_case("atomic fragment, oversize second header", p.vector(), VERDICT_DROP, 2, 1, 0, 0);
      a = fresh_train();
      p = packet_for(a);
      void'(p.fragment(0, 1, a.ident));
      for (int i = 0; i < model.depth; i++) void'(p.options(TYPE_DEST, 8));
      p.upper(TYPE_TCP);
      p.length = 1001;
      rule_case("first fragment past the walk depth, length 1001", p.vector(), VERDICT_DROP, 4, 1, 0);
      a = fresh_train();
      p = packet_for(a);
      void'(p.fragment(0, 1, a.ident));
      void'(p.ah(8'd3));
      p.upper(TYPE_TCP);
      p.length = 1001;
      rule_case("first fragment with odd ah, length 1001", p.vector(), VERDICT_DROP, 5, 1, 0);
      a = fresh_train();
      p = packet_for(a);
      void'(p.fragment(0, 1, a.ident));
      void'(p.options(TYPE_DEST, 8));
      p.upper(TYPE_ROUTING);
      p.length = 59;
      rule_case("first fragment cut off, length 59", p.vector(), VERDICT_DROP, 5, 1, 0);
      p = packet_for(fresh_train());
      void'(p.fragment(0, 0, rng.word()));
      void'(p.options(TYPE_DEST, 80));
      p.upper(TYPE_HOP);
      p.length = 1001;
      rule_case("atomic fragment leaving the vector, length 1001", p.vector(), VERDICT_DROP, 7, 1, 0, 0);

      // Oversize Fragment Headers that are never consumed
      p = packet_for(fresh_train());
      for (int i = 0; i < model.depth; i++) void'(p.options(i == 0 ? TYPE_HOP : TYPE_ROUTING, 8));
      void'(p.fragment(8191, 1, rng.word()));
      p.upper(TYPE_TCP);
      p.length = 1501;
      rule_case("oversize header past the walk depth", p.vector(), VERDICT_DROP, 4, 0, 0, 0);
      p = packet_for(fresh_train());
      void'(p.options(TYPE_DEST, 56));
      void'(p.fragment(8191, 1, rng.word()));
      p.upper(TYPE_TCP);
      p.length = 100;
      rule_case("oversize header cut off by length 100", p.vector(), VERDICT_DROP, 5, 0, 0, 0);
      p = packet_for(fresh_train());
      void'(p.options(TYPE_DEST, 88));
      void'(p.fragment(8191, 1, rng.word()));
      p.upper(TYPE_TCP);
      p.length = 1001;
      rule_case("oversize header at byte 128", p.vector(), VERDICT_DROP, 7, 0, 0, 0);
      p = packet_for(fresh_train());
      void'(p.ah(8'd5));
      void'(p.fragment(8191, 1, rng.word()));
      p.upper(TYPE_TCP);
      p.length = 1001;
      rule_case("oversize header after an odd ah", p.vector(), VERDICT_DROP, 5, 0, 0, 0);

      // The eighth header is still consumed
      a = fresh_train();
      p = packet_for(a);
      for (int i = 0; i < model.depth - 1; i++) void'(p.options(TYPE_ROUTING, 8));
      void'(p.fragment(8191, 0, a.ident));
      p.upper(TYPE_TCP);
      p.length = 1500;
      rule_case("oversize later fragment at the walk depth", p.vector(), VERDICT_DROP, REASON_OVERSIZE, 1, 0);
      a = fresh_train();
      p = packet_for(a);
      for (int i = 0; i < model.depth - 1; i++) void'(p.options(TYPE_ROUTING, 8));
      void'(p.fragment(64, 1, a.ident));
      p.upper(TYPE_TCP);
      p.length = 1501;
      rule_case("unaligned later fragment at the walk depth", p.vector(), VERDICT_DROP, REASON_UNALIGNED, 1, 0);
      drain();
    endtask

    // Trains marked bad by size drops, in two empty sets
    task size_trains();
      train_t q[5];
      train_t r[4];
      fg_packet p;
      int s;
      logic [31:0] evictions;
      logic [31:0] value;

      do s = rng.below(SETS); while (model.occupancy(s) != 0);
      for (int i = 0; i < 5; i++) q[i] = train_in_set(s);

      state_after("unaligned later fragment misses and inserts", later_exact(q[0], 0, 100, 1, 1001),
                  VERDICT_DROP, REASON_UNALIGNED, 0, 0, 1, 0, 1);
      state_after("clean later fragment of that train", later_exact(q[0], 1, 300, 0, 1003),
                  VERDICT_DROP, REASON_BAD, 1, 0, 1, 0, 2);
      state_after("clean first fragment of that train", first_exact(q[0], 0, 1000),
                  VERDICT_DROP, REASON_BAD, 1, 0, 1, 1, 3);
      state_after("unaligned first fragment of that train", first_exact(q[0], 0, 1001),
                  VERDICT_DROP, REASON_UNALIGNED, 1, 0, 1, 1, 4);
      state_after("oversize later fragment of that train", later_exact(q[0], 0, 8191, 0, 60),
                  VERDICT_DROP, REASON_OVERSIZE, 1, 0, 1, 1, 5);

      state_after("oversize later fragment misses and inserts", later_exact(q[1], 0, 8191, 1, 56),
                  VERDICT_DROP, REASON_OVERSIZE, 0, 1, 1, 0, 1);
      state_after("clean first fragment after an oversize insert", first_exact(q[1], 1, 1000),
                  VERDICT_DROP, REASON_BAD, 1, 1, 1, 1, 2);
      state_after("clean later fragment after it", later_exact(q[1], 0, 500, 1, 1000),
                  VERDICT_DROP, REASON_BAD, 1, 1, 1, 1, 3);

      state_after("clean later fragment inserts", later_exact(q[2], 0, 10, 0, 999),
                  VERDICT_FRAGMENT, 0, 0, 2, 0, 0, 1);
      state_after("oversize later fragment hits a good train", later_exact(q[2], 2, 8191, 0, 200),
                  VERDICT_DROP, REASON_OVERSIZE, 1, 2, 1, 0, 2);
      state_after("clean later fragment after the oversize hit", later_exact(q[2], 0, 20, 0, 999),
                  VERDICT_DROP, REASON_BAD, 1, 2, 1, 0, 3);
      state_after("unaligned later fragment of a bad train", later_exact(q[2], 0, 30, 1, 1001),
                  VERDICT_DROP, REASON_UNALIGNED, 1, 2, 1, 0, 4);

      state_after("clean first fragment inserts", first_exact(q[3], 0, 1000),
                  VERDICT_FRAGMENT, 0, 0, 3, 0, 1, 1);
      state_after("unaligned later fragment hits a first-seen train", later_exact(q[3], 0, 100, 1, 1001),
                  VERDICT_DROP, REASON_UNALIGNED, 1, 3, 1, 1, 2);
      state_after("clean first fragment after the unaligned hit", first_exact(q[3], 0, 1008),
                  VERDICT_DROP, REASON_BAD, 1, 3, 1, 1, 3);

      // Full set: a size drop that misses evicts like any insert
      reg_read(12'h0AC, evictions);
      state_after("unaligned later fragment misses in a full set", later_exact(q[4], 0, 100, 1, 1005),
                  VERDICT_DROP, REASON_UNALIGNED, 0, -1, 1, 0, 1);
      reg_read(12'h0AC, value);
      check(value == evictions + 1, $sformatf("the fifth train of the set made %0d evictions", value - evictions));

      do s = rng.below(SETS); while (model.occupancy(s) != 0);
      for (int i = 0; i < 4; i++) r[i] = train_in_set(s);

      state_after("unaligned first fragment misses and inserts", first_exact(r[0], 0, 1001),
                  VERDICT_DROP, REASON_UNALIGNED, 0, 0, 1, 1, 1);
      state_after("clean later fragment of that train", later_exact(r[0], 0, 100, 1, 1000),
                  VERDICT_DROP, REASON_BAD, 1, 0, 1, 1, 2);

      state_after("clean later fragment inserts", later_exact(r[1], 0, 100, 1, 1000),
                  VERDICT_FRAGMENT, 0, 0, 1, 0, 0, 1);
      state_after("unaligned first fragment hits a good train", first_exact(r[1], 0, 1002),
                  VERDICT_DROP, REASON_UNALIGNED, 1, 1, 1, 1, 2);

      // Rule reasons win over a train that a walk rule marked bad
      p = packet_for(r[2]);
      void'(p.fragment(0, 1, r[2].ident));
      void'(p.ah(8'd3));
      p.upper(TYPE_TCP);
      p.length = 1000;
      state_after("first fragment with odd ah inserts", p.vector(), VERDICT_DROP, REASON_MALFORMED, 0, 2, 1, 1, 1);
      state_after("oversize later fragment of that train", later_exact(r[2], 0, 8191, 1, 1504),
                  VERDICT_DROP, REASON_OVERSIZE, 1, 2, 1, 1, 2);
      state_after("unaligned later fragment of that train", later_exact(r[2], 0, 8, 1, 1001),
                  VERDICT_DROP, REASON_UNALIGNED, 1, 2, 1, 1, 3);
      state_after("unaligned first fragment of that train", first_exact(r[2], 0, 1003),
                  VERDICT_DROP, REASON_UNALIGNED, 1, 2, 1, 1, 4);
      state_after("clean later fragment of that train", later_exact(r[2], 0, 8, 0, 1001),
                  VERDICT_DROP, REASON_BAD, 1, 2, 1, 1, 5);

      state_after("clean later fragment inserts", later_exact(r[3], 0, 4000, 0, 1000),
                  VERDICT_FRAGMENT, 0, 0, 3, 0, 0, 1);
      p = packet_for(r[3]);
      void'(p.fragment(0, 1, r[3].ident));
      for (int i = 0; i < model.depth; i++) void'(p.options(TYPE_DEST, 8));
      p.upper(TYPE_TCP);
      p.length = 1001;
      state_after("unaligned first fragment past the walk depth", p.vector(), VERDICT_DROP, REASON_LONG, 1, 3, 1, 1, 2);
    endtask

    // Size drops that meet another access in one read phase
    task size_conflicts();
      train_t a;
      train_t b;
      train_t c;
      train_t d;
      train_t e;

      a = fresh_train();
      b = fresh_train();
      c = fresh_train();
      d = fresh_train();
      e = fresh_train();
      push(later_exact(b, 0, 50, 0, 1000), 1, expect_case("good train before the conflicts", VERDICT_FRAGMENT, 0, 1, 0));
      push_idle(3);

      // Write-phase alignment: the second vector loses its slot
      align(1);
      push_unspaced(later_vector(fresh_train(), 0), expect_case("leader before an oversize loser", VERDICT_FRAGMENT, 0, 1, 0));
      push_unspaced(later_exact(a, 0, 8191, 0, 100), expect_case("oversize loser", VERDICT_DROP, REASON_CONFLICT, 1, 0, 0));
      push_idle(3);
      align(1);
      push_unspaced(later_vector(fresh_train(), 0), expect_case("leader before an unaligned loser", VERDICT_FRAGMENT, 0, 1, 0));
      push_unspaced(later_exact(b, 0, 60, 1, 1001), expect_case("unaligned loser on a good train", VERDICT_DROP, REASON_CONFLICT, 1, 0, 0));
      push_idle(3);
      align(1);
      push_unspaced(later_vector(fresh_train(), 0), expect_case("leader before an unaligned first", VERDICT_FRAGMENT, 0, 1, 0));
      push_unspaced(first_exact(c, 0, 1001), expect_case("unaligned first loser", VERDICT_DROP, REASON_CONFLICT, 1, 0, 0));
      push_idle(3);
      drain();
      state_expect("size drop that lost its slot leaves the leader's state", 0, 0, 1);

      // An oversize leader keeps its slot and marks its own train
      align(1);
      push_unspaced(later_exact(e, 0, 8191, 1, 64), expect_case("oversize leader", VERDICT_DROP, REASON_OVERSIZE, 1, 0));
      push_unspaced(later_vector(fresh_train(), 0), expect_case("clean loser after an oversize leader", VERDICT_DROP, REASON_CONFLICT, 1, 0, 0));
      push_idle(3);
      drain();
      state_expect("oversize leader inserted a bad train", 1, 0, 1);
      push(later_exact(e, 0, 100, 0, 1000), 1, expect_case("later fragment of the oversize leader's train", VERDICT_DROP, REASON_BAD, 1, 1));
      push_idle(3);
      push(later_exact(a, 0, 100, 0, 1000), 1, expect_case("oversize loser left no train", VERDICT_FRAGMENT, 0, 1, 0));
      push_idle(3);
      push(later_exact(b, 0, 70, 0, 1000), 1, expect_case("good train stays good", VERDICT_FRAGMENT, 0, 1, 1));
      push_idle(3);
      push(later_exact(c, 0, 100, 0, 1000), 1, expect_case("unaligned first loser left no train", VERDICT_FRAGMENT, 0, 1, 0));
      push_idle(3);

      // Read-phase alignment: consecutive slots, the second sees the first
      align(0);
      push_unspaced(later_exact(d, 0, 100, 0, 1000), expect_case("even leader inserts", VERDICT_FRAGMENT, 0, 1, 0));
      push_unspaced(later_exact(d, 0, 200, 1, 1001), expect_case("unaligned follower hits it", VERDICT_DROP, REASON_UNALIGNED, 1, 1));
      push_idle(3);
      drain();
      state_expect("unaligned follower marked the leader's train", 1, 0, 2);
    endtask

    // Counters of reasons 8 and 9: only these count size drops, and each
    // clears alone
    task size_counters();
      logic [31:0] counts_before[COUNTER_REGISTERS];
      logic [31:0] counts_after[COUNTER_REGISTERS];
      logic [31:0] value;
      int steps[COUNTER_REGISTERS] = '{0, 0, 0, 0, 0, 0, 0, 12, 12, 12, -1, -1, 5, 7};

      drain();
      for (int i = 0; i < COUNTER_REGISTERS; i++) reg_read(model.counter_address(i), counts_before[i]);
      for (int i = 0; i < 5; i++) push(later_exact(fresh_train(), 0, 8191, i % 2, 64 + 8 * i), 1);
      for (int i = 0; i < 7; i++) begin
        if (i % 2 == 0) push(first_exact(fresh_train(), 0, 1001 + i), 1);
        else push(later_exact(fresh_train(), 0, 100, 1, 1001 + i), 1);
      end
      drain();
      for (int i = 0; i < COUNTER_REGISTERS; i++) reg_read(model.counter_address(i), counts_after[i]);

      // Evictions and aging are left to the model
      for (int i = 0; i < COUNTER_REGISTERS; i++)
        if (steps[i] >= 0)
          check(counts_after[i] - counts_before[i] == steps[i],
                $sformatf("counter %03h moved by %0d for 5 oversize and 7 unaligned drops, expected %0d",
                          model.counter_address(i), counts_after[i] - counts_before[i], steps[i]));

      // Clear by a write of any value, zero included
      reg_write(ADDR_OVERSIZE, 32'h0);
      reg_read(ADDR_OVERSIZE, value);
      check(value == 0, $sformatf("DROP_OVERSIZE reads %0d after a write of 0", value));
      reg_read(ADDR_UNALIGNED, value);
      check(value == counts_after[13], "clearing DROP_OVERSIZE changed DROP_UNALIGNED");
      for (int i = 0; i < 3; i++) push(later_exact(fresh_train(), 1, 8190, 0, 1000 + i), 1);
      push(first_exact(fresh_train(), 0, 1004), 1);
      drain();
      reg_read(ADDR_OVERSIZE, value);
      check(value == 3, $sformatf("DROP_OVERSIZE reads %0d after 3 drops from clear", value));
      reg_write(ADDR_UNALIGNED, rng.word() | 32'h8000_0001);
      reg_read(ADDR_UNALIGNED, value);
      check(value == 0, $sformatf("DROP_UNALIGNED reads %0d after a clear", value));
      reg_read(ADDR_OVERSIZE, value);
      check(value == 3, "clearing DROP_UNALIGNED changed DROP_OVERSIZE");
      read_all_counters();

      // Clears while size drops arrive: the write wins over a count in its cycle
      for (int round = 0; round < 4; round++) begin
        for (int i = 0; i < 300; i++) begin
          if (rng.chance(50)) push(later_at_limit(fresh_train(), rng.below(3)), 1);
          else push(first_exact(fresh_train(), rng.below(3), rng.range(100, 1500)), 1);
        end
        clocks(40 + rng.below(40));
        reg_write(round % 2 == 0 ? ADDR_OVERSIZE : ADDR_UNALIGNED, rng.word());
        reg_check(ADDR_OVERSIZE);
        reg_check(ADDR_UNALIGNED);
        drain();
        read_all_counters();
      end
    endtask

    task test_size();
      cycle_limit = 40_000;

      // Reset values, neighbours and unlisted words
      apb_expect(0, ADDR_OVERSIZE, 0, 1'b0, 32'h0);
      apb_expect(0, ADDR_UNALIGNED, 0, 1'b0, 32'h0);
      apb_expect(0, 12'h0C0, 0, 1'b1, 32'h0);
      apb_expect(1, 12'h0C0, 32'hFFFF_FFFF, 1'b1, 0);
      apb_expect(0, 12'h0B9, 0, 1'b1, 32'h0);
      apb_expect(0, 12'h0BE, 0, 1'b1, 32'h0);
      apb_expect(1, 12'h0BD, 32'h0, 1'b1, 0);
      apb_expect(0, ADDR_TRAIN_STATE, 0, 1'b0, 32'h0);

      size_edges();
      size_alignment();
      size_against_walk();
      read_all_counters();
      size_trains();
      size_conflicts();
      check_cases_seen();
      size_counters();

      // Every counter back to 0 after a core reset
      core_reset();
      read_all_counters();
      apb_expect(0, ADDR_OVERSIZE, 0, 1'b0, 32'h0);
      apb_expect(0, ADDR_UNALIGNED, 0, 1'b0, 32'h0);
      check(reason_count[REASON_OVERSIZE] > 50 && reason_count[REASON_UNALIGNED] > 50,
            $sformatf("%0d oversize and %0d unaligned drops", reason_count[REASON_OVERSIZE], reason_count[REASON_UNALIGNED]));
    endtask

    // ========================================================================
    // Random traffic
    // ========================================================================

    train_t pool[$];

    function void build_pool();
      int crowded[4];
      pool.delete();
      for (int i = 0; i < 4; i++) crowded[i] = rng.below(SETS);
      for (int i = 0; i < 24; i++) pool.push_back(train_in_set(crowded[i % 4]));
      for (int i = 0; i < 16; i++) pool.push_back(fresh_train());
    endfunction

    function train_t pick_train();
      if (pool.size() > 0 && rng.chance(85)) return pool[rng.below(pool.size())];
      return fresh_train();
    endfunction

    // Hop-by-Hop header behind one header or more, in a plain vector, behind
    // a first or atomic Fragment Header, or ahead of a later one. Some are cut
    // off by the length, and the longer chains end by depth or at byte 128.
    function logic [1087:0] misplaced_vector(train_t t, output bit fragment);
      fg_packet p;
      int leading;
      int form;
      int fragment_at;
      int at;

      p = packet_for(t);
      leading = rng.range(1, model.depth);
      form = rng.below(4);
      fragment_at = (form == 1 || form == 2) ? rng.below(leading) : -1;
      for (int i = 0; i < leading; i++) begin
        if (i == fragment_at) void'(p.fragment(0, form == 1, t.ident));
        else add_option(p, (p.position + 8 * (leading - i) < 112 && rng.chance(30)) ? 16 : 8);
      end
      at = p.options(TYPE_HOP, 8 * rng.range(1, 4));
      if (form == 3) void'(p.fragment(rng.range(1, 8191), rng.chance(50), t.ident));
      finish_packet(p, random_upper());
      case (rng.below(8))
        0: p.length = at + rng.range(0, 7);
        1: p.length = at + 8 + rng.range(0, 40);
        default: if (form == 1 && rng.chance(70)) align_length(p);
      endcase
      fragment = form != 0;
      return p.vector();
    endfunction

    // One vector of any class; returns whether it carries a Fragment Header
    function bit random_vector(output logic [1087:0] data);
      fg_packet p;
      train_t t;
      int kind;
      kind = rng.below(100);
      t = pick_train();
      p = packet_for(t);
      if (kind < 4) begin
        bit fragment;
        data = misplaced_vector(t, fragment);
        return fragment;
      end else if (kind < 16) begin
        add_options(p, rng.below(7));
        finish_packet(p, random_upper());
        data = p.vector();
        return 0;
      end else if (kind < 22) begin
        bit fragment;
        data = random_deep_chain(t, fragment);
        return fragment;
      end else if (kind < 26) begin
        for (int i = 0; i < model.depth + 1 + rng.below(2); i++) add_option(p, 8);
        finish_packet(p, random_upper());
        data = p.vector();
        return 0;
      end else if (kind < 29) begin
        void'(p.options(TYPE_HOP, 8 * rng.range(11, 256)));
        p.upper(rng.chance(50) ? TYPE_DEST : TYPE_FRAGMENT);
        p.length = rng.range(100, 9000);
        data = p.vector();
        return 1;
      end else if (kind < 32) begin
        add_options(p, rng.range(1, 3));
        p.upper(rng.chance(50) ? TYPE_DEST : TYPE_FRAGMENT);
        p.length = p.position + rng.range(0, 7);
        data = p.vector();
        return 1;
      end else if (kind < 34) begin
        add_options(p, rng.below(3));
        void'(p.ah(8'(2 * rng.below(8) + 1)));
        finish_packet(p, random_upper());
        data = p.vector();
        return 0;
      end else if (kind < 40) begin
        data = atomic_vector(t, rng.below(3), rng.below(3));
        return 1;
      end else if (kind < 60) begin
        int leading;
        int after;
        bit sized;
        leading = rng.below(3);
        after = rng.below(3);
        sized = rng.chance(75);
        data = first_vector(t, leading, after, random_upper(), sized);
        return 1;
      end else if (kind < 66) begin
        add_options(p, rng.below(2));
        void'(p.fragment(0, 1, t.ident));
        add_options(p, rng.below(2));
        if (rng.chance(50)) void'(p.options(TYPE_DEST, 8 * rng.range(6, 40)));
        p.upper(random_upper());
        p.length = p.position + rng.range(-20, 10);
        data = p.vector();
        return 1;
      end else if (kind < 84) begin
        int leading;
        bit sized;
        leading = rng.below(6);
        sized = rng.chance(75);
        data = later_vector(t, leading, 0, sized);
        return 1;
      end else if (kind < 90) begin
        data = later_at_limit(t, rng.below(3));
        return 1;
      end else if (kind < 94) begin
        add_options(p, rng.below(2));
        void'(p.fragment(0, rng.chance(80), t.ident));
        add_options(p, rng.below(2));
        void'(p.fragment(rng.below(3) * 8, 1, rng.word()));
        finish_packet(p, random_upper());
        data = p.vector();
        return 1;
      end else if (kind < 97) begin
        data = first_vector(t, rng.range(2, 4), model.depth - rng.range(1, 2), TYPE_UDP);
        return 1;
      end else begin
        void'(p.fragment(0, 1, t.ident));
        void'(p.ah(8'(2 * rng.below(4) + 1)));
        finish_packet(p, random_upper());
        data = p.vector();
        return 1;
      end
    endfunction

    task random_traffic(int count, int idle_percent);
      int pushed;
      pushed = 0;
      while (pushed < count) begin
        while (stimulus.size() < 32 && pushed < count) begin
          logic [1087:0] data;
          bit fragment;
          if (rng.chance(idle_percent)) push_idle(1 + rng.below(3));
          fragment = random_vector(data);
          push(data, fragment);
          pushed++;
        end
        @(posedge vif.clk);
      end
    endtask

    task test_random();
      logic [11:0] addr;
      int ticks;

      cycle_limit = 60_000;
      build_pool();

      // Short timeout so that aging clears trains under traffic; table empty here
      ticks = rng.below(3);
      reg_write(ADDR_TIMEOUT, 32'(rng.range(150, 900)));
      reg_write(ADDR_CTRL, {20'h0, 4'(ticks), 7'h0, 1'b1});

      for (int burst = 0; burst < 8; burst++) begin
        random_traffic(1200 + rng.below(600), rng.range(5, 60));

        // Counter and TRAIN_STATE reads while traffic still runs
        addr = model.counter_address(rng.below(COUNTER_REGISTERS));
        reg_check(addr);
        reg_check(ADDR_TRAIN_STATE);
        if (rng.chance(40)) begin
          reg_write(addr, rng.word());
          reg_check(addr);
        end

        // Idle point: every counter against the model
        drain();
        state_check($sformatf("idle point %0d", burst));
        if (burst % 3 == 2) begin
          read_all_counters();
          reg_check(ADDR_CTRL);
          reg_check(ADDR_TIMEOUT);
        end
        if (rng.chance(30)) begin
          clocks(rng.range(50, 900));
          state_check("after aging");
        end
      end
      drain();
      read_all_counters();
      $display("random: %0d descriptors, hits %0d, misses %0d, evictions %0d, aged %0d, conflicts %0d, oversize %0d, unaligned %0d, misplaced hbh %0d",
               descriptors, model.hits, model.misses, model.evictions_seen, model.aged_seen, model.conflicts,
               reason_count[REASON_OVERSIZE], reason_count[REASON_UNALIGNED], misplaced_ends);
      check(model.hits > 100 && model.misses > 100 && model.evictions_seen > 10 && model.aged_seen > 10,
            "random traffic missed a table path");
      check(misplaced_ends > 100, $sformatf("random traffic ended only %0d walks at a misplaced hbh", misplaced_ends));
      for (int r = 1; r <= 9; r++)
        if (r != REASON_CONFLICT) check(reason_count[r] > 0, $sformatf("random traffic never dropped for reason %0d", r));
    endtask

    // ========================================================================
    // Test: registers and the seed commit
    // ========================================================================

    task apb_expect(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              input logic expect_error, input logic [31:0] expect_data);
      logic [31:0] data;
      logic error;
      bit completed;
      apb_access(write, addr, wdata, data, error, completed);
      check(completed, $sformatf("transfer to %03h did not complete", addr));
      check(error === expect_error, $sformatf("transfer to %03h: pslverr %b", addr, error));
      if (!write) check(data === expect_data, $sformatf("read of %03h gives %08h, expected %08h", addr, data, expect_data));
    endtask

    // Two writes of one register; aging is active only between their landing
    // cycles, and every set holds one expired train, so each aging read phase
    // in between clears exactly one train
    task landing_window(logic [11:0] addr, logic [31:0] first_value, logic [31:0] second_value);
      logic [31:0] aged_first;
      logic [31:0] aged_last;
      logic error;
      bit completed;
      int first_start;
      int first_end;
      int second_start;
      int second_end;
      int low;
      int high;

      apb_access(0, ADDR_AGED, 0, aged_first, error, completed);
      reg_write(addr, first_value);
      first_start = apb_start_cycle;
      first_end = apb_end_cycle;
      reg_write(addr, second_value);
      second_start = apb_start_cycle;
      second_end = apb_end_cycle;
      clocks(6);
      apb_access(0, ADDR_AGED, 0, aged_last, error, completed);
      low = (second_start - first_end) / 2 - 1;
      if (low < 0) low = 0;
      high = (second_end - first_start) / 2 + 1;
      $display("%03h writes: %0d trains aged between them, %0d to %0d allowed", addr, aged_last - aged_first, low, high);
      check(int'(aged_last - aged_first) >= low && int'(aged_last - aged_first) <= high,
            $sformatf("%03h writes do not land inside their transfers: %0d aged", addr, aged_last - aged_first));
    endtask

    task test_apb();
      logic [31:0] value;
      logic [11:0] unmapped[13] = '{12'h010, 12'h014, 12'h01C, 12'h048, 12'h07C, 12'h080,
                                    12'h0C0, 12'h0C4, 12'h0FC, 12'h108, 12'h200, 12'h800, 12'hFFC};
      logic [11:0] unaligned[8] = '{12'h001, 12'h002, 12'h003, 12'h006, 12'h0A1, 12'h0BA, 12'h0BF, 12'h107};
      int commits;

      cycle_limit = 80_000;

      // Reset values
      apb_expect(0, ADDR_INFO, 0, 1'b0, INFO_VALUE);
      apb_expect(0, ADDR_CTRL, 0, 1'b0, CTRL_RESET);
      apb_expect(0, ADDR_TIMEOUT, 0, 1'b0, TIMEOUT_RESET);
      apb_expect(0, ADDR_SEED_COMMIT, 0, 1'b0, 32'h0);
      for (int i = 0; i < 10; i++)
        apb_expect(0, ADDR_SEED0 + 12'(4 * i), 0, 1'b0, i < 9 ? SEED_RESET[32 * i +: 32] : {24'h0, SEED_RESET[295:288]});
      for (int i = 0; i < COUNTER_REGISTERS; i++) apb_expect(0, model.counter_address(i), 0, 1'b0, 32'h0);
      apb_expect(0, ADDR_TRAIN_STATE, 0, 1'b0, 32'h0);
      apb_expect(0, ADDR_BIST_CTRL, 0, 1'b0, 32'h0);
      apb_expect(0, ADDR_BIST_STATUS, 0, 1'b0, 32'h0);

      // Read and write, unlisted bits read 0
      reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
      reg_check(ADDR_CTRL);
      reg_write(ADDR_CTRL, 32'h0000_0500);
      reg_check(ADDR_CTRL);
      reg_write(ADDR_TIMEOUT, 32'hFFFF_FFFF);
      reg_check(ADDR_TIMEOUT);
      reg_write(ADDR_TIMEOUT, 32'h1234_5678);
      reg_check(ADDR_TIMEOUT);
      for (int i = 0; i < 10; i++) begin
        reg_write(ADDR_SEED0 + 12'(4 * i), rng.word());
        reg_write(ADDR_SEED0 + 12'(4 * ((i + 3) % 10)), 32'hFFFF_FFFF);
        reg_check(ADDR_SEED0 + 12'(4 * i));
      end
      for (int i = 0; i < 10; i++) reg_check(ADDR_SEED0 + 12'(4 * i));

      // Back-to-back transfers, a write then a read of each seed word, and an
      // unlisted address, each with four wait states
      @(posedge vif.pclk);
      #1ns;
      for (int i = 0; i < 10; i++) begin
        logic [31:0] word;
        logic [31:0] data;
        logic error;
        bit completed;
        word = rng.word();
        if (i == 9) word &= 32'hFF;
        apb_access(1, ADDR_SEED0 + 12'(4 * i), word, data, error, completed, 1, 1);
        check(completed && error === 1'b0, "back-to-back write failed");
        model.write(ADDR_SEED0 + 12'(4 * i), word);
        apb_access(0, ADDR_SEED0 + 12'(4 * i), 0, data, error, completed, 1, 1);
        check(completed && error === 1'b0 && data === word,
              $sformatf("back-to-back read of %03h: %08h, expected %08h", ADDR_SEED0 + 12'(4 * i), data, word));
        apb_access(0, 12'h0F0, 0, data, error, completed, 1, 1);
        check(completed && error === 1'b1 && data === 32'h0, "back-to-back read of an unlisted address");
      end

      // Read-only and write-only registers
      apb_expect(1, ADDR_INFO, 32'hFFFF_FFFF, 1'b0, 0);
      apb_expect(0, ADDR_INFO, 0, 1'b0, INFO_VALUE);
      apb_expect(1, ADDR_BIST_STATUS, 32'hFFFF_FFFF, 1'b0, 0);
      apb_expect(0, ADDR_BIST_STATUS, 0, 1'b0, 32'h0);
      apb_expect(1, ADDR_TRAIN_STATE, 32'hFFFF_FFFF, 1'b0, 0);
      apb_expect(0, ADDR_TRAIN_STATE, 0, 1'b0, 32'h0);
      apb_expect(1, ADDR_BIST_CTRL, 32'h1, 1'b0, 0);
      clocks(50);
      apb_expect(0, ADDR_BIST_STATUS, 0, 1'b0, 32'h0);
      apb_expect(0, ADDR_BIST_CTRL, 0, 1'b0, 32'h0);
      apb_expect(0, ADDR_SEED_COMMIT, 0, 1'b0, 32'h0);

      // Unlisted and unaligned addresses
      foreach (unmapped[i]) begin
        apb_expect(0, unmapped[i], 0, 1'b1, 32'h0);
        apb_expect(1, unmapped[i], 32'hFFFF_FFFF, 1'b1, 0);
      end
      foreach (unaligned[i]) begin
        apb_expect(0, unaligned[i], 0, 1'b1, 32'h0);
        apb_expect(1, unaligned[i], 32'h0000_0000, 1'b1, 0);
      end
      reg_check(ADDR_CTRL);
      reg_check(ADDR_TIMEOUT);
      reg_check(ADDR_SEED0);

      // Landing of CTRL and TIMEOUT writes; the model's aging is not exact here,
      // so a core reset follows
      core_reset();
      reg_write(ADDR_TIMEOUT, 32'h0);
      reg_write(ADDR_CTRL, 32'h0);
      for (int set = 0; set < SETS; set++) push(first_vector(train_in_set(set), 0, 0, TYPE_UDP), 1);
      drain();
      landing_window(ADDR_CTRL, 32'h1, 32'h0);
      reg_write(ADDR_TIMEOUT, 32'hFFFF);
      reg_write(ADDR_CTRL, 32'h1);
      landing_window(ADDR_TIMEOUT, 32'h0, 32'hFFFF);

      // Restore every register by a core reset
      core_reset();
      apb_expect(0, ADDR_CTRL, 0, 1'b0, CTRL_RESET);
      apb_expect(0, ADDR_TRAIN_STATE, 0, 1'b0, 32'h0);
      apb_expect(0, ADDR_SEED3, 0, 1'b0, SEED_RESET[127:96]);

      // Counters under traffic, then cleared by writes of any value. Saturation
      // needs 2^32 events, so it is left to the counters run, whose testbench
      // top loads the counter flops.
      build_pool();
      random_traffic(1500, 20);
      drain();
      read_all_counters();
      state_check("after traffic");
      apb_expect(1, ADDR_TRAIN_STATE, 32'h0000_0000, 1'b0, 0);
      apb_expect(1, ADDR_TRAIN_STATE, ~model.train_state, 1'b0, 0);
      state_check("after writes to the read-only register");
      for (int i = 0; i < COUNTER_REGISTERS; i++) begin
        logic [11:0] a;
        a = model.counter_address(i);
        if (a != ADDR_AGED) check(model.counter_value(model.counter_number(a)) > 0 || a == 12'h098,
                                  $sformatf("counter %03h never counted", a));
        reg_write(a, rng.word());
        reg_check(a);
        check(model.counter_value(model.counter_number(a)) == 0, "counter not cleared");
      end

      // Shadow seed written under traffic changes nothing until the commit
      random_traffic(300, 10);
      for (int i = 0; i < 10; i++) reg_write(ADDR_SEED0 + 12'(4 * i), rng.word());
      reg_write(ADDR_SEED_COMMIT, 32'hFFFF_FFFE);
      random_traffic(200, 10);
      drain();

      // Commit in mid-traffic: plain vectors in every cycle during the transfer
      commits = 0;
      for (int round = 0; round < 3; round++) begin
        for (int i = 0; i < 10; i++) reg_write(ADDR_SEED0 + 12'(4 * i), rng.word());
        random_traffic(200, 10);
        drain();
        for (int i = 0; i < 400; i++) push(plain_vector(rng.below(7), random_upper()), 0);
        clocks(60);
        reg_write(ADDR_SEED_COMMIT, 32'h0000_0001);
        drain();
        commits++;
        $display("seed commit %0d: boundary at cycle %0d, transfer from cycle %0d to %0d, %0d vectors could tell",
                 round, window_boundary_cycle, apb_start_cycle - cycle0, apb_end_cycle - cycle0, window_ambiguous);
        check(window_boundaries == 1, "the seed commit shows no single boundary");
        check(window_ambiguous > 20, "too few vectors inside the commit transfer");
        check(window_boundary_cycle >= apb_start_cycle - cycle0 && window_boundary_cycle <= apb_end_cycle - cycle0 + 1,
              "seed boundary outside the commit transfer");
        random_traffic(600, 10);
        drain();
      end
      read_all_counters();
    endtask

    // ========================================================================
    // Test: core reset
    // ========================================================================

    task test_reset_core();
      train_t old_trains[$];
      logic [31:0] data;
      logic error;
      bit completed;
      int hold;
      int checked_misses;

      cycle_limit = 120_000;
      build_pool();

      // Random start state, new seed committed, then a reset in mid-traffic
      for (int i = 0; i < 10; i++) reg_write(ADDR_SEED0 + 12'(4 * i), rng.word());
      reg_write(ADDR_SEED_COMMIT, 32'h1);
      reg_write(ADDR_TIMEOUT, 32'h0000_7777);
      random_traffic(800 + rng.below(800), 15);
      drain();
      foreach (pool[i]) begin
        int way;
        if (model.holds(key_of(pool[i]), way)) old_trains.push_back(pool[i]);
      end
      check(old_trains.size() > 10, "too few trains before the reset");
      for (int i = 0; i < 300; i++) begin
        logic [1087:0] v;
        bit fragment;
        fragment = random_vector(v);
        push(v, fragment);
      end
      clocks(40 + rng.below(100));
      core_reset(reset_cycles, 0);

      // Plain vectors from the release on, so that none of the old trains
      // returns; those of cycle0 - 3 to cycle0 - 1 are ignored
      stimulus.delete();
      for (int i = 0; i < 40; i++) push(plain_vector(rng.below(4), TYPE_TCP), 0);

      // APB access in the first cycle after the reset ends
      wait_core_seen();
      apb_access(0, ADDR_SEED3, 0, data, error, completed, 1, 1);
      check(completed && error === 1'b0 && data === SEED_RESET[127:96],
            $sformatf("first read after the core reset: done %0d pslverr %b data %08h", completed, error, data));
      reg_check(ADDR_TIMEOUT);
      reg_check(ADDR_CTRL);
      read_all_counters();

      // Every train from before the reset misses
      drain();
      checked_misses = 0;
      foreach (old_trains[i]) begin
        push(later_vector(old_trains[i], rng.below(3)), 1, expect_case("train from before the reset", VERDICT_FRAGMENT, 0, 1, 0));
        push_idle(rng.below(3));
        checked_misses++;
      end
      drain();
      check(checked_misses == old_trains.size(), "not every old train was tried");
      check_cases_seen();

      // Scan test mode with both reset pins high takes each reset from its
      // pin, which leaves both domains running
      fork
        random_traffic(300, 20);
        begin
          clocks(30);
          @(posedge vif.clk);
          #(drive_delay);
          vif.test_mode = 1'b1;
          reg_check(ADDR_TIMEOUT);
          reg_check(ADDR_TRAIN_STATE);
          clocks(150);
          @(posedge vif.clk);
          #(drive_delay);
          vif.test_mode = 1'b0;
        end
      join
      drain();
      read_all_counters();
      state_check("after test mode");

      // Transfers while the APB side sees the core in reset: a longer reset,
      // with accesses from the seventh pclk edge after rst_n falls
      fork
        core_reset(400, 0);
        begin
          while (core_state != CORE_FALLING) @(posedge vif.clk);
          repeat (7) @(posedge vif.pclk);
          #1ns;
          apb_access(0, ADDR_INFO, 0, data, error, completed, 0, 1);
          check(completed && error === 1'b1 && data === 32'h0 && apb_waited <= 5,
                $sformatf("read during the core reset: done %0d pslverr %b data %08h, access cycles %0d",
                          completed, error, data, apb_waited));
          apb_access(1, ADDR_SEED3, 32'h1234_5678, data, error, completed, 0);
          check(completed && error === 1'b1 && apb_waited <= 5,
                $sformatf("write during the core reset: pslverr %b, access cycles %0d", error, apb_waited));
          apb_access(0, ADDR_CTRL, 0, data, error, completed, 0, 1);
          check(completed && error === 1'b1 && data === 32'h0 && apb_waited <= 5,
                $sformatf("back-to-back read during the core reset: pslverr %b data %08h, access cycles %0d",
                          error, data, apb_waited));
        end
      join
      wait_core_seen();
      reg_check(ADDR_SEED3);
      apb_expect(0, ADDR_INFO, 0, 1'b0, info_value);

      // Setup phase in cycle j, j + 1 and j + 2, where edge j is the first to
      // sample rst_n high: the APB side sees the core reset until edge j + 3,
      // and a write it refuses has no effect
      for (int setup = 0; setup <= 5; setup++) begin
        bit write;
        logic [31:0] pattern;
        write = setup >= 3;
        pattern = rng.word();
        core_reset(reset_cycles, 0);
        do begin
          @(posedge vif.pclk);
          #1ns;
        end while (pcycle < rise_pcycle + 1 + setup % 3);
        apb_access(write, ADDR_SEED3, pattern, data, error, completed, setup % 3 == 2, 1);
        if (setup % 3 < 2)
          check(completed && error === 1'b1 && data === 32'h0 && apb_waited <= 5,
                $sformatf("%s with setup in cycle j + %0d: pslverr %b data %08h, access cycles %0d",
                          write ? "write" : "read", setup % 3, error, data, apb_waited));
        else
          check(completed && error === 1'b0 && (write || data === SEED_RESET[127:96]),
                $sformatf("%s with setup in cycle j + 2: pslverr %b data %08h", write ? "write" : "read", error, data));
        if (write && setup % 3 == 2) model.write(ADDR_SEED3, pattern);
        reg_check(ADDR_SEED3);
        for (int i = 0; i < 20; i++) push(plain_vector(rng.below(4), TYPE_UDP), 0);
        drain();
      end

      // rst_n asserted in each pclk cycle of a transfer
      for (int offset = 0; offset < 14; offset++) begin
        bit write;
        logic [31:0] pattern;
        logic [31:0] reset_value;
        realtime done_time;
        write = offset % 2 == 0 || offset > 10;
        pattern = rng.word();
        reset_value = SEED_RESET[127:96];
        random_traffic(20 + rng.below(40), 20);
        if (!write) begin
          reg_write(ADDR_SEED3, pattern);
        end
        // rst_n falls about offset pclk cycles after the setup phase starts
        @(posedge vif.pclk);
        #1ns;
        fork
          begin
            apb_access(write, ADDR_SEED3, pattern, data, error, completed, 0, 1);
            done_time = apb_end_time;
          end
          begin
            repeat (offset) @(posedge vif.pclk);
            repeat (rng.below(10)) @(posedge vif.clk);
            core_reset(reset_cycles, 0);
          end
        join
        $display("reset at offset %0d: %s, setup at pclk edge %0d, rst_n fell before edge %0d, pready from edge %0d, pslverr %b",
                 offset, write ? "write" : "read", apb_start_pcycle, core_fall_pcycle + 1, apb_end_pcycle, error);
        check(completed, $sformatf("transfer with rst_n at pclk cycle %0d did not complete", offset));
        if (completed && apb_end_pcycle <= core_fall_pcycle + 2)
          check(error === 1'b0, $sformatf("transfer completed at pclk edge %0d with pslverr before the core reset can be seen", apb_end_pcycle));
        check(apb_waited <= 5, $sformatf("transfer with rst_n at pclk cycle %0d took %0d access cycles", offset, apb_waited));
        if (completed && error === 1'b1)
          check(data === 32'h0 || write, $sformatf("errored read returned %08h", data));
        if (completed && error === 1'b0 && !write)
          check(data === pattern || data === reset_value, $sformatf("read around the reset returned %08h", data));
        wait_core_seen();
        apb_access(0, ADDR_SEED3, 0, data, error, completed, 1, 1);
        check(completed && error === 1'b0, $sformatf("first access after reset at offset %0d failed", offset));
        if (write && error === 1'b0 && done_time > release_time)
          check(data === pattern, $sformatf("write completed after the reset is lost: %08h", data));
        else
          check(data === reset_value, $sformatf("SEED3 after a reset at offset %0d reads %08h", offset, data));
        model.write(ADDR_SEED3, data);
        for (int i = 0; i < 30; i++) push(plain_vector(rng.below(4), random_upper()), 0);
        drain();
      end
      reg_check(ADDR_CTRL);
      read_all_counters();
    endtask

    // ========================================================================
    // Test: APB reset
    // ========================================================================

    task test_reset_apb();
      logic [31:0] data;
      logic error;
      bit completed;
      logic [31:0] old_value;
      logic [31:0] new_value;
      int offsets[7] = '{0, 1, 2, 3, 4, 5, 8};

      cycle_limit = 100_000;
      build_pool();

      // presetn in mid-transfer with traffic running
      foreach (offsets[k]) begin
        logic [11:0] target;
        int due;
        bit write_done;
        target = ADDR_SEED0 + 12'(4 * rng.below(10));
        old_value = model.read_value(target);
        new_value = rng.word();
        if (target == ADDR_SEED9) new_value &= 32'hFF;
        random_traffic(100, 20);
        fork
          random_traffic(400, 20);
          begin
            fork
              apb_access(1, target, new_value, data, error, completed, 0);
              begin
                repeat (offsets[k]) @(posedge vif.pclk);
                apb_reset(6, 3ns);
              end
            join

            // The APB side is cleared at the third edge after presetn falls, so
            // a completion due at the first or second edge still happens
            due = apb_start_pcycle + 5;
            $display("presetn at offset %0d: setup at pclk edge %0d, presetn fell before edge %0d, last apb_pready from edge %0d",
                     offsets[k], apb_start_pcycle, presetn_fall_pcycle + 1, pready_pcycle);
            if (due > presetn_fall_pcycle && due <= presetn_fall_pcycle + 2)
              check(pready_pcycle == due, $sformatf("write due at edge %0d, %0d after presetn fell, did not complete",
                                                     due, due - presetn_fall_pcycle));
            write_done = pready_pcycle == due;
            // Setup phase in cycle k + delay, where edge k is the first to
            // sample presetn high: held until edge k + 3, at most six wait states
            repeat (k % 4 + 1) @(posedge vif.pclk);
            #1ns;
            apb_access(0, ADDR_INFO, 0, data, error, completed, 0, 1);
            check(apb_end_pcycle > presetn_rise_pcycle + 3, "apb_pready before edge k + 3 after presetn rose");
            check(completed && error === 1'b0 && data === info_value,
                  $sformatf("first access after presetn: done %0d pslverr %b data %08h", completed, error, data));
            // Edge k + 4 is the first out of reset and starts the handshake of
            // a held transfer, which then takes the usual three more edges
            if (k % 4 < 3)
              check(apb_waited <= 7 && apb_end_pcycle == presetn_rise_pcycle + 8,
                    $sformatf("held transfer from cycle k + %0d: apb_pready from edge k + %0d, %0d access cycles",
                              k % 4, apb_end_pcycle - presetn_rise_pcycle - 1, apb_waited));
            else
              check(apb_waited == 5, $sformatf("transfer from cycle k + 3 took %0d access cycles", apb_waited));
            apb_access(0, target, 0, data, error, completed);
            check(completed && error === 1'b0 && (data === old_value || data === new_value),
                  $sformatf("abandoned write left %08h at %03h", data, target));
            if (write_done)
              check(data === new_value, $sformatf("write completed before the APB reset, yet %03h reads %08h", target, data));
            model.write(target, data);
            reg_check(12'h0A0);
          end
        join
        reg_check(ADDR_CTRL);
        reg_check(ADDR_TIMEOUT);
      end
      drain();
      read_all_counters();

      // Both resets together, in both orders and overlapping
      for (int order = 0; order < 3; order++) begin
        random_traffic(200, 20);
        fork
          begin
            if (order == 1) clocks(30);
            core_reset(reset_cycles + (order == 2 ? 40 : 0), 0);
          end
          begin
            if (order == 2) repeat (3) @(posedge vif.pclk);
            apb_reset(order == 0 ? 6 : 9);
          end
          random_traffic(200, 20);
        join
        wait_core_seen();
        apb_access(0, ADDR_CTRL, 0, data, error, completed, 0);
        check(completed && error === 1'b0 && data === CTRL_RESET && apb_waited <= 7,
              $sformatf("CTRL after both resets: done %0d pslverr %b data %08h, access cycles %0d",
                        completed, error, data, apb_waited));
        read_all_counters();
        random_traffic(300, 20);
        drain();
        read_all_counters();
      end
    endtask

    // ========================================================================
    // Test: memory test mode
    // ========================================================================

    // Start, then BIST_STATUS polled back to back until done. March C- makes
    // ten accesses to each of 256 words, so done cannot come sooner than
    // 2,560 cycles after the start.
    task bist_run(output logic [31:0] status);
      int start;
      logic [31:0] data;
      logic error;
      bit completed;

      apb_access(1, ADDR_BIST_CTRL, 32'h1, data, error, completed);
      check(completed && error === 1'b0, "BIST start write failed");
      start = apb_start_cycle;
      apb_access(0, ADDR_BIST_STATUS, 0, status, error, completed);
      check(status[0] === 1'b1 && status[1] === 1'b0, $sformatf("BIST not busy after start: %08h", status));

      // A second start while running is ignored
      apb_access(1, ADDR_BIST_CTRL, 32'h1, data, error, completed);
      bist_wait(start, status);
    endtask

    // BIST_STATUS polled back to back from an aligned point until done
    task bist_wait(input int start, output logic [31:0] status);
      int polls;
      logic [31:0] data;
      logic error;
      bit completed;

      polls = 0;
      forever begin
        apb_access(0, ADDR_BIST_STATUS, 0, status, error, completed, 1, 1);
        polls++;
        check(completed && error === 1'b0, "BIST status read failed");
        check(!(status[0] === 1'b1 && status[1] === 1'b1), $sformatf("BIST_STATUS %08h shows done while busy", status));
        check(status[2] === |status[27:16] && status[15:3] === '0 && status[31:28] === '0,
              $sformatf("BIST_STATUS %08h: fail does not follow the flags", status));
        if (status[1] === 1'b1) begin
          check(apb_end_cycle - start >= 10 * 256,
                $sformatf("BIST done within %0d cycles of the start", apb_end_cycle - start));
          break;
        end
        check(status[0] === 1'b1, $sformatf("BIST_STATUS %08h: neither busy nor done", status));
        if (apb_start_cycle - start > 6000) begin
          fail($sformatf("BIST still running %0d cycles after the start: %08h", apb_start_cycle - start, status));
          break;
        end
      end
      $display("BIST: status %08h within %0d cycles of the start, %0d polls", status, apb_end_cycle - start, polls);

      // Done and the flags hold once the test has ended
      clocks(50);
      apb_access(0, ADDR_BIST_STATUS, 0, data, error, completed);
      check(data === status, $sformatf("BIST_STATUS changed after done: %08h, then %08h", status, data));
    endtask

    // Leaving memory test mode in mid-test stops the test, which then shows
    // neither busy nor done; a new start runs it in full
    task bist_abandon();
      logic [31:0] data;
      logic error;
      bit completed;

      apb_access(1, ADDR_BIST_CTRL, 32'h1, data, error, completed);
      clocks(600 + rng.below(1500));
      mbist_drive(0);
      clocks(20);
      apb_access(0, ADDR_BIST_STATUS, 0, data, error, completed);
      check(completed && error === 1'b0 && data[1:0] === 2'b00,
            $sformatf("BIST_STATUS %08h after leaving memory test mode in mid-test", data));
      mbist_drive(1);
      clocks(20);
      apb_access(0, ADDR_BIST_STATUS, 0, data, error, completed);
      check(completed && error === 1'b0 && data[1:0] === 2'b00,
            $sformatf("BIST_STATUS %08h after memory test mode returned", data));
    endtask

    task test_mbist();
      logic [31:0] status;
      string pattern;
      int expected_flag;

      cycle_limit = 80_000;
      build_pool();
      random_traffic(600, 20);
      drain();

      // Vectors are ignored while the memory test runs
      mbist_drive(1);
      for (int i = 0; i < 200; i++) push(plain_vector(1, TYPE_TCP), 0);
      bist_run(status);
      check(status === 32'h0000_0002, $sformatf("clean BIST status %08h", status));
      bist_abandon();

      // Stuck bit in the macro named by the plusarg
      if (!$value$plusargs("sram_fault=%s", pattern)) pattern = "";
      if (!$value$plusargs("sram_fault_flag=%d", expected_flag)) expected_flag = -1;
      check(pattern.len() > 0 && expected_flag >= 0, "+sram_fault and +sram_fault_flag are required");
      check(fg_sram_pkg::fault_matches == 1,
            $sformatf("+sram_fault=%s matches %0d macros", pattern, fg_sram_pkg::fault_matches));
      if (fg_sram_pkg::fault_matches == 1 && expected_flag >= 0) begin
        $display("BIST: stuck bit in %s, flag %0d expected", fg_sram_pkg::fault_instance, expected_flag);
        fg_sram_pkg::fault_armed = 1;
        bist_run(status);
        fg_sram_pkg::fault_armed = 0;
        check(status === (32'h0000_0006 | (32'h1 << (16 + expected_flag))),
              $sformatf("BIST status %08h with a stuck bit behind flag %0d", status, expected_flag));
      end
      drain();
      mbist_drive(0);

      // Start is ignored outside memory test mode
      apb_expect(1, ADDR_BIST_CTRL, 32'h1, 1'b0, 0);
      clocks(100);
      apb_expect(0, ADDR_BIST_STATUS, 0, 1'b0, status);

      // Reset, then traffic resumes
      core_reset();
      apb_expect(0, ADDR_BIST_STATUS, 0, 1'b0, 32'h0);
      random_traffic(2000, 20);
      drain();
      read_all_counters();
      check(model.hits > 20 && model.misses > 20, "traffic after the memory test did not use the table");
    endtask

    // ========================================================================
    // Test: edges of memory test mode
    // ========================================================================

    // Pin change at a random point at least 460 ps after a rising edge of
    // clk and 110 ps before the next, so that edge n is the next edge. With
    // this_cycle set the caller is already early in the cycle of the change.
    task mbist_drive(bit value, bit this_cycle = 0);
      realtime at;
      if (!this_cycle) @(posedge vif.clk);
      at = (this_cycle ? edge_time : $realtime) + mbist_offset();
      if ($realtime > at) fail("mbist_mode change asked for too late in the cycle");
      else #(at - $realtime);
      vif.mbist_mode = value;

      // Lets the pin monitor record edge n before the caller reads it
      #1ps;
    endtask

    // Pulses of 1 to over 15 cycles under a vector in every cycle. The
    // vectors are plain, so they make no table access and their descriptors
    // stay defined while the pin is high.
    task mbist_pulses();
      int lengths[$];
      int longest;
      int total;
      bit feeding;
      int delivered;
      int access_base;

      for (int length = 1; length <= 17; length++) lengths.push_back(length);
      repeat (3) lengths.push_back(rng.range(18, 40));
      for (int i = lengths.size() - 1; i > 0; i--) begin
        int j;
        int swap;
        j = rng.below(i + 1);
        swap = lengths[i];
        lengths[i] = lengths[j];
        lengths[j] = swap;
      end
      total = 0;
      longest = 0;
      foreach (lengths[i]) begin
        total += lengths[i];
        if (lengths[i] > longest) longest = lengths[i];
      end

      delivered = descriptors;
      access_base = access_phase_count[0] + access_phase_count[1];
      ignored_vectors = 0;
      feeding = 1;
      fork
        while (feeding) begin
          while (stimulus.size() < 8) push(plain_vector(rng.below(4), random_upper()), 0);
          @(posedge vif.clk);
        end
        begin
          clocks(30);
          foreach (lengths[i]) begin
            mbist_drive(1);
            clocks(lengths[i] - 1);
            mbist_drive(0);
            clocks(rng.range(0, 24));
          end
          clocks(20);
          feeding = 0;
        end
      join
      drain();

      // One vector was ignored in each cycle of each pulse
      check(ignored_vectors == total,
            $sformatf("%0d vectors ignored in %0d cycles of memory test mode", ignored_vectors, total));
      check(access_phase_count[0] + access_phase_count[1] == access_base, "a pulse vector made a table access");
      check(held_back > 0, "no descriptor was held back");
      $display("mbist pulses: %0d of 1 to %0d cycles, %0d vectors ignored, %0d descriptors held back, %0d delivered",
               lengths.size(), longest, ignored_vectors, held_back, descriptors - delivered);
    endtask

    // The pin rises 20 to 950 ps before the setup phase of a start write,
    // which must start the test. The lead is drawn again until the rise also
    // falls where edge n is certain.
    task bist_start_at_entry(output int start);
      int lead_ps;
      int after_ps;
      int tries;
      realtime setup;
      logic [31:0] data;
      logic error;
      bit completed;

      @(posedge vif.pclk);
      setup = $realtime + 1ns;
      tries = 0;
      do begin
        lead_ps = rng.range(20, 950);
        after_ps = int'((setup - lead_ps * 1ps - edge_time) / 1ps) % period_ps();
        tries++;
      end while ((after_ps < MBIST_AFTER_PS || after_ps > period_ps() - MBIST_BEFORE_PS) && tries < 1000);
      #(setup - lead_ps * 1ps - $realtime);
      vif.mbist_mode = 1'b1;
      #(setup - $realtime);
      apb_access(1, ADDR_BIST_CTRL, 32'h1, data, error, completed, 1, 1);
      check(completed && error === 1'b0, "BIST start write failed");
      start = apb_start_cycle;
      apb_access(0, ADDR_BIST_STATUS, 0, data, error, completed, 1, 1);
      check(completed && error === 1'b0 && data === 32'h0000_0001,
            $sformatf("BIST_STATUS %08h after a start write %0d ps behind the rise of mbist_mode", data, lead_ps));
    endtask

    // BIST_STATUS read whose setup phase starts at the first chance after a
    // pin change made at the current time
    task status_after_change(output logic [31:0] status, output real gap);
      realtime change;
      logic error;
      bit completed;

      change = $realtime;
      if ($realtime > pclk_time && $realtime < pclk_time + 1ns) begin
        #(pclk_time + 1ns - $realtime);
      end else begin
        @(posedge vif.pclk);
        #1ns;
      end
      gap = ($realtime - change) / 1ns;
      apb_access(0, ADDR_BIST_STATUS, 0, status, error, completed, 1, 1);
      check(completed && error === 1'b0, "BIST_STATUS read after a change of mbist_mode failed");
    endtask

    // A whole test with the pin held. The first one records the read edges
    // by which the end cases time the fall, and every later one must repeat
    // them exactly.
    task bist_whole(string label);
      int start;
      bit same;
      logic [31:0] status;

      bist_start_at_entry(start);
      read_log.delete();
      read_logging = 1;
      bist_wait(start, status);
      read_logging = 0;
      check(status === 32'h0000_0002, $sformatf("BIST_STATUS %08h at the end of the %s", status, label));

      // March C- reads every word five times
      check(read_log.size() == 5 * 256, $sformatf("%0d read edges in the %s", read_log.size(), label));
      if (read_log.size() == 0) return;
      if (reference_reads.size() == 0) begin
        foreach (read_log[i]) reference_reads.push_back(read_log[i] - read_log[0]);
      end else begin
        same = read_log.size() == reference_reads.size();
        foreach (read_log[i])
          if (same && read_log[i] - read_log[0] != reference_reads[i]) same = 0;
        check(same, $sformatf("the %s reads at other edges than the first whole test", label));
      end
      $display("BIST %s: read edges %0d to %0d cycles after the start, done due at edge %0d",
               label, read_log[0] - start, read_log[$] - start, read_log[$] + 2);
    endtask

    // The pin falls so that edge n lies the given number of edges before
    // edge d, at which done would rise with the pin held. Edge d is two
    // after the last read edge, because the macro registers the word read
    // and its wrapper the miscompare before the engine collects it. The
    // test completes when d is at most n + 2 and is abandoned otherwise.
    task bist_end_fall(int ahead);
      int start;
      int first;
      int done_edge;
      int n;
      int due;
      int matched;
      logic [31:0] status;
      logic [31:0] expected;
      real gap;

      if (reference_reads.size() == 0) begin
        fail("no reference test to time the fall by");
        return;
      end

      bist_start_at_entry(start);
      read_log.delete();
      read_logging = 1;
      while (read_log.size() == 0) @(posedge vif.clk);
      first = read_log[0];
      done_edge = first + reference_reads[$] + 2;
      n = done_edge - ahead;

      do @(posedge vif.clk); while (cycle < n - 2);
      check(cycle == n - 2, $sformatf("edge %0d passed before the fall for edge n %0d was set up", cycle, n));
      mbist_drive(0);
      status_after_change(status, gap);
      read_logging = 0;
      check(mbist_edge == n, $sformatf("mbist_mode fell for edge %0d, edge %0d intended", mbist_edge, n));

      // Up to edge n - 1 the reads follow the reference test
      due = 0;
      foreach (reference_reads[i]) if (first + reference_reads[i] <= n - 1) due++;
      matched = 0;
      while (matched < read_log.size() && matched < reference_reads.size() &&
             read_log[matched] <= n - 1 && read_log[matched] - first == reference_reads[matched])
        matched++;
      check(matched == due, $sformatf("%0d of %0d read edges before edge n follow the reference test", matched, due));

      expected = ahead <= 2 ? 32'h0000_0002 : 32'h0000_0000;
      check(status === expected,
            $sformatf("BIST_STATUS %08h after mbist_mode fell with edge d at n + %0d, expected %08h", status, ahead, expected));
      $display("BIST end: edge d at n + %0d, edge n %0d cycles after the start, status %08h, setup %.2f ns after the fall",
               ahead, n - start, status, gap);
    endtask

    // Abort point: the engine's read edge, and the cycles after it
    typedef struct {
      int reads;
      int later;
    } abort_point_t;

    // The pin falls at points spread over the elements of March C- and over
    // consecutive cycles of one element, each time with a new start behind
    // it. Read edge 0 stands for the busy check of the start.
    task bist_aborts();
      abort_point_t points[$];
      int start;
      int element_read;
      real gap_min;
      real gap_max;
      logic [31:0] status;

      points.push_back(abort_point_t'{0, 0});
      points.push_back(abort_point_t'{0, rng.range(1, 60)});
      element_read = rng.range(2, 250);
      for (int later = 0; later <= 5; later++) points.push_back(abort_point_t'{element_read, later});
      for (int later = 0; later <= 3; later++) points.push_back(abort_point_t'{256, later});
      for (int element = 1; element < 5; element++) begin
        element_read = 256 * element + rng.range(1, 250);
        for (int later = 0; later <= 2; later++) points.push_back(abort_point_t'{element_read, later});
      end

      gap_min = 1.0e9;
      gap_max = 0.0;
      foreach (points[i]) begin
        int reads;
        int total;
        int fall_at;
        real gap;

        bist_start_at_entry(start);

        // Read edges counted a tenth of a period after each edge
        reads = 0;
        total = fg_sram_pkg::reads;
        while (reads < points[i].reads) begin
          @(posedge vif.clk);
          #(period_ns * 0.1 * 1ns);
          if (fg_sram_pkg::reads != total) begin
            total = fg_sram_pkg::reads;
            reads++;
          end
        end
        if (points[i].reads > 0 && points[i].later == 0) begin
          mbist_drive(0, 1);
        end else begin
          clocks(points[i].later - (points[i].reads > 0 ? 1 : 0));
          mbist_drive(0);
        end
        fall_at = edge_cycle;

        status_after_change(status, gap);
        if (gap < gap_min) gap_min = gap;
        if (gap > gap_max) gap_max = gap;
        check(status === 32'h0,
              $sformatf("BIST_STATUS %08h after mbist_mode fell %0d cycles after read edge %0d (cycle %0d of the test)",
                        status, points[i].later, points[i].reads, fall_at - start));
        $display("BIST abort %0d: read edge %0d and %0d cycles on, status setup %.2f ns after the fall",
                 i, points[i].reads, points[i].later, gap);
      end
      $display("BIST aborts: %0d, status setup %.2f to %.2f ns after the fall", points.size(), gap_min, gap_max);
    endtask

    // Returns at the rising edge of clk with the given number, or at the
    // next edge when that one has passed
    task wait_edge(int edge_number);
      do @(posedge vif.clk); while (cycle < edge_number);
    endtask

    // Pin change that is taken at edge n, made in cycle n - 1. The caller
    // must be no later than the start of that cycle.
    task mbist_for_edge(bit value, int n);
      #1ps;
      while (edge_cycle < n - 1) begin
        @(posedge vif.clk);
        #1ps;
      end
      check(edge_cycle == n - 1, $sformatf("mbist_mode change for edge %0d asked for in cycle %0d", n, edge_cycle));
      mbist_drive(value, 1);
      check(mbist_edge == n, $sformatf("mbist_mode changed for edge %0d, edge %0d intended", mbist_edge, n));
    endtask

    // ========================================================================
    // Memory test mode around a core reset
    // ========================================================================

    // Plain vectors in every cycle while presence_feeding is set
    task presence_feeder();
      while (presence_feeding) begin
        while (stimulus.size() < 8) begin
          int slot;
          slot = next_slot();
          presence_tags[slot] = expect_case("presence", -1, -1, -1);
          push(plain_vector(rng.below(4), random_upper()), 0, presence_tags[slot]);
        end
        @(posedge vif.clk);
      end
    endtask

    function bit presented_seen(int slot);
      return presence_tags.exists(slot) && cases[presence_tags[slot]].seen;
    endfunction

    function void presence_clear();
      foreach (presence_tags[slot]) cases.delete(presence_tags[slot]);
      presence_tags.delete();
    endfunction

    // The pin rises before a core reset of the minimum length and stays up
    // well past it, under a vector in every cycle. A memory test started
    // after the reset must run to done. After the fall the vectors are
    // accepted again, and after a further reset the table serves traffic.
    task mbist_through_reset();
      int rise;
      int fall;
      int k;
      int start;
      int delivered;
      int wrong;
      int missing;
      int ignored;
      logic [31:0] status;
      logic [31:0] data;
      logic error;
      bit completed;

      presence_feeding = 1;
      fork
        presence_feeder();
        begin
          clocks(20);
          mbist_drive(1);
          rise = mbist_edge;
          wait_edge(rise + 2);
          delivered = descriptors;
          clocks(rng.range(5, 20));
          core_reset();
          k = cycle0 - 3;
          apb_expect(0, ADDR_BIST_STATUS, 0, 1'b0, 32'h0);
          clocks(rng.range(10, 40));

          // Memory test with the pin held through the reset
          apb_access(1, ADDR_BIST_CTRL, 32'h1, data, error, completed);
          check(completed && error === 1'b0, "BIST start write after a core reset in memory test mode failed");
          start = apb_start_cycle;
          bist_wait(start, status);
          check(status === 32'h0000_0002,
                $sformatf("BIST_STATUS %08h at the end of a test started after a core reset in memory test mode", status));

          mbist_drive(0);
          fall = mbist_edge;
          wait_edge(fall + 2);
          check(descriptors == delivered,
                $sformatf("%0d descriptors from edge n + 2 of the rise to edge n + 1 of the fall, across a core reset",
                          descriptors - delivered));
          clocks(30);
          presence_feeding = 0;
        end
      join
      drain();

      wrong = 0;
      missing = 0;
      ignored = 0;
      foreach (presence_tags[slot]) begin
        if (slot > rise && slot <= fall) begin
          ignored++;
          if (presented_seen(slot)) wrong++;
        end
        if (slot > fall && !presented_seen(slot)) missing++;
      end
      check(wrong == 0, $sformatf("%0d vectors accepted with mbist_mode held through a core reset", wrong));
      check(missing == 0, $sformatf("%0d vectors after the fall of mbist_mode produced no descriptor", missing));
      $display("mbist through reset: rise at edge k - %0d, fall at edge k + %0d, %0d vectors ignored, test status %08h",
               k - rise, fall - k, ignored, status);
      presence_clear();

      core_reset();
      build_pool();
      random_traffic(300, 20);
      drain();
      read_all_counters();
    endtask

    // One core reset with the pin rising at edge k + offset, where edge k is
    // the first to sample rst_n high, and falling at edge k + 8. Vectors are
    // accepted from cycle k + 3 up to cycle n of the rise, and again from
    // cycle n + 1 of the fall. Returns the offset that was reached, which
    // is one less when the release of rst_n moves off a pclk edge.
    task rise_at_release(input int offset, output int reached);
      int planned;
      int k;
      int rise;
      int fall;
      int wrong;
      int missing;
      int first;
      int last;
      int reset_fall;

      presence_feeding = 1;
      fork
        presence_feeder();
        core_reset(reset_cycles, 0);
        begin
          while (core_state != CORE_FALLING) @(posedge vif.clk);
          reset_fall = fall_cycle;
          planned = fall_cycle + reset_cycles + 1;
          mbist_for_edge(1, planned + offset);
          rise = mbist_edge;
          while (core_state == CORE_FALLING) @(posedge vif.clk);
          k = cycle0 - 3;
          mbist_for_edge(0, k + 8);
          fall = mbist_edge;
          clocks(25);
          presence_feeding = 0;
        end
      join
      drain();
      reached = rise - k;

      wrong = 0;
      missing = 0;
      first = 0;
      last = -1;
      foreach (presence_tags[slot]) begin
        bit expected;
        bit seen;
        if (slot < reset_fall) continue;
        expected = slot >= k + 3 && (slot <= rise || slot > fall);
        seen = presented_seen(slot);
        if (seen && !expected) wrong++;
        if (!seen && expected) missing++;
        if (seen && slot <= fall) begin
          if (last < first) first = slot - k;
          last = slot - k;
        end
      end
      check(wrong == 0 && missing == 0,
            $sformatf("mbist_mode rising at edge k %s %0d: %0d vectors accepted that should be ignored, %0d lost",
                      reached < 0 ? "-" : "+", reached < 0 ? -reached : reached, wrong, missing));
      if (last >= first)
        $display("mbist rise at edge k %s %0d: vectors of cycles k + %0d to k + %0d accepted before the fall",
                 reached < 0 ? "-" : "+", reached < 0 ? -reached : reached, first, last);
      else
        $display("mbist rise at edge k %s %0d: no vector accepted before the fall",
                 reached < 0 ? "-" : "+", reached < 0 ? -reached : reached);
      presence_clear();
    endtask

    task mbist_rise_sweep();
      for (int offset = -4; offset <= 6; offset++) begin
        int reached;
        int tries;
        tries = 0;
        do begin
          rise_at_release(offset, reached);
          tries++;
        end while (reached != offset && tries < 3);
        check(reached == offset, $sformatf("mbist_mode never rose at edge k + %0d", offset));
      end
      core_reset();
    endtask

    // ========================================================================
    // Start write against a fall of memory test mode
    // ========================================================================

    // After a completed test, a start write whose transfer a fall of the pin
    // meets. Trials fall three and one clk cycles before the setup phase, in
    // every clk cycle from 17 to 24 ns after it, where the clk side takes the
    // write, and in the last two cycles of the sweep after completion. Falls
    // before the setup phase
    // leave the pin low for the whole transfer, so the write is ignored, and
    // falls after completion meet a running test, which is abandoned; between
    // the two either outcome is allowed. Each taken start costs a whole test
    // to bring done back.
    task start_meets_fall();
      int last_step;
      int steps[$];
      int kept;
      int taken;
      int start;
      real last_kept;
      real first_taken;
      logic [31:0] status;
      logic [31:0] data;
      logic error;
      bit completed;

      last_step = int'($ceil(60.0 / period_ns)) + 2;
      steps = '{-3, -1};
      for (int step = int'($floor(17.0 / period_ns)); step <= int'($ceil(24.0 / period_ns)); step++)
        steps.push_back(step);
      steps.push_back(last_step - 1);
      steps.push_back(last_step);
      kept = 0;
      taken = 0;
      last_kept = -1.0e9;
      first_taken = 1.0e9;
      mbist_drive(1);
      clocks(4);

      foreach (steps[index]) begin
        int step;
        realtime setup;
        realtime fall_at;
        realtime completion;
        int setup_cycle;
        int n;
        real after;

        step = steps[index];
        @(posedge vif.pclk);
        #1ns;
        setup = $realtime + 10ns;
        setup_cycle = edge_cycle + int'($floor((setup - edge_time) / (period_ps() * 1ps)));
        n = setup_cycle + step + 1;
        fork
          begin
            @(posedge vif.pclk);
            #1ns;
            apb_access(1, ADDR_BIST_CTRL, 32'h1, data, error, completed, 1, 1);
            completion = apb_end_time + 5ns;
          end
          begin
            mbist_for_edge(0, n);
            fall_at = $realtime;
          end
        join
        check(completed && error === 1'b0, "BIST start write met by a fall of mbist_mode failed");
        wait_edge(n + 3);
        apb_access(0, ADDR_BIST_STATUS, 0, status, error, completed);
        check(completed && error === 1'b0, "BIST_STATUS read after a start write met by a fall failed");

        after = (fall_at - setup) / 1ns;
        check(status === 32'h0000_0002 || status === 32'h0000_0000,
              $sformatf("BIST_STATUS %08h after a start write met a fall %.2f ns after its setup phase began", status, after));
        if (fall_at < setup)
          check(status === 32'h0000_0002,
                $sformatf("BIST_STATUS %08h after a start write with mbist_mode low throughout", status));
        if (fall_at > completion)
          check(status === 32'h0000_0000,
                $sformatf("BIST_STATUS %08h after a fall %.2f ns after the start write completed",
                          status, (fall_at - completion) / 1ns));
        if (status === 32'h0000_0002) begin
          kept++;
          if (after > last_kept) last_kept = after;
        end else if (status === 32'h0000_0000) begin
          taken++;
          if (after < first_taken) first_taken = after;
        end
        $display("BIST start meets fall: step %0d, fall %.2f ns after setup (completion at %.2f ns), status %08h",
                 step, after, (completion - setup) / 1ns, status);
        if (step == last_step) break;

        // Back to a completed test with the pin high
        if (status === 32'h0000_0002) begin
          mbist_drive(1);
        end else begin
          bist_start_at_entry(start);
          bist_wait(start, status);
          check(status === 32'h0000_0002, $sformatf("BIST_STATUS %08h at the end of a test between trials", status));
        end
      end
      $display("BIST start meets fall: %0d trials, %0d ignored (0x2 kept, last at %.2f ns), %0d taken (0x0, first at %.2f ns)",
               kept + taken, kept, last_kept, taken, first_taken);

      clocks(10);
      core_reset();
    endtask

    task test_mbist_edges();
      logic [31:0] status;
      real gap;
      int done_edge;

      cycle_limit = 400_000;

      // Entry and exit edges under traffic, then the reset the text asks for
      mbist_pulses();
      core_reset();

      // Memory test mode across a core reset
      mbist_through_reset();
      mbist_rise_sweep();

      // Reference test, started right behind the rise
      bist_whole("test started at entry");

      // Falls at the end of the test, each followed by a new start
      bist_end_fall(2);
      bist_end_fall(1);
      bist_end_fall(0);
      bist_aborts();
      bist_end_fall(3);

      // The abandoned test runs in full at the next start
      bist_whole("test after an abandoned one");

      // A fall after the test has completed keeps done
      done_edge = read_log.size() > 0 ? read_log[$] + 2 : 0;
      mbist_drive(0);
      status_after_change(status, gap);
      check(status === 32'h0000_0002,
            $sformatf("BIST_STATUS %08h after mbist_mode fell %0d edges after done", status, mbist_edge - done_edge));
      $display("BIST fall after done: edge n %0d edges after edge d, status %08h", mbist_edge - done_edge, status);

      // Start writes met by a fall, then the reset and traffic
      start_meets_fall();
      apb_expect(0, ADDR_BIST_STATUS, 0, 1'b0, 32'h0);
      build_pool();
      random_traffic(400, 20);
      drain();
      read_all_counters();
    endtask

    // ========================================================================
    // Test: four-state outputs after reset
    // ========================================================================

    task test_xprop();
      cycle_limit = 30_000;
      build_pool();
      random_traffic(1500, 25);
      drain();
      read_all_counters();
      core_reset();
      random_traffic(1000, 25);
      drain();
      read_all_counters();
      check(fg_sram_pkg::unknown_accesses == unknown_access_base,
            $sformatf("%0d macro accesses with an unknown address or write enable",
                      fg_sram_pkg::unknown_accesses - unknown_access_base));
    endtask

    function void xprop_monitor();
      if (test_name == "xprop" && core_state == CORE_RUN && cycle - cycle0 > 20) begin
        checks++;
        if ($isunknown(vif.desc_valid)) fail("desc_valid unknown");
        if (vif.desc_valid === 1'b1 && $isunknown(vif.desc_data)) fail("desc_data unknown while valid");
      end
    endfunction

    // ========================================================================
    // Test: counter saturation
    // ========================================================================

    // Loads the flops of one counter at an idle point. This run needs the
    // testbench top with counter deposits, which forces the value into the
    // design's counter register, because no run can reach 2^32 events and a
    // register write only clears a counter. Without that top the read back
    // fails.
    task counter_load(int index, logic [31:0] value);
      drain();
      @(negedge vif.clk);
      #(period_ns * 0.1ns);
      vif.counter_index = index;
      vif.counter_value = value;
      vif.counter_deposit = 1'b1;
      #(period_ns * 0.1ns);
      vif.counter_deposit = 1'b0;
      model.deposit(model.counter_number(model.counter_address(index)), value);
      reg_check(model.counter_address(index));
    endtask

    function logic [1087:0] too_long_vector();
      fg_packet p;
      p = packet_for(fresh_train());
      for (int i = 0; i <= model.depth; i++) void'(p.options(TYPE_DEST, 8));
      finish_packet(p, TYPE_TCP);
      return p.vector();
    endfunction

    function logic [1087:0] leaving_vector();
      fg_packet p;
      p = packet_for(fresh_train());
      void'(p.options(TYPE_DEST, 88));
      p.upper(TYPE_ROUTING);
      p.length = 1000;
      return p.vector();
    endfunction

    function logic [1087:0] misplaced_plain();
      fg_packet p;
      p = packet_for(fresh_train());
      void'(p.options(TYPE_ROUTING, 8));
      void'(p.options(TYPE_HOP, 8));
      finish_packet(p, TYPE_TCP);
      return p.vector();
    endfunction

    function logic [1087:0] repeated_atomic();
      fg_packet p;
      p = packet_for(fresh_train());
      void'(p.fragment(0, 0, rng.word()));
      void'(p.fragment(16, 1, rng.word()));
      finish_packet(p, TYPE_TCP);
      return p.vector();
    endfunction

    // Counters whose events can come in every cycle, from vectors that make
    // no table access
    function bit dense_counter(int index);
      return index == 1 || index == 3 || index == 4 || index == 6 || index == 7;
    endfunction

    // Queues vectors that each add one to the counter of register index.
    // Vectors with a table access keep one cycle apart. The table must hold
    // the bad train when they are queued, since a later fragment that misses
    // drops for another reason.
    function void counter_events(int index, int count, train_t bad_train, int full_set);
      int way;
      if (index == 2)
        check(model.holds(key_of(bad_train), way) && model.bad[toeplitz(key_of(bad_train), model.active_seed)][way],
              "G2 bad train for the reason 3 events is no longer in the table");
      for (int i = 0; i < count; i++)
        case (index)
          0:  push(first_exact(fresh_train(), 0, 55), 1);
          1:  push(repeated_atomic(), 0);
          2:  push(later_vector(bad_train, rng.below(3)), 1);
          3:  push(too_long_vector(), 0);
          4:  push(misplaced_plain(), 0);
          5:  begin
                align(1);
                push_unspaced(later_vector(fresh_train(), 0));
                push_unspaced(later_vector(fresh_train(), 0));
              end
          6:  push(leaving_vector(), 0);
          7:  push(plain_vector(rng.below(4), TYPE_TCP), 0);
          8:  push(later_vector(fresh_train(), rng.below(3)), 1);
          9:  push(later_vector(fresh_train(), rng.below(3)), 1);
          10: push(later_vector(train_in_set(full_set), 0), 1);
          12: push(later_exact(fresh_train(), 0, 8191, 0, 100), 1);
          13: push(later_exact(fresh_train(), 0, 100, 1, 1001), 1);
          default: fail($sformatf("no event vector for counter %0d", index));
        endcase
    endfunction

    // Near the top, up to saturation, and on past it
    task counter_saturation(int index, train_t bad_train, int full_set);
      logic [11:0] addr;
      logic [31:0] value;
      addr = model.counter_address(index);
      counter_load(index, 32'hFFFF_FFF0);
      counter_events(index, 5, bad_train, full_set);
      drain();
      reg_read(addr, value);
      check(value == 32'hFFFF_FFF5, $sformatf("G2 counter %03h reads %08h after 5 events from FFFF_FFF0", addr, value));
      counter_load(index, 32'hFFFF_FFFC);
      counter_events(index, 3, bad_train, full_set);
      drain();
      reg_read(addr, value);
      check(value == 32'hFFFF_FFFF, $sformatf("G2 counter %03h reads %08h after 3 events from FFFF_FFFC", addr, value));
      counter_events(index, 4, bad_train, full_set);
      drain();
      reg_read(addr, value);
      check(value == 32'hFFFF_FFFF, $sformatf("G2 counter %03h reads %08h, not saturated, after 4 more events", addr, value));
    endtask

    // A write to a saturated counter while its events keep coming: the write
    // wins in its own cycle, so the counter restarts from 0. Sparse counters
    // count at most every other cycle, so they take several writes to meet
    // one in an event cycle.
    task counter_write_wins(int index, train_t bad_train, int full_set);
      logic [11:0] addr;
      logic [31:0] value;
      addr = model.counter_address(index);
      for (int round = 0; round < (dense_counter(index) ? 1 : 4); round++) begin
        counter_load(index, 32'hFFFF_FFFF);
        counter_events(index, dense_counter(index) ? 150 : 60, bad_train, full_set);
        clocks(40 + rng.below(8));
        reg_write(addr, rng.word());
        drain();
        reg_read(addr, value);
        check(value < 32'd150, $sformatf("G2 counter %03h reads %08h after a write to it while saturated", addr, value));
      end
    endtask

    // Aging in steps of up to four ways: four expired trains of one set age
    // in one read phase. A core reset first empties the table.
    task aged_saturation();
      logic [31:0] value;
      logic error;
      bit completed;
      logic [31:0] loads[3] = '{32'hFFFF_FFF0, 32'hFFFF_FFFD, 32'hFFFF_FFFF};
      logic [31:0] results[3] = '{32'hFFFF_FFF4, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
      int s;

      core_reset();
      reg_write(ADDR_TIMEOUT, 32'hFFFF);
      reg_write(ADDR_CTRL, 32'h0000_0001);
      for (int round = 0; round < 3; round++) begin
        do s = rng.below(SETS); while (model.occupancy(s) != 0);
        for (int i = 0; i < 4; i++) push(later_vector(train_in_set(s), 0), 1);
        counter_load(11, loads[round]);
        reg_write(ADDR_TIMEOUT, 32'h0);
        clocks(2 * SETS + 100);
        reg_read(ADDR_AGED, value);
        check(value == results[round], $sformatf("G2 AGED reads %08h after four trains of one set aged from %08h",
                                                 value, loads[round]));
        reg_write(ADDR_TIMEOUT, 32'hFFFF);
      end

      // Every set holds one train, so aging counts in every idle read phase.
      // The TIMEOUT write lands at an unknown cycle of its transfer, which
      // the model does not follow, so the reads here bypass it and a core
      // reset ends the part.
      for (int round = 0; round < 4; round++) begin
        for (int set = 0; set < SETS; set++) begin
          push(later_vector(train_in_set(set), 0), 1);
          if (stimulus.size() > 64) wait_queue();
        end
        counter_load(11, 32'hFFFF_FFFF);
        reg_write(ADDR_TIMEOUT, 32'h0);
        clocks(60 + rng.below(8));
        reg_write(ADDR_AGED, rng.word());
        clocks(2 * SETS + 100);
        apb_access(0, ADDR_AGED, 0, value, error, completed);
        check(completed && error === 1'b0 && value <= SETS,
              $sformatf("G2 AGED reads %08h after a write to it while saturated", value));
        reg_write(ADDR_TIMEOUT, 32'hFFFF);
        clocks(2 * SETS + 100);
      end
      core_reset();
    endtask

    // First fragment with an odd AH, so the train is inserted as bad
    task mark_bad_train(output train_t t);
      fg_packet p;
      t = fresh_train();
      p = packet_for(t);
      void'(p.fragment(0, 1, t.ident));
      void'(p.ah(8'd3));
      finish_packet(p, TYPE_TCP);
      rule_case("train marked bad", p.vector(), VERDICT_DROP, REASON_MALFORMED, 1, 0);
      drain();
    endtask

    task test_counters();
      train_t bad_train;
      int full_set;

      cycle_limit = 150_000;

      // Full set for evictions
      full_set = rng.below(SETS);
      for (int i = 0; i < 4; i++) push(later_vector(train_in_set(full_set), 0), 1);
      drain();
      check(model.occupancy(full_set) == 4, "set for the eviction events is not full");

      // G2: every event counter to saturation, then a write while saturated
      for (int index = 0; index < COUNTER_REGISTERS; index++) begin
        if (index == 11) continue;

        // The reason 3 train is marked just before its events. The inserts
        // of the earlier counters can fill its set and evict it, and which
        // trains they insert follows the clock period through the idle data
        // drawn during register transfers.
        if (index == 2) mark_bad_train(bad_train);

        counter_saturation(index, bad_train, full_set);
        counter_write_wins(index, bad_train, full_set);
        read_all_counters();
      end
      aged_saturation();
      check_cases_seen();
      read_all_counters();
    endtask

    // ========================================================================
    // Run
    // ========================================================================

    task run();
      errors = 0;
      checks = 0;
      cycle = 0;
      driven_cycle = -1;
      cycle0 = 1 << 30;
      pcycle = 0;
      next_tag = 0;
      last_fragment_cycle = -10;
      latency_min = 1 << 30;
      latency_max = 0;
      cycle_limit = 10_000;
      assert_request = 0;
      release_request = 0;
      outputs_defined = 0;
      apb_defined = 0;
      rise_pcycle = -1;
      core_fall_pcycle = -1;
      pclk_time = 0;
      state_reads = 0;
      reset_completions = 0;
      hit_count = 0;
      descriptors = 0;
      misplaced_ends = 0;
      virus_vectors = 0;
      virus_fragments = 0;
      mbist_level = 0;
      mbist_seen = '0;
      mbist_pin = 'x;
      mbist_edge = -1;
      read_total = 0;
      read_logging = 0;
      edge_cycle = 0;
      edge_time = 0;
      held_back = 0;
      ignored_vectors = 0;
      foreach (verdict_count[i]) verdict_count[i] = 0;
      foreach (reason_count[i]) reason_count[i] = 0;
      foreach (access_phase_count[i]) access_phase_count[i] = 0;

      begin
        string text;
        period_ns = 0.941;
        if ($value$plusargs("period_ns=%s", text)) period_ns = text.atoreal();
        drive_delay = period_ns * 0.25 * 1ns;

        // G3: six pclk cycles of core reset, and never fewer than 64 clk cycles
        reset_cycles = int'($ceil(60.0 / period_ns));
        if (reset_cycles < 64) reset_cycles = 64;
        $display("core reset %0d clk cycles, %.2f ns at a period of %.3f ns",
                 reset_cycles, reset_cycles * period_ns, period_ns);
      end
      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
      if (!$value$plusargs("seed=%d", seed)) seed = 0;
      trace = $test$plusargs("trace");
      if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 25;
      begin
        longint unsigned start;
        start = longint'(seed) * 1000 + 1;
        for (int i = 0; i < test_name.len(); i++) start = start * 31 + test_name[i];
        rng = new(start);
      end
      model = new();

      start_run();
      case (test_name)
        "workload":    test_workload();
        "rules":       test_rules();
        "table":       test_table();
        "random":      test_random();
        "spacing":     test_spacing();
        "size":        test_size();
        "apb":         test_apb();
        "reset_core":  test_reset_core();
        "reset_apb":   test_reset_apb();
        "mbist": begin
          test_mbist();
          test_mbist_edges();
        end
        "mbist_edges": test_mbist_edges();
        "xprop":       test_xprop();
        "counters":    test_counters();
        default:       fail($sformatf("unknown test %s", test_name));
      endcase
      drain();
      finish_run();
    endtask

    function new(virtual fg_bench_if bus);
      vif = bus;
    endfunction

  endclass

endpackage
