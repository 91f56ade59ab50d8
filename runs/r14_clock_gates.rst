.. ============================================================================
.. r14_clock_gates.rst   clock gates and hold at the ports
.. ============================================================================

=================================
Clock gates and hold at the ports
=================================

Release 1.0 (commit ``3a666c3``) signed off with +6.3 ps of hold at FF, on
``hv_data[929]`` into ``u_ingress.frag_idents[289]``, and 3,893 hold
buffers. This run record follows the buffers to the clock tree, gives the
tries that were made on the tree, and the difference between the flow's
reading of hold and sign-off's. The layout that came out of it is that of
commit ``0fe0553``.

1. Causes
=========

Each hold buffer was followed to the register that it pads, and the
shortest path into that register was traced back to its start. Launch and
capture registers were grouped by the clock gate nearest above them. The
release 1.0 layout, timed at FF on sign-off's parasitics, gave the links
below.

==========================================  ========
Link                                        Buffers
==========================================  ========
Header vector port to ingress register      1,441
Ingress register to walker step 1           608
Walker step *k* to step *k* + 1             660
Descriptor stage to stage                   753
Scan links (QN to SI)                       357
Others                                      74
Total                                       3,893
==========================================  ========

The header vector inputs have a least input delay of 0 from the mean clock
arrival, taken early, and a path of one port buffer. The ingress registers
were clocked at the mean (``make clock-groups``: 1.1 ps before it at FF),
so that the early-to-late spread of the whole latency (about 10 % of
195 ps), the 8 ps of uncertainty and the hold time counted against each
input. Before repair the worst input read -29.1 ps at FF.

The stage-to-stage links are pipeline copies, a flip-flop's output into
the next stage's input, under two different clock gates. Their cost
followed the tree above the gates. Walker steps 3 to 6 hung on one leaf
buffer and their links took 34 buffers between them, while step 2 hung on
another leaf and the link from step 2 into step 3 took 382. A link whose
gates part near the root carries the early and late derates of both
branches below that point, about 12 ps at FF, where a link whose gates
share their leaf carries only those of the gates' own subtrees.

2. Tries
========

Each try below was run from the floorplan through the ECO with four
threads. The buffer count is that of ``make hold-buffers`` on the ECO
result, and the hold and setup figures in the last column are sign-off's
(``signoff run --only slack``) where that was run.

==================================================  ========  ===============================================
Try                                                 Buffers   Result
==================================================  ========  ===============================================
Release 1.0 layout, flow as it stood                3,893     hold +6.3 ps FF, setup +67.7 ps SS
Ingress registers asked 25 ps early (a negative     3,835     hold +11.5 ps, setup +53.1 ps; 254 fewer
clock latency that the tree builder turns into                buffers at the inputs, 171 more at other
skew on purpose)                                              register inputs
The same at 35 and 40 ps                            --        the tree's latest register came 46 to 66 ps
                                                              later at SS, and the reset port's bound missed
                                                              by 69 to 85 ps at the tree step
Asked latency falling from 30 ps at the ingress     5,147     the tree builder delayed the ungated registers
to 3 ps at step 8                                             instead; setup +13 ps in the ECO
Each pipeline's gates moved together before the     3,772     the tree builder put the gates back where the
tree                                                          placer had them
Copies of clock gates allowed in the tree           --        no gate was copied, and the tree came out as
                                                              without it
Gates moved onto one net after the tree             --        skew 113 to 143 ps at SS; after the tree
                                                              builder's repair of the standing tree 63 to
                                                              66 ps, with 3,561 or 4,109 buffers
A buffer of its own for the walker gates            3,346     hold +9.3 ps on ``hv_data[1004]``, below the
(ingress included) and one for the descriptor's               goal
The same, with the buffer's net held                --        buffers of all kinds 10,993 at global route,
                                                              against 7,539, and setup -54 ps there
The same, with a 6 ps allowance on the inputs'      3,894     hold +9.4 ps
least delay in the flow SDC
The same, with the ingress gate one stage earlier   3,432     hold +10.6 ps, setup +62.4 ps
The same, ECO hold margin 14 ps (``a8aaef1``)       3,473     hold +11.0 ps
The same, walker buffer only                        3,883     descriptor links 1,234
Walker buffer, descriptor walk stages and wait      3,015     hold +11.8 ps, setup +53.6 ps; the whole run
stages each behind their own, ingress gate one                on ``4760702`` failed ``clocks``: 49 ingress
stage earlier                                                 registers 48.2 ps before the mean at SS,
                                                              over the port skew limit of 47.05 ps
The same, with a BUFx2 ahead of the ingress gate    3,118     ingress 11.5 ps early at SS; hold +5.1 ps on
                                                              ``hv_data[389]``, which the ECO read at 14.1
The same, with BUFx4f or BUFx6f                     3,171,    ingress 20 to 21 ps early at SS
                                                    3,261
The same, two stages earlier with a BUFx2           3,009     ingress 47.1 ps early at SS, 52.4 ps for the
                                                              earliest register
One stage earlier with a BUFx2, and a 10 ps hold    3,583     hold +11.5 ps, setup +62.6 ps (kept)
allowance on the inputs' least delay in the flow
SDC
==================================================  ========  ===============================================

Asked latencies move the whole tree as much as the registers that ask, and
the reset port's bound of one period counts from the mean arrival, so they
cost setup that the ECO did not recover. A gate moved after the tree keeps
the arrival of its old branch only in the buffers below it, and the tree
came out unbalanced. A buffer placed ahead of each pipeline's gates before
the tree is built is kept by the tree builder as the design's own, and it
builds the subtrees below the gates to balance. Moving the ingress gate's
clock pin one stage up, to the input of the walker buffer's first tree
buffer, clocked the ingress registers 43 ps early at SS on average and
48 ps for the earliest, past the port skew limit. A buffer ahead of the
gate gives back 22 ps (BUFx6f) to 32 ps (BUFx2) at SS, so no setting lands
the registers between about 21 and 43 ps early. With the registers 11 ps
early at FF, the inputs still need padding that the flow
does not see (section 5), so the flow SDC lowers the inputs' least delay
for repair.

3. Fix
======

``flow/cts_prepare.tcl`` inserts one ``BUFx12f`` ahead of each group of
gates named in ``CLOCK_GATE_CHAINS`` and holds it as the design's own
(``set_dont_touch``). The groups are the walker (the ingress gate and the
eight step gates), the descriptor's walk stages, and its wait, fields and
output stages. ``flow/cts_repair.tcl`` moves each gate in
``CLOCK_GATE_EARLY`` (the ingress gate) ``CLOCK_EARLY_STAGES`` stages up
the tree (one) and puts a ``CLOCK_EARLY_BUFFER`` (``BUFx2``) ahead of it,
before the constraints are read again and the repair runs.
``constraints/flow.sdc``, which only synthesis and the flow read, sets the
header vector inputs' least delay 10 ps lower than the mode constraints.

The ECO's hold margin went from 12 to 14 ps (section 5).

4. Results
==========

The links of section 1 on the new layout, timed the same way, are given
below.

==========================================  ==============  ==============
Link                                        Before          After
                                            (``3a666c3``)   (``0fe0553``)
==========================================  ==============  ==============
Header vector port to ingress register      1,441           1,368
Ingress register to walker step 1           608             627
Walker step *k* to step *k* + 1             660             306
Descriptor stage to stage                   753             782
Scan links (QN to SI)                       357             358
Others                                      74              142
Total                                       3,893           3,583
==========================================  ==============  ==============

``make hold-buffers`` groups the same buffers by the kind of endpoint, and
``make clock-groups`` gives the arrival of each gate's registers against
the mean of all registers and macros of ``clk``, at FF on the final SPEF.
Hold before repair is the worst at FF on the tree database
(``4_cts_tree.odb``), with placement estimates.

=======================  =================  =================  ===================  ===================  ==========  ==========
Group                    Offset before      Offset after       Hold before repair   Hold before repair   Buffers     Buffers
                         (ps)               (ps)               before (ps)          after (ps)           before      after
=======================  =================  =================  ===================  ===================  ==========  ==========
Ingress registers        -1.1               -10.6              -29.1                -18.2                1,442       1,369
Walker steps             -3.6 to +2.0       -2.9 to +1.4       +3.1                 +1.4                 --          --
Descriptor walk stages   -3.7 to +2.0       -5.2 to +6.3       -1.3                 +2.3                 --          --
Descriptor wait stages   -5.5 to +2.5       -6.6 to +0.5       +4.1                 +3.5                 --          --
Ungated registers        +2.3               +7.0               +7.7                 -3.8                 --          --
Macro inputs                                                                                             15          46
APB inputs                                                                                               8           7
Scan links                                                                                               388         400
Other register inputs                                                                                    2,040       1,761
Total                                                                                                    3,893       3,583
Area (um2)                                                                                               268.7       251.2
=======================  =================  =================  ===================  ===================  ==========  ==========

The 3,583 hold buffers of the new layout draw 0.39 mW under the virus
(sign-off's ``power/instances.tsv``, summed over the ``hold*`` instances).
Power was not split by group, and release 1.0's buffers were not summed
before its run folder was replaced, so only the block's totals compare
(115.06 and 115.03 mW). The ingress registers' hold before repair is read
under the mode constraints, without the flow's allowance. The walker steps' links now
share their tree down to the walker buffer and take half the buffers they
took. The descriptor's links did not gain, since its gates are spread over
160 um and the tree below their buffers still parts them early. The
sign-off figures of both layouts, power and skew included, are in run
record *Release 1.1*.

5. Hold as sign-off reads it
============================

The worst input path of release 1.0 was timed under each reading in turn,
in the router's timer unless named otherwise.

=======================================================  ==========  =========================================
Reading                                                  Hold at FF  Reference register, early arrival
=======================================================  ==========  =========================================
Flow SDC, both corners, the flow's extraction (the ECO)  +12.47 ps   ``u_desc.g_walk[7]``, 181.42 ps
The same, cut layers given the kit's via resistance      +12.47 ps   the same
Flow SDC, both corners, sign-off's SPEF                  +9.10 ps    the same, 182.63 ps
Mode SDC, FF alone, sign-off's SPEF                      +10.62 ps   ``u_desc.g_wait[3]``, 184.15 ps
Sign-off (OpenSTA, FF alone, its SPEF)                   +6.27 ps    ``u_walker.g_step[5]``, 179.70 ps
=======================================================  ==========  =========================================

Sign-off gives the cut layers the kit's via resistance before it extracts.
The flow's extractor takes resistance from its rules file, and the same
setting in the flow left every slack as it was, so via resistance is not
the cause. Both sides read one set of rules for every corner, so the
corners' RC are not the cause either. Two terms remain. Sign-off's
extraction puts the capture clock 2.2 ps later (total resistance of the
clock nets 1 to 2 % higher, capacitance within 20 % either way on single
nets), which is 3.4 ps on this path. The port budgets count from the
register nearest the mean arrival, and each timer, with its own corners
loaded, picks another register, whose early arrival differs by up to
4.5 ps. Paths from register to register have no reference register and
read 0.7 to 3.1 ps worse at sign-off than in the ECO on the layouts of this
record.

The ECO's margin is therefore the goal of +10 ps plus the largest measured
register-path difference of 3.1 ps, rounded up to 14 ps. Input paths
differed by 6.2 ps on release 1.0 and by 9.0 ps on the layout with the
BUFx2 and no allowance (the ECO read 14.1 ps, sign-off 5.1 ps), so the
flow's constraints lower the inputs' least delay by 10 ps. Sign-off then
read no input path among its ten worst, all of them +12.1 ps or more.

6. Not checked
==============

The tries were judged by the flow's ECO figures, ``make hold-buffers`` and,
where named, sign-off's ``slack`` check alone. Power was read only for the
kept layout. Each try was run once, and the tree builder's result moved
by several hundred buffers between tries that changed little, so the
smaller differences in the table of section 2 are within that spread.
