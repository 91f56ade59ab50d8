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
    bit          assert_request;
    bit          release_request;
    bit          outputs_defined;
    bit          trace;
    int          rise_pcycle;
    realtime     release_time;

    // APB side
    int          pcycle;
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

      check_outputs();

      if (assert_request) begin
        vif.rst_n = 1'b0;
        assert_request = 0;
        core_state = CORE_FALLING;
        fall_cycle = cycle;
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
        accepted = item.valid && vif.mbist_mode == 1'b0;
        if (model.cycle != cycle - cycle0) fail("model lost its cycle count");
        if (accepted) tag_at[cycle - cycle0] = item.tag;
        model.step(accepted, item.data);
      end else if (core_state == CORE_FALLING && cycle <= fall_cycle + 1) begin
        model.step(0, item.data);
      end

      cycle++;
    endfunction

    // Inputs change a quarter period after the rising edge, as they would
    // behind the ingress pipeline's output registers
    task drive_cycle();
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

      case (core_state)
        CORE_RUN: begin
          if (vif.desc_valid === 1'b1) begin
            if (vif.mbist_mode === 1'b1) fail("desc_valid in memory test mode");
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

    // Options header of any kind, size a multiple of 8
    function void add_option(fg_packet p, int size);
      case (rng.below(4))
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

    function logic [1087:0] first_vector(train_t t, int leading, int after, logic [7:0] upper_type);
      fg_packet p;
      p = packet_for(t);
      add_options(p, leading, 8 + after * 8 + 20);
      void'(p.fragment(0, 1, t.ident));
      add_options(p, after);
      finish_packet(p, upper_type);
      return p.vector();
    endfunction

    function logic [1087:0] later_vector(train_t t, int leading, int offset = 0);
      fg_packet p;
      p = packet_for(t);
      add_options(p, leading, 16);
      if (offset == 0) offset = rng.range(1, 8191);
      void'(p.fragment(offset, rng.chance(60), t.ident));
      finish_packet(p, random_upper());
      return p.vector();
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

    // ========================================================================
    // APB master
    // ========================================================================

    function void apb_monitor();
      if (apb_defined) begin
        if ($isunknown(vif.apb_pready) || $isunknown(vif.apb_pslverr)) fail("apb_pready or apb_pslverr unknown");
      end
      if (presetn_fall_pcycle >= 0 && pcycle >= presetn_fall_pcycle + 3 &&
          (presetn_rise_pcycle < presetn_fall_pcycle || pcycle <= presetn_rise_pcycle + 3)) begin
        checks++;
        if (vif.apb_pready !== 1'b0 || vif.apb_pslverr !== 1'b0) fail("apb_pready or apb_pslverr while the APB side is in reset");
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
        if (timed) check(apb_waited <= 13, $sformatf("apb_pready after %0d access cycles to %03h", apb_waited, addr));
        if (!write) check(!$isunknown(rdata), $sformatf("apb_prdata unknown reading %03h", addr));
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

      n = model.is_counter(addr) ? model.counter_number(addr) : 0;
      if (n != 0) low = model.counter_value(n);
      apb_access(0, addr, 32'h0, data, error, completed);
      check(completed, $sformatf("read of %03h did not complete", addr));
      if (!completed) return;
      check(error === !model.mapped(addr), $sformatf("read of %03h: pslverr %b", addr, error));
      if (n != 0) begin
        high = longint'(model.counter_value(n)) + model.slack[n];
        check(data >= low && longint'(data) <= high,
              $sformatf("counter %03h reads %0d, model %0d to %0d", addr, data, low, high));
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
      apb_access(1, addr, data, unused, error, completed);
      check(completed, $sformatf("write of %03h did not complete", addr));
      check(error === !model.mapped(addr), $sformatf("write of %03h: pslverr %b", addr, error));
      if (n != 0) model.clear_close(n);
      else if (commit) model.commit_close();
      else model.write(addr, data);
    endtask

    task read_all_counters();
      for (logic [11:0] a = ADDR_COUNTER1; a <= ADDR_AGED; a += 4) reg_check(a);
    endtask

    function logic [31:0] model_counter(int n);
      return model.counter_value(n);
    endfunction

    // ========================================================================
    // Resets
    // ========================================================================

    // Core reset of the given length in clk cycles; returns once the APB side
    // can reach the core again
    task core_reset(int length = 64, bit wait_apb = 1);
      @(posedge vif.clk);
      assert_request = 1;
      while (core_state != CORE_FALLING || assert_request) @(posedge vif.clk);
      while (cycle < fall_cycle + length) @(posedge vif.clk);
      release_request = 1;
      while (release_request) @(posedge vif.clk);
      if (wait_apb) wait_core_seen();
    endtask

    // Returns 1 ns after the pclk edge from which a setup phase starts after
    // the APB side has stopped seeing the core reset
    task wait_core_seen();
      do begin
        @(posedge vif.pclk);
        #1ns;
      end while (pcycle < rise_pcycle + 6);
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
      presetn_fall_pcycle = 1;
      presetn_rise_pcycle = -1;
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
      end else begin
        for (int i = 0; i < 5; i++) add_option(p, rng.chance(30) ? 16 : 8);
        void'(p.fragment(rng.range(1, 8191), rng.chance(70), t.ident));
        finish_packet(p, TYPE_TCP);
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
    // Test: directed rule cases
    // ========================================================================

    function void rule_case(string name, logic [1087:0] data, int verdict, int reason, int frag, int hit = -1);
      push(data, 1, expect_case(name, verdict, reason, frag, hit));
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
      for (int i = 0; i < model.depth - 1; i++) void'(p.options(TYPE_HOP, 8));
      void'(p.fragment(200, 1, a.ident));
      finish_packet(p, TYPE_TCP);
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
          void'(p.options(TYPE_HOP, size));
          p.upper(TYPE_UDP);
          p.length = 1500;
          rule_case($sformatf("first hbh %0d then udp", fields[i]), p.vector(), VERDICT_DROP, 1, 1, 0);
          rule_case($sformatf("later after first hbh %0d", fields[i]), later_vector(a, 0), VERDICT_DROP, 3, 1, 1);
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
      void'(p.options(TYPE_HOP, 8));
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
      p.length = 300;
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
      void'(p.options(TYPE_HOP, 80));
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

      // Aging with a short timeout: a core reset gives a known aging pointer
      core_reset();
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

      // Let every train expire and age out, then all miss
      clocks(1200);
      reg_check(ADDR_AGED);
      check(model.table_empty(), "aging left trains behind");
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

    // One vector of any class; returns whether it carries a Fragment Header
    function bit random_vector(output logic [1087:0] data);
      fg_packet p;
      train_t t;
      int kind;
      kind = rng.below(100);
      t = pick_train();
      p = packet_for(t);
      if (kind < 22) begin
        add_options(p, rng.below(7));
        finish_packet(p, random_upper());
        data = p.vector();
        return 0;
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
        data = first_vector(t, rng.below(3), rng.below(3), random_upper());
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
      end else if (kind < 90) begin
        data = later_vector(t, rng.below(6));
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

        // Counter reads while traffic still runs
        addr = ADDR_COUNTER1 + 12'(4 * rng.below(12));
        reg_check(addr);
        if (rng.chance(40)) begin
          reg_write(addr, rng.word());
          reg_check(addr);
        end

        // Idle point: every counter against the model
        drain();
        if (burst % 3 == 2) begin
          read_all_counters();
          reg_check(ADDR_CTRL);
          reg_check(ADDR_TIMEOUT);
        end
        if (rng.chance(30)) clocks(rng.range(50, 900));
      end
      drain();
      read_all_counters();
      $display("random: %0d descriptors, hits %0d, misses %0d, evictions %0d, aged %0d, conflicts %0d",
               descriptors, model.hits, model.misses, model.evictions_seen, model.aged_seen, model.conflicts);
      check(model.hits > 100 && model.misses > 100 && model.evictions_seen > 10 && model.aged_seen > 10,
            "random traffic missed a table path");
      for (int r = 1; r <= 7; r++)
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
      logic [11:0] unmapped[12] = '{12'h010, 12'h014, 12'h01C, 12'h048, 12'h07C, 12'h080,
                                    12'h0B4, 12'h0FC, 12'h108, 12'h200, 12'h800, 12'hFFC};
      logic [11:0] unaligned[6] = '{12'h001, 12'h002, 12'h003, 12'h006, 12'h0A1, 12'h107};
      int commits;

      cycle_limit = 80_000;

      // Reset values
      apb_expect(0, ADDR_INFO, 0, 1'b0, INFO_VALUE);
      apb_expect(0, ADDR_CTRL, 0, 1'b0, CTRL_RESET);
      apb_expect(0, ADDR_TIMEOUT, 0, 1'b0, TIMEOUT_RESET);
      apb_expect(0, ADDR_SEED_COMMIT, 0, 1'b0, 32'h0);
      for (int i = 0; i < 10; i++)
        apb_expect(0, ADDR_SEED0 + 12'(4 * i), 0, 1'b0, i < 9 ? SEED_RESET[32 * i +: 32] : {24'h0, SEED_RESET[295:288]});
      for (logic [11:0] a = ADDR_COUNTER1; a <= ADDR_AGED; a += 4) apb_expect(0, a, 0, 1'b0, 32'h0);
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

      // Read-only and write-only registers
      apb_expect(1, ADDR_INFO, 32'hFFFF_FFFF, 1'b0, 0);
      apb_expect(0, ADDR_INFO, 0, 1'b0, INFO_VALUE);
      apb_expect(1, ADDR_BIST_STATUS, 32'hFFFF_FFFF, 1'b0, 0);
      apb_expect(0, ADDR_BIST_STATUS, 0, 1'b0, 32'h0);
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
      apb_expect(0, ADDR_SEED3, 0, 1'b0, SEED_RESET[127:96]);

      // Counters under traffic, then cleared by writes of any value. A counter
      // cannot be brought to saturation in a simulation: 2^32 events would take
      // over four seconds of clk time, so saturation is left unchecked.
      build_pool();
      random_traffic(1500, 20);
      drain();
      read_all_counters();
      for (logic [11:0] a = ADDR_COUNTER1; a <= ADDR_AGED; a += 4) begin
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
      core_reset(64, 0);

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

      // Transfers while the APB side sees the core in reset: a longer reset,
      // with accesses from the seventh pclk edge after rst_n falls
      fork
        core_reset(400, 0);
        begin
          while (core_state != CORE_FALLING) @(posedge vif.clk);
          repeat (7) @(posedge vif.pclk);
          #1ns;
          apb_access(0, ADDR_INFO, 0, data, error, completed, 1, 1);
          check(completed && error === 1'b1 && data === 32'h0,
                $sformatf("read during the core reset: done %0d pslverr %b data %08h", completed, error, data));
          apb_access(1, ADDR_SEED3, 32'h1234_5678, data, error, completed);
          check(completed && error === 1'b1, $sformatf("write during the core reset: pslverr %b", error));
          apb_access(0, ADDR_CTRL, 0, data, error, completed);
          check(completed && error === 1'b1 && data === 32'h0,
                $sformatf("second read during the core reset: pslverr %b data %08h", error, data));
        end
      join
      wait_core_seen();
      reg_check(ADDR_SEED3);
      apb_expect(0, ADDR_INFO, 0, 1'b0, info_value);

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
        fork
          begin
            apb_access(write, ADDR_SEED3, pattern, data, error, completed, 0);
            done_time = apb_end_time;
          end
          begin
            repeat (offset) @(negedge vif.pclk);
            repeat (rng.below(10)) @(posedge vif.clk);
            core_reset(64, 0);
          end
        join
        check(completed, $sformatf("transfer with rst_n at pclk cycle %0d did not complete", offset));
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
      int offsets[6] = '{0, 1, 2, 3, 5, 8};

      cycle_limit = 100_000;
      build_pool();

      // presetn in mid-transfer with traffic running
      foreach (offsets[k]) begin
        logic [11:0] target;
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
            // Access in the first pclk cycle after presetn rises
            apb_access(0, ADDR_INFO, 0, data, error, completed, 0, 1);
            check(apb_end_pcycle > presetn_rise_pcycle + 3, "apb_pready before the fourth edge after presetn rose");
            check(completed && error === 1'b0 && data === info_value,
                  $sformatf("first access after presetn: done %0d pslverr %b data %08h", completed, error, data));
            apb_access(0, target, 0, data, error, completed);
            check(completed && error === 1'b0 && (data === old_value || data === new_value),
                  $sformatf("abandoned write left %08h at %03h", data, target));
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
            core_reset(64 + (order == 2 ? 40 : 0), 0);
          end
          begin
            if (order == 2) repeat (3) @(posedge vif.pclk);
            apb_reset(order == 0 ? 6 : 9);
          end
          random_traffic(200, 20);
        join
        wait_core_seen();
        apb_access(0, ADDR_CTRL, 0, data, error, completed, 0);
        check(completed && error === 1'b0 && data === CTRL_RESET,
              $sformatf("CTRL after both resets: done %0d pslverr %b data %08h", completed, error, data));
        read_all_counters();
        random_traffic(300, 20);
        drain();
        read_all_counters();
      end
    endtask

    // ========================================================================
    // Test: memory test mode
    // ========================================================================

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
      forever begin
        apb_access(0, ADDR_BIST_STATUS, 0, status, error, completed);
        check(completed && error === 1'b0, "BIST status read failed");
        if (status[1] === 1'b1 && status[0] === 1'b0) break;
        if (apb_start_cycle - start > 6000) begin
          fail($sformatf("BIST still running %0d cycles after the start: %08h", apb_start_cycle - start, status));
          break;
        end
      end
      $display("BIST: status %08h within %0d cycles of the start", status, apb_end_cycle - start);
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
      @(posedge vif.clk);
      #(drive_delay);
      vif.mbist_mode = 1'b1;
      for (int i = 0; i < 200; i++) push(plain_vector(1, TYPE_TCP), 0);
      bist_run(status);
      check(status === 32'h0000_0002, $sformatf("clean BIST status %08h", status));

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
      @(posedge vif.clk);
      #(drive_delay);
      vif.mbist_mode = 1'b0;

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
      rise_pcycle = 0;
      hit_count = 0;
      descriptors = 0;
      virus_vectors = 0;
      virus_fragments = 0;
      foreach (verdict_count[i]) verdict_count[i] = 0;
      foreach (reason_count[i]) reason_count[i] = 0;
      foreach (access_phase_count[i]) access_phase_count[i] = 0;

      begin
        string text;
        period_ns = 0.941;
        if ($value$plusargs("period_ns=%s", text)) period_ns = text.atoreal();
        drive_delay = period_ns * 0.25 * 1ns;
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
        "workload":   test_workload();
        "rules":      test_rules();
        "table":      test_table();
        "random":     test_random();
        "spacing":    test_spacing();
        "apb":        test_apb();
        "reset_core": test_reset_core();
        "reset_apb":  test_reset_apb();
        "mbist":      test_mbist();
        "xprop":      test_xprop();
        default:      fail($sformatf("unknown test %s", test_name));
      endcase
      drain();
      finish_run();
    endtask

    function new(virtual fg_bench_if bus);
      vif = bus;
    endfunction

  endclass

endpackage
