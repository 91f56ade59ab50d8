.. ============================================================================
.. r23_power_recovery.rst   release 1.5 macro clock gates and power
.. ============================================================================

==============================
Release 1.5 power recovery
==============================

Release 1.5 must draw at least 10 % less power than release 1.4 under the
power virus, at most 103.6 mW in the base grade and 116.0 mW in the
full-rate grade, with every timing goal kept. This record gives the
layouts that were tried, their power by group, the macro clock gates and
the sign-off of the layouts that were kept.

1. Cause
========

The power split of release 1.4 (*cedrela_fg power-virus IR report*,
section 3.1) put 34.5 mW of the base grade's 115.15 mW into the macro
views' clock pins. Each view charges 1.345 pJ on both clock edges whether
``ce_in`` is high or not, and the workload raises ``ce_in`` in 60 to 66 %
of the cycles. A clock gate on each macro's own chip enable was estimated
to save 12.9 mW in the base grade and 14.5 mW in the full-rate grade
(specification, section 15.2). All leakage is 1.6 mW, so threshold
voltage was not tried.

2. Layouts
==========

Each layout was judged by sign-off's power check with its own output
folder, and its paths and power by group were read before the next one.

========  ====================================  ==========  ==========  ==============  ===============
Layout    Change                                Base (mW)   Full (mW)   Setup SS base   Setup SS full
                                                                        / full (ps)     view check
========  ====================================  ==========  ==========  ==============  ===============
1.4       release 1.4, for reference            115.15      128.91      +62.3 / +55.2   passed
A         macro gates as synthesized            --          --          --              --
          (``ICGx1``)
B         macro gates at the leaf's strength,   98.61       110.28      +54.2 / +36.6   failed, scan
          key copy gates in the wait group                                              outputs
C         macro gates at the leaf's strength    100.76      112.59      +70.3 / +28.4   passed
========  ====================================  ==========  ==========  ==============  ===============

Layout A was stopped at the clock tree. The review of the plan found that
the wrapper's ``ICGx1`` would delay each macro clock by about 213 ps at SS
with a 427 ps slew, past the slew limit and 140 ps later than the leaf
copy that release 1.4 put at each macro pin. In B and C the flow swaps
each macro gate to the strength of the leaf that it replaces. B's setup
figures are the flow's own on the final database; C's are sign-off's.

Layout B also gated each way's key copy (1,024 flip-flops) on the
lookup's capture. It drew 2.15 mW (base) and 2.31 mW (full rate) less
than C, and its hold buffers did not grow (0.46 mW against 0.44 mW in
release 1.4). The scan chains end on key copies, however, and its timing
views gave the scan outputs 7.5 ps (SS) and 7.0 ps (FF) less setup slack
than the flat timing in the base grade, and 8.0 and 7.7 ps in the
full-rate grade, over the view check's 5 ps. Without the key gates the
same figure was 0.7 ps. The macro gates alone meet both power goals, so
C was kept.

3. Power by group
=================

The base grade's power by group, from the power report of release 1.4's
``--release`` run on commit ``c53ee93`` and of the whole sign-off run of
layout C (section 5):

==========================  ==========  ==========  ===========
Group (base grade)          1.4 (mW)    1.5 (mW)    Change (mW)
==========================  ==========  ==========  ===========
Macros, view energy         37.02       23.64       -13.38
Macros, fixed estimate      31.20       31.20       0.00
Spare cells                 0.10        0.10        0.00
Clock tree and clock gates  9.24        9.16        -0.08
Hold buffers                0.44        0.31        -0.13
Registers                   25.51       25.33       -0.17
Combinational logic         11.65       11.02       -0.64
Total                       115.15      100.76      -14.39
==========================  ==========  ==========  ===========

The full-rate grade's power by group, from the same kinds of run:

==========================  ==========  ==========  ===========
Group (full-rate grade)     1.4 (mW)    1.5 (mW)    Change (mW)
==========================  ==========  ==========  ===========
Macros, view energy         41.19       26.28       -14.91
Macros, fixed estimate      35.04       35.04       0.00
Spare cells                 0.11        0.11        0.00
Clock tree and clock gates  10.41       10.24       -0.17
Hold buffers                0.49        0.21        -0.29
Registers                   28.62       28.13       -0.48
Combinational logic         13.05       12.58       -0.47
Total                       128.91      112.59      -16.33
==========================  ==========  ==========  ===========

The macro views' part of the saving is 13.38 mW in the base grade and
14.91 mW in the full-rate grade, and the rest, 1.01 and 1.42 mW,
comes from the logic, mostly from the layout's own repair. A compiled SRAM
gates its own internal clock on its chip enable, so in silicon the views'
part would be smaller.

4. Macro clock gates
====================

The flow finds each macro's gate as the driver of the macro's clock net
and holds its clock pin off the tree (12 gates, 0 macro pins in each
grade). After the tree each gate takes the parent of the register leaf
nearest its macro, 4.7 to 24.0 um away, and that leaf's strength.

==========================  ======================  ======================
Figure                      Base                    Full rate
==========================  ======================  ======================
Gate masters                ``ICGx5`` (9),          ``ICGx6p67DC`` (6),
                            ``ICGx6p67DC`` (2),     ``ICGx8DC`` (5),
                            ``ICGx8DC`` (1)         ``ICGx5`` (1)
Enable setup at SS          +140.2 ps               +104.6 ps
Enable hold at FF           +125.0 ps               +136.2 ps
Macro clock arrival, SS     372.2 to 397.8 ps       369.5 to 402.5 ps
Macro clock arrival, FF     204.3 to 216.4 ps       206.4 to 224.2 ps
==========================  ======================  ======================

The enable and arrival figures come from ``make macro-gate-timing`` on
the final databases. The picture below shows the gates beside the macro
row of the base grade.

.. image:: r23_macro_gates.png

The gate-open check passed on both grades over the workload and memory
test runs: 0 of 332,380 (base) and 332,652 (full rate) workload accesses
missed, and 38.7 % and 38.8 % of the macros' clock edges gated. The copy
with every gate enable a cycle late failed with 1,797 accesses missed.

5. Sign-off
===========

The whole ``signoff run signoff/NAME.toml --record`` of each grade on
layout C gave SIGNOFF PASS with 29 checks passed (goals 13 of 13 in the
base grade, 10 of 10 in the full-rate grade), and ``runs/signoff.csv``
holds their figures (commit ``704ddf8``). The figures, in ps unless
stated:

=================================  ========================  ========================
Figure                             Base grade                Full-rate grade
=================================  ========================  ========================
Setup func / shift / mbist, SS     +70.3 / +659.6 / +70.3    +28.4 / +526.7 / +28.4
Setup func / shift / mbist, TT     +260.5 / +758.9 / +260.5  +166.9 / +635.2 / +166.9
Setup func / shift / mbist, FF     +324.6 / +810.4 / +324.6  +235.2 / +693.2 / +235.2
Hold, every mode, SS / TT / FF     +38.2 / +23.8 / +11.7     +19.4 / +19.5 / +12.3
Clock skew, sign-off               34.2                      39.7
Port skew                          16.2                      12.6
Power under the virus              100.76 mW                 112.59 mW
Worst drop at 1.0x, VDD / VSS      5.24 / 4.61 mV            4.95 / 5.39 mV
Synthesized cells                  44,702 (1.4: 44,654)      45,086 (1.4: 44,971)
Placed cells                       55,408                    55,609
Cell area                          8,666.5 um2               8,680.8 um2
Spares placed, used                1,147, 0                  1,147, 0
SLVT share, own check              1.07 %                    1.89 %
=================================  ========================  ========================

The synthesized count rises by 48 and 115 cells over release 1.4: the
twelve clock gates and the synthesis of the new netlist, with the same
function. The full-rate grade's least setup slack at SS is a rules-stage
path from walker step 8 into ``u_rules.reason[0]``, with a capture
register clocked 59 ps before its launch register in the flow's timing.
The goal there is setup met, and its margin is recorded. ``make
project-checks`` passed on both layouts, the view check included (slack
within 3.9 and 2.6 ps at SS), and the outline check found the 1,564 pins
of each grade equal to release 1.2's.

6. DRC windows
==============

The deck runs on 93 of the die's 465 windows in each draw. The seeds were
taken in the order that added most windows in the listing of seeds 1 to
333 made on the release 1.4 layouts before any deck ran on them (run
record *View credit and further DRC windows*, section 2). On the release
1.5 layouts 84 to 89 of each draw's 93 windows were those of the listing,
so the windows of every draw were read from its deck reports, each
report's window taken as the one that holds the median of its markers.
Every draw passed with no judged marker.

=========  =========  ==================  ===========  ====================
Grade      Draws      Windows checked     Unchecked    Unchecked over a
                                                       macro
=========  =========  ==================  ===========  ====================
Base       15         341 (73.3 %)        124          104
Full rate  16         345 (74.2 %)        120          98
=========  =========  ==================  ===========  ====================

The draws besides the recorded runs took seeds 3, 12, 19, 22, 25, 44,
45, 75, 116, 157, 179, 185, 218, 240 and 296 (base) and 3, 12, 19, 22,
25, 44, 75, 116, 122, 157, 179, 185, 218, 240, 249 and 296 (full rate).
The goal of 90 % was not reached. Each draw takes 15 to 20 minutes at 4 threads, and the
listing needs about 39 draws a grade beyond the recorded run, so the
rest of the windows stay unchecked in this release.

7. Not checked
==============

The key copy gates were measured in one layout of each grade and not
signed off. The four-state runs no longer show macro read data as
unknown after a cycle without a read, and no bench assertion stands in
for that (design review Q7). The gate-open check skips the cycles around
reset. No sequential equivalence between the release 1.4 and 1.5 RTL was
run. Power and drop rest on the macros' estimates. DRC covered 73.3 % and 74.2 %
of the windows (section 6).
