.. ============================================================================
.. r18_rectified_patch.rst   release 1.2 patch at its rectification points
.. ============================================================================

==================================================
Release 1.2 patch at its rectification points
==================================================

The first release 1.2 layout (run record *Release 1.2 functional ECO*)
copied the golden cones of every changed endpoint and missed the setup
goal of +47 ps at SS in every mode, and went negative in shift. This record
replaces that patch with one that enters the start only where the new
function does, bounds the reset pins by mode, and gives the figures of the
new layout against release 1.1 and against the copied patch.

1. Patch
========

Each changed endpoint of the copied patch changes at one input. The old
drop counters compare three reason bits, so only reason 9 (1001, read as 1)
and the unreachable codes above it differ, and the read data register
gains two words at addresses that read zero with an error in release 1.1.
The patch logic is a module of its own (``eco/fg_patch_1_2.sv``) whose
ports the map ``eco/patch_1_2.map`` joins to start pins. The cells of the
synthesized patch are given below by purpose, from ``patch.json``.

=====================================================  =====
Purpose                                                Cells
=====================================================  =====
Counters 12 and 13 (step, increment, clear)            188
Counters 12 and 13 and read data (shared decode)       65
Read data and error (OR at the data pins)              47
Rules stage (size add and compare, reasons 8 and 9)    45
Buffers at start flip-flops                            49
Result merge and the drop counters' event mask         6
Shared by the merge, the mask and the counters         1
Descriptor wait stages (one inverter a stage)          4
New registers                                          70
Total                                                  475
=====================================================  =====

The estimate before the layout was a few hundred cells, most of them in
the two counters. The patch rewires 47 start pins and one port
(``desc_data[293]``): the data pins of ``reason[0]``, ``verdict[0]``,
``lookup_mark_bad``, the 32 read data bits and the error flag, three loads
of the bad flag in the merge, two loads of the no-reason term, and the six
loads of the descriptor event in the seven drop counters' compares. Four
start cells drive nothing once the patch is in and are removed, each named
with what it drove in ``signoff/cedrela_fg.eco.toml``. They are the tie
cell of ``desc_data[293]``, the hold buffer ahead of ``reason[0]``, whose
data the patch now drives behind the walk reasons, and the two gates of the
old mark-bad term.

The patched start was proved equal to the golden netlist by ABC's ``cec``
over 15,539 endpoints at the first attempt. A map that took the offset from
the wrong walker bits failed the proof at ``u_rules.reason[3]``, which
shows that the proof sees a wrong join.

2. Tries
========

The first layout of this patch synthesized the patch logic for area with
no timing, and read -22.8 ps at SS in func in the flow. The worst paths ran
from the top reason bit through four new gates into the compares of the
drop counters of reasons 3 and 4, and the walk reasons passed a hold buffer and three new
gates before the rules stage's registers. The walker's flip-flop outputs,
loaded by the patch's wires, also slowed start paths by up to 98 ps.

Three changes followed, each from those paths. The patch logic is now
synthesized against the start's own arrival and required times at the
map's pins (``eco/patch_timing.tcl``), so that the late inputs enter in the
last gate. Every use of the top bit is one gate, and the counters take the
event from its registers. The rules stage takes reason bits 0 and 1 ahead
of their hold buffers. Each start flip-flop whose output keeps start loads
feeds the patch through a buffer of its own beside it. The layout then read
+58.7 ps at SS in the flow, as release 1.1 did (+58.8 ps).

3. Reset pin bounds
===================

``set_max_delay 941 -from`` the reset pins bounded every path from them.
The table below counts the endpoints by mode, from
``scripts/reset_paths.tcl`` on release 1.1's layout with the old
constraints and on the new layout with the new ones (extracted wires of
the flow, SS). The other endpoints are the inputs of the closed test-mode
gates, which end the paths there.

=====  ================================================  ===============  ==========================
Mode   Endpoints                                         Before           After
=====  ================================================  ===============  ==========================
func   8 synchronizer clears, 4 test-mode gate inputs    941 ps bound     the same, slack within
                                                                          1 ps
mbist  8 synchronizer clears, 4 test-mode gate inputs    941 ps bound     the same, slack within
                                                                          1 ps
shift  from ``rst_n``: 2,284 flip-flop data pins         941 ps, worst    6 ns with clock latency
       (2,348 after), 13 clock gate enables, 4 clears,   +44.1 ps         at both ends, worst
       2 synchronizer data pins, 7 gate inputs; from                      +5,306 ps
       ``presetn``: 37 data pins, 4 clears, 4
       synchronizer data pins
=====  ================================================  ===============  ==========================

Release 1.1's worst shift path was of this class (``rst_n`` to
``access_rdata[9]`` at +44.1 ps on the flow's extraction, +62.6 ps in
sign-off), so its shift figure came from the bound. The worst shift path
of the new layout is a crossing from ``clk`` to ``pclk``. The flow keeps
the old bound on every path from the reset pins, and the release 1.1 layout
rebuilt to its fingerprint with the new files. The ECO's repair reads
``constraints/eco.sdc``, which gives the paths through the test-mode gates
the shift bound.

4. Timing and layout
====================

The picture below shows the 556 added cells in red over the release 1.1
layout. Most lie over the registers unit at the west end of the north band
(the two counters and the read terms) and at the rules stage near the east
end; the buffers at start flip-flops are scattered along the walker.

.. image:: r18_eco_cells.png
   :alt: cells added (red) by the ECO over the release 1.1 layout

Legalization moved the 475 new cells 2.34 um from their estimates on
average and 7.76 um at most (``u_regs.counter[440]``), 331 of them by more
than a row, since the registers unit has few free sites. The clock leaves
took at most four new sinks each and the longest clock gap was 37.9 um.
Chains 0 and 10 hold 907 cells, the other thirteen core chains 906, and
chain 15 keeps its 80 ``pclk`` cells; the longest new scan link adds
377.6 um. The repair added 81 buffers, 22 of them for hold (14 on the
placed patch and 8 on the routed one), against 21 hold and 395 other
repair buffers for the copied patch. The router reported no violation.

The whole sign-off run with ``--record`` on the layout of commit
``4d87249`` (DEF SHA-256 ``721b0941...``) gave the figures below, against
release 1.1's recorded run (commit ``0fe0553``) and the copied patch
(commit ``8c1f90e``).

=================================  ===============  ===============  ===============
Figure                             Release 1.1      Copied patch     This patch
=================================  ===============  ===============  ===============
Setup at SS, func / shift /        +74.7 / +62.6 /  +13.5 / -15.2 /  +74.6 / +658.8 /
mbist (ps)                         +74.7            +13.5            +74.6
Setup at TT, func / shift (ps)     +264.4 / +307.9  +261.6 / +244.9  +264.9 / +756.0
Setup at FF, func / shift (ps)     +334.4 / +439.6  +329.2 / +390.1  +333.5 / +810.0
Hold at FF, every mode (ps)        +11.5            +11.1            +11.3
Hold at SS / TT (ps)               +24.9 / +17.9    +24.2 / +17.4    +24.6 / +17.7
Clock skew, sign-off (ps)          40.5             42.7             41.2
Port skew (ps)                     17.5             18.5             18.0
Cells added / removed              --               1,919 / 1,268    556 / 4
Nets rerouted                      --               4,437            980
Placed cells                       53,976           54,627           54,528
Cell area (um2)                    8,501.3          8,580.7          8,569.4
Power under the virus (mW)         115.03           115.33           115.28
Drop VSS at 1.0 x (mV)             5.76             5.76             5.76
=================================  ===============  ===============  ===============

The patched endpoints are compared below with the same endpoints of
release 1.1, as the worst setup slack of each group at SS in func on the
flow's extraction (``6_final_func.spef`` of each layout).

==========================================  ===========  ==========
Endpoints                                   Release 1.1  This patch
==========================================  ===========  ==========
Rules stage ``reason[0]``                   +146.0       +87.0
Rules stage ``verdict[0]``                  +178.5       +101.7
Rules stage ``lookup_mark_bad``             +177.9       +104.8
Rules stage ``reason[3]`` (new)             --           +94.3
Output register verdict and reason bits     +351.7       +325.1
Drop counters 1 to 7 (worst: reason 4's)    +90.3        +74.7
Counters 12 and 13 (new)                    --           +171.5, +87.0
Read data register                          +161.2       +97.7
Read error flag                             +370.2       +312.3
==========================================  ===========  ==========

The setup figures at SS in shift count the new reset bound; the other
columns counted one core cycle from the reset pins. The worst setup path
in func and mbist is a start path in the table that the patch does not
touch (``u_table.cycle_count[9]`` to ``u_table.stored_age[63]``,
+74.6 ps), and the patched endpoints keep at least 74.7 ps in the flow
(reason 4's drop counter +74.7 ps, the rules stage +87.0 ps, counter 13
+87.0 ps,
the read data register +97.7 ps). In shift the worst path is the crossing
from ``u_apb.resp_rdata[30]`` to ``u_apb.apb_prdata[30]``.

5. Time against a full re-layout
================================

The patch took 41 s to derive and prove after the netlist dumps, the
start's timing and the patch logic's synthesis, and the layout 38 s on 8
threads, then about a minute for the final report and GDS. The whole
release 1.1 flow, from synthesis to the hold-repaired database, rebuilt in
144 s on 8 threads in the same session, and a full re-layout of the new RTL
took 186 s on 4 threads (run record *Release 1.2 functional ECO*).

6. Release and clean build
==========================

``signoff run --release`` on commit ``8b94be4`` gave SIGNOFF PASS with 31
checks passed, goals 16 of 16 and record 21 of 21, and the project's
checks passed on the same layout (scan shift through all 16 chains, the
four-state reset run, SLVT 7.79 %, skew 45.7 ps at SS and 43.2 ps at FF
with the macros, the view check within 19.0 ps). A clone of that commit
with an empty build folder and an empty HOME ran ``make layout`` in 5 min
46 s on 4 threads: release 1.1 came out with its recorded fingerprint
(DEF SHA-256 ``f09de150...``) and the ECO layout with the DEF of the
recorded run (SHA-256 ``721b0941...``), the patch taking 40 s and its
layout 42 s. Its ``make signoff`` gave SIGNOFF PASS with 31 checks passed
and record 21 of 21, and the project's checks passed.

The release run's summary lines for the ECO's main checks follow.

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        63 of 63 items passed
   PASS  rtl          6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        16 of 16 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS cedrela_fg: 31 passed; not applicable: antenna, levels, faults

7. DRC windows
==============

The deck runs on 93 of the die's 465 windows a draw, and the windows
depend on the seed alone. The windows as cut fall on a grid of 31 by 15
over the die. The 556 added cells lie in 39 of them, and the recorded run's
windows held 15 of those. Seeds were
screened by cutting their windows and stopping the run, and chosen so that
every window with a patch cell is drawn: the review draws with seeds 5,
11, 27, 12 and 8, and seed 18 of release 1.1's set, each passed with no
violation beyond the stock classes. Together with the recorded run they
checked 267 of the 465 windows of the release 1.2 layout, all 39 windows
that hold patch cells among them. The other 198 windows were not checked
on this layout; release 1.1's draws covered 309 of the start layout.

8. Not done
===========

- The bench reaches neither new counter's saturation (2\ :sup:`32`
  drops); the model saturates them.
- LVS (no deck on ASAP7), current density and dynamic drop were not
  analysed.
