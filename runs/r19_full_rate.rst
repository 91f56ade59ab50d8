.. ============================================================================
.. r19_full_rate.rst   full-rate grade at 840 ps
.. ============================================================================

============================
Full-rate grade at 840 ps
============================

The full-rate grade runs the release 1.2 function at 840 ps (1.1905 GHz),
with the base grade's outline, pins, modes and port budgets. This record
gives the paths that the release 1.2 layout misses at 840 ps, the fresh
layout of the same RTL at 840 ps, the review of the plan, the sign-off
runs and the DRC windows. The base grade was not laid out again.

1. Release 1.2 layout at 840 ps
===============================

The release 1.2 final database was timed at SS in func mode with
``constraints/full_rate/func.sdc`` and the flow's own extraction
(``6_final_func.spef``) by ``scripts/path_classes.tcl``, which groups every
endpoint within 30 ps of failing by its start and end register groups. It
reads WNS -42.3 ps and TNS -993.8 ps over 80 failing endpoints, 266
endpoints within 30 ps. The classes that fail are listed below with the
pipeline boundary that they cross (specification, sections 3 and 5).

====================================================  =======  =====  =====  ============================================
Start -> end                                          Worst    Near   Fail   Boundary crossed
====================================================  =======  =====  =====  ============================================
``u_table.stored_age`` -> ``result_way``              -42.3    2      2      merge stage to the result and write stage
``u_table.cycle_count`` -> ``stored_age``             -34.1    29     15     tick counter into the merge stage's ages
``u_table.stored_age`` -> ``entry_insert``            -33.2    4      3      merge stage to the macros' write enables
``u_table.stored_age`` -> ``delayed_way``             -29.0    2      2      merge stage to the result and write stage
``u_desc.g_wait.entry_q`` -> ``u_regs.counter``       -26.3    118    36     last descriptor wait stage into the drop
                                                                             counters (the reason's top bit,
                                                                             ``g_wait[4].entry_q[348]``)
``u_regs.counter`` -> ``u_regs.counter``              -16.9    23     10     counter increment, within the stage
``u_walker.g_step.walk_q`` -> ``u_rules.reason``      -14.0    2      2      last walker step into the rules stage
``u_table.stored_age`` -> ``entry_write``             -13.4    4      3      merge stage to the write stage
``u_table.compare_set`` -> ``merge_valid``            -13.3    4      2      compare stage into the merge stage
``u_table.result_conflict`` -> ``u_regs.counter``     -12.3    8      1      table result into the event counters
``u_desc.g_wait.valid_q`` -> ``u_regs.counter``       -6.8     6      3      last wait stage's valid into the counters
``u_mbist.fail`` -> ``u_regs.access_rdata``           -3.3     1      1      BIST status into the read data register
====================================================  =======  =====  =====  ============================================

That layout was synthesized and repaired for 941 ps, where these paths
have 59 ps or more. The question for the plan was which of them a layout
built for 840 ps closes by itself.

2. Fresh layout at 840 ps
=========================

The same RTL was synthesized at 840 ps (``constraints/full_rate/flow.sdc``)
and laid out with the base grade's floorplan, pins, grid, scan and clock
tree settings, with no change to ``flow/config.mk``. Synthesis took 6 s,
floorplan to global route 57 s and routing, finishing and the repair on
the routed database 89 s, on 8 threads. The flow's figures at each stage
(both corners loaded, func mode at the final stages) are listed below.

==========  =========  =========  ===========  =========  =======  ========  ========
Stage       Setup SS   Hold FF    Skew SS/FF   Cells      Area     SLVT      Overflow
            (ps)       (ps)       (ps)                    (um2)
==========  =========  =========  ===========  =========  =======  ========  ========
cts         +37.3      +13.9      44.3 / 35.0  54,522     8,548.4  2.1 %     --
grt         +0.7       +9.1       56.0 / 43.8  55,453     8,630.2  2.4 %     2 edges
final       +34.5      +9.5       44.8 / 31.5  55,453     8,630.2  2.4 %     --
eco         +34.5      +14.1      44.8 / 31.5  55,505     8,633.2  2.4 %     --
==========  =========  =========  ===========  =========  =======  ========  ========

Global routing ended with two gcell edges one track over the derated
capacity, at the foot of the channel between ways 2 and 3 (226, 11) and
in the middle of the north band (159, 130), both with free physical
tracks, as in release 1.1 (run record *Global route overflow*). Detailed
routing left no violation. The picture of the final layout below shows
the macro row and channels as in the base grade, with the walker and
descriptor logic filling the north band.

.. image:: ../doc/cedrela_fg_full_rate_layout.png
   :alt: full-rate layout, macro row on the south edge, vector and descriptor pins on the north edge

Global routing was judged before detailed routing started: timing was met
in the flow's reading (+0.7 ps at SS with global-route parasitics, which
read about 80 ps worse than extraction in release 1.1) and the two edges
over capacity had free tracks.

The same class report on the routed and repaired layout finds no endpoint
within 50 ps of failing. The classes of section 1 read as below.

====================================================  =======================  =====================
Start -> end                                          Release 1.2 layout (ps)  Full-rate layout (ps)
====================================================  =======================  =====================
``u_table.stored_age`` -> ``result_way``              -42.3                    +104.0
``u_table.cycle_count`` -> ``stored_age``             -34.1                    +67.2
``u_table.stored_age`` -> ``entry_insert``            -33.2                    +98.8
``u_table.stored_age`` -> ``delayed_way``             -29.0                    +107.5
``u_desc.g_wait.entry_q`` -> ``u_regs.counter``       -26.3                    +81.5
``u_regs.counter`` -> ``u_regs.counter``              -16.9                    +87.0
``u_walker.g_step.walk_q`` -> ``u_rules.reason``      -14.0                    +60.5
``u_table.stored_age`` -> ``entry_write``             -13.4                    +109.2
``u_table.compare_set`` -> ``merge_valid``            -13.3                    +97.1
``u_table.result_conflict`` -> ``u_regs.counter``     -12.3                    +96.4
``u_desc.g_wait.valid_q`` -> ``u_regs.counter``       -6.8                     +60.5
``u_mbist.fail`` -> ``u_regs.access_rdata``           -3.3                     over +150
``hv_valid`` -> ingress clock gate                    +25.7                    +51.2 (worst)
====================================================  =======================  =====================

Synthesis against 840 ps and the flow's repair at that period shortened
the table, counter and rules paths by 100 to 150 ps, with 2.4 % SLVT cells
against 7.8 % in release 1.2, so SLVT cells are not what closes timing.
No class needed an RTL change, so both grades are built from the same RTL.

RTL changes for the failing classes were written and laid out at 840 ps
all the same, to see what they would buy: the tick decided a cycle ahead,
the victim order and expiry decided in the compare stage from the ticks
instead of the registered ages, the valid row decoded from one-hot set
halves, and the counters stepped from a registered event with the carry
into their upper half flagged. They passed the bench, coverage and the
default mutant draw (27 of 30, 19 of 20) and raised every class of
section 1 to +109 ps or more, but the tightest register path moved into
the new expiry compare at +44.3 ps, against +60.5 ps for the unchanged RTL
on the same flow, the flow's worst endpoint stayed the header valid input,
and the mutant review draw with seed 3 fell to 25 of 30 (two survivors in
the new logic that the bench cannot reach, a counter bit above 2\ :sup:`24`
and a tick wrap). They were not kept. The worst endpoint is the
header valid input into the ingress clock gate, whose clock is one tree
stage early (specification, section 10.2), so its budget is the port
budget less that advance.

3. Review and the first sign-off run
====================================

The first whole sign-off run of this layout (commit ``214bd25``) failed
one item, with every timing check passed.

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 242 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: presetn
   SIGNOFF FAIL cedrela_fg_full_rate (not signed off): 28 passed; failed: electrical

The placer's port buffering had put ``input1040`` on ``presetn``, and the
repair at placement replaced it with a slew buffer, which the repair after
the clock tree took away, so ``presetn`` drove the two synchronizers'
clears and test-mode gates directly. The repair on the routed database
(``eco/eco.tcl``) now gives any input that meets logic directly a buffer
of its own before it repairs timing. On the base grade it finds no such
input, and release 1.1 and the release 1.2 ECO rebuilt to the same
fingerprint and DEF (SHA-256 ``721b0941...``).

A reviewer who had no part in the plan read it, with the trial layout and
its first sign-off report, before the layout that was signed off. The
trial layout of section 2 had already run to the routed repair, which the
plan meant to stop at global route, because the whole flow takes under
three minutes. The five findings are rows F4 to F8 of the design review:
the missing port buffer, a setup margin under 5 % of the period, the
equivalence target of the flow checks reading release 1.1's RTL in the
full-rate grade, the reset length in ``clk`` cycles at 840 ps, and the
naming of the base grade's mode files in the hand-off. Each has its fix
there.

A repair margin of 45 ps on the routed database, tried for the second
finding, raised the flow's setup figure from +34.5 to +37.5 ps and
rerouted 584 nets. It was not kept, because the grade's setup goal is the
locked clock and the margin gained was 3 ps.

4. Sign-off
===========

The whole ``signoff run signoff/cedrela_fg_full_rate.toml --record`` on
commit ``6b097b1`` (layout DEF SHA-256 ``37c7880d...``) gave the verdict
below.

.. code-block:: text

   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cedrela_fg_full_rate: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures beside those of release 1.2 (base grade, whole run on commit
``4d87249``) are listed below.

==================================  ==================  ==================
Figure                              Base grade          Full-rate grade
==================================  ==================  ==================
Period                              941 ps              840 ps
Setup SS func / shift / mbist       +74.6 / +658.8 /    +37.9 / +544.1 /
                                    +74.6 ps            +37.9 ps
Setup TT func / shift               +264.9 / +756.0 ps  +157.1 / +646.6 ps
Setup FF func / shift               +333.5 / +810.0 ps  +225.6 / +700.5 ps
Hold FF, every mode                 +11.3 ps            +12.0 ps
Hold SS / TT                        +24.6 / +17.7 ps    +27.5 / +20.0 ps
Clock skew (sign-off)               41.2 ps             33.7 ps
Port skew                           18.0 ps             16.3 ps
``clk`` insertion SS / FF           360.2 / 199.6 ps    360.3 / 199.4 ps
Power under the virus               115.28 mW           128.82 mW
Macro power                         68.4 mW             76.19 mW
Worst static drop at 1.0x           5.76 mV (0.82 %)    5.97 mV (0.85 %)
Placed cells                        54,528              55,505
Cell area                           8,569.4 um2         8,633.2 um2
Synthesized cells                   44,695              44,877
SLVT share (own check)              7.79 %              2.43 %
Fragment rate, vector rate          531.36, 1,062.7     595.25, 1,190.48
                                    M/s                 M/s
Latency                             15 cycles           15 cycles
Mutants, control mutants            90 %, 95 %          90 %, 95 %
==================================  ==================  ==================

Setup at SS meets the locked clock with 37.9 ps, 4.5 % of the period, on
the header valid input into the ingress clock gate. The project's checks
passed on the same layout: scan shift through all 16 chains, the
four-state reset run at 0.84 ns, SLVT share 2.43 %, clock skew (46.7 ps SS
and 33.9 ps FF with the macros), the outline and floorplan targets with
all 1,564 pins equal to the release 1.2 layout's in layer, shape and
place, and the timing views (worst difference 19.0 ps at SS and 14.8 ps
at FF, within 30 ps).

A ``signoff run --release`` with its own output folder on commit
``93990e5``, whose build inputs are the same, gave SIGNOFF PASS with 30
checks passed (goals 9 of 9, record 21 of 21). From a clean clone of
commit ``3865a90`` with an empty build folder and an empty HOME, ``make
signoff`` rebuilt the full-rate layout with the same DEF and gave SIGNOFF
PASS with 29 checks passed, after the base grade had rebuilt release 1.1
to its fingerprint and the release 1.2 ECO to its DEF and given SIGNOFF
PASS with 30, in 55 min for both on 8 threads.

5. DRC windows
==============

The deck runs on 93 of the die's 465 windows in each draw, and the
windows depend on the seed alone. The recorded run and twelve review
draws ran in full on the full-rate layout, each as ``signoff run
signoff/cedrela_fg_full_rate.toml --seed N --only drc`` with its own
output folder and three threads, and every draw passed with no marker
that the deck judges. The windows that each draw added are listed below,
each window counted by the cell of a 31 x 15 grid over the die that holds
the centre of its clipped layout.

=================  ===========  ============  ============  ===========
Draw               Windows      New           Together      Markers
=================  ===========  ============  ============  ===========
recorded run       93           93            93            0
``--seed 18``      93           63            156           0
``--seed 19``      93           41            197           0
``--seed 21``      93           35            232           0
``--seed 33``      93           21            253           0
``--seed 25``      93           12            265           0
``--seed 27``      93           9             274           0
``--seed 12``      93           11            285           0
``--seed 13``      93           5             290           0
``--seed 44``      93           10            300           0
``--seed 45``      93           7             307           0
``--seed 6``       93           4             311           0
``--seed 22``      93           4             315           0
=================  ===========  ============  ============  ===========

Together the draws checked 315 of the 465 windows (67.7 %). The other 150
windows were not checked on this layout, and 113 of them lie more than
half over the macros, which the deck takes as black boxes.

The first eight seeds were those that added most on the base grade's
layout. The last four were chosen from the windows of seeds 2 to 50. The
41 of them not yet drawn were started and stopped once their windows were
written, before their deck ran, and the full draws of seeds 44, 45, 6 and
22 cut the same windows as their stopped runs. Seeds 2 to 50 and the
recorded run reach 356 windows together, and the 109 that never came up
include 87 that lie more than half over the macros. After the twelfth
draw no seed adds more than three windows, so 90 % of the windows (419)
is out of reach of the draws, and the draws stopped at 315.

6. Not checked
==============

The full-rate grade shares the base grade's caveats. ASAP7 has no LVS deck
beyond the metal traced to the cells' pins, current density and dynamic
drop were not analysed, and the macro power and every drop figure are
estimates. The locked bench holds ``rst_n`` low for 64 ``clk`` cycles,
53.8 ns at 840 ps, so no run covers the full-rate minimum of 72 cycles
exactly. No run covers a scan capture at 840 ps.
