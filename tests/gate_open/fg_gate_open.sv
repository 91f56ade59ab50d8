// ============================================================================
// fg_gate_open.sv   macro clock gate open at every access
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Counts shared by the probes and the report
// ============================================================================

package fg_gate_open_pkg;

  // Counts of one macro, indexed by mode (0 func, 1 mbist)
  class macro_counts;
    string  name;
    longint edges[2];
    longint accesses[2];
    longint missed[2];
    longint gated[2];
    longint idle[2];
    longint unknown;
    longint stray;
  endclass

  macro_counts macros[string];
  int          report;
  int          misses_listed;

  // The first misses are listed, the rest only counted
  function automatic void miss(string name, realtime edge_time, int mode);
    string text;
    misses_listed++;
    if (misses_listed > 20) return;
    text = $sformatf("FAIL gate-open: %s missed an access at %.3f ns (%s)",
                     name, edge_time, mode ? "mbist" : "func");
    $display("%s", text);
    if (report != 0) $fdisplay(report, "%s", text);
  endfunction

endpackage

// ============================================================================
// Probe on one macro's pins
// ============================================================================

module fg_gate_open_probe (
  input logic macro_clk,
  input logic ce
);

  // Block ports
  wire block_clk   = cedrela_fg_tb.dut.clk;
  wire block_rst_n = cedrela_fg_tb.dut.rst_n;
  wire mbist_mode  = cedrela_fg_tb.dut.mbist_mode;

  fg_gate_open_pkg::macro_counts counts;

  initial begin
    string path;
    int    dot;
    path = $sformatf("%m");
    dot = path.len() - 1;
    while (dot > 0 && path[dot] != ".") dot--;
    counts = new();
    counts.name = path.substr(0, dot - 1);
    fg_gate_open_pkg::macros[counts.name] = counts;
  end

  // Values before the edge, as every flop and the macro see them
  clocking sample @(posedge block_clk);
    input block_rst_n, mbist_mode, ce;
  endclocking

  bit      reset_seen;
  bit      armed;
  bit      pending;
  logic    access;
  int      mode;
  int      rises;
  realtime edge_time = -1.0;
  realtime rise_time = -1.0;

  always @(posedge macro_clk) begin
    if (macro_clk === 1'b1) begin
      rise_time = $realtime;
      rises++;
    end
  end

  // The chip enables stay unknown for a few edges after rst_n falls, until
  // the reset synchronizer has flushed. Edges are counted from the first
  // release of rst_n on, and an unknown enable after that is a finding.
  always @(sample) begin
    if (sample.block_rst_n === 1'b0) reset_seen = 1;
    if (sample.block_rst_n === 1'b1 && reset_seen) armed = 1;
    if (armed) begin
      pending   = 1;
      edge_time = $realtime;
      access    = sample.ce;
      mode      = sample.mbist_mode === 1'b1;
    end
  end

  // The gated clock rises some delta cycles after clk, in an order the
  // simulator may choose, so each edge is judged at the next falling edge.
  always @(negedge block_clk) begin
    if (pending) begin
      bit opened;
      pending = 0;
      opened = rise_time == edge_time;
      counts.edges[mode]++;
      if (rises > int'(opened)) counts.stray += rises - int'(opened);
      if (access === 1'b1) begin
        counts.accesses[mode]++;
        if (!opened) begin
          counts.missed[mode]++;
          fg_gate_open_pkg::miss(counts.name, edge_time, mode);
        end
      end else if (access === 1'b0) begin
        if (opened) counts.idle[mode]++;
        else        counts.gated[mode]++;
      end else begin
        counts.unknown++;
      end
    end
    rises = 0;
  end

endmodule

// ============================================================================
// Report at the end of the run
// ============================================================================

module fg_gate_open_report;

  localparam string TABLE = "cedrela_fg_tb.dut.u_table.";

  string kinds[3] = '{"u_source", "u_destination", "u_state"};

  string run;
  string path;

  initial begin
    if (!$value$plusargs("test=%s", run)) run = "workload";
    if (!$value$plusargs("gate_open_report=%s", path))
      $fatal(1, "FAIL gate-open: no report file given (+gate_open_report=FILE)");
    fg_gate_open_pkg::report = $fopen(path, "w");
    if (fg_gate_open_pkg::report == 0)
      $fatal(1, "FAIL gate-open: cannot write %s", path);
  end

  function automatic string pad(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  final begin
    int     file;
    longint edges, accesses, missed, gated;
    longint mode_edges[2], mode_accesses[2], mode_missed[2], mode_gated[2];
    string  findings[$];

    file = fg_gate_open_pkg::report;

    // Every table macro, by the testbench's instance names
    for (int way = 0; way < 4; way++)
      foreach (kinds[kind]) begin
        string name;
        name = $sformatf("%sg_way[%0d].u_way.%s.u_macro", TABLE, way, kinds[kind]);
        if (!fg_gate_open_pkg::macros.exists(name))
          findings.push_back($sformatf("FAIL gate-open: %s never seen", name));
      end

    // Macro table
    $fdisplay(file, "%s %9s %9s %9s %7s %9s %7s %7s %8s",
              pad("Macro", 36), "Edges", "Func", "MBIST", "Missed", "Gated", "Idle", "Unknown", "Share");
    foreach (fg_gate_open_pkg::macros[name]) begin
      fg_gate_open_pkg::macro_counts counts;
      longint macro_edges, macro_accesses;
      counts = fg_gate_open_pkg::macros[name];
      macro_edges    = counts.edges[0] + counts.edges[1];
      macro_accesses = counts.accesses[0] + counts.accesses[1];
      $fdisplay(file, "%s %9d %9d %9d %7d %9d %7d %7d %7.2f %%",
                pad(name.substr(TABLE.len(), name.len() - 1), 36), macro_edges, counts.accesses[0], counts.accesses[1],
                counts.missed[0] + counts.missed[1], counts.gated[0] + counts.gated[1],
                counts.idle[0] + counts.idle[1], counts.unknown,
                macro_edges > 0 ? 100.0 * macro_accesses / macro_edges : 0.0);
      for (int mode = 0; mode < 2; mode++) begin
        mode_edges[mode]    += counts.edges[mode];
        mode_accesses[mode] += counts.accesses[mode];
        mode_missed[mode]   += counts.missed[mode];
        mode_gated[mode]    += counts.gated[mode];
      end
      if (macro_accesses == 0)
        findings.push_back($sformatf("FAIL gate-open: %s never accessed", name));
      if (counts.unknown > 0)
        findings.push_back($sformatf("FAIL gate-open: %s has an unknown chip enable at %0d edges", name, counts.unknown));
      if (counts.stray > 0)
        findings.push_back($sformatf("FAIL gate-open: %s clock rose %0d times away from a clk edge", name, counts.stray));
    end

    // Totals by mode and for the run
    for (int mode = 0; mode < 2; mode++)
      $fdisplay(file, "Mode %s %0d accesses, %0d missed, %0d of %0d edges gated",
                pad(mode ? "mbist" : "func", 5), mode_accesses[mode], mode_missed[mode], mode_gated[mode], mode_edges[mode]);

    edges    = mode_edges[0] + mode_edges[1];
    accesses = mode_accesses[0] + mode_accesses[1];
    missed   = mode_missed[0] + mode_missed[1];
    gated    = mode_gated[0] + mode_gated[1];
    $fdisplay(file, "Gate open: %s, %0d macros, %0d accesses, %0d missed, %0d of %0d edges gated (%.1f %%)",
              run, fg_gate_open_pkg::macros.num(), accesses, missed, gated, edges,
              edges > 0 ? 100.0 * gated / edges : 0.0);

    if (accesses == 0) findings.push_back($sformatf("FAIL gate-open: %s saw no access", run));
    if (missed > 0)    findings.push_back($sformatf("FAIL gate-open: %s missed %0d accesses", run, missed));
    foreach (findings[i]) $fdisplay(file, "%s", findings[i]);
    if (findings.size() == 0) $fdisplay(file, "Gate open passed");
    $fclose(file);

    if (findings.size() > 0) $error("gate-open: %0d findings, see %s", findings.size(), path);
  end

endmodule

// ============================================================================
// Binding
// ============================================================================

bind fakeram_256x128 fg_gate_open_probe gate_open_probe (.macro_clk(clk), .ce(ce_in));
bind fakeram_256x64  fg_gate_open_probe gate_open_probe (.macro_clk(clk), .ce(ce_in));
bind cedrela_fg_tb   fg_gate_open_report gate_open_report ();
