.. ============================================================================
.. ir_report.rst   static supply drop under the power virus
.. ============================================================================

==================================
cedrela_fg power-virus IR report
==================================

1. Design
=========

cedrela_fg has one supply, VDD, and its ground, VSS. Rails on M1 and M2
run along the rows, and straps on M5, M6 and M7 join them to M8 and M9,
which carry power alone. The chip's bumps feed the M9 straps from above.
The placement of the copies and the bump positions that the chip must keep
are given in *cedrela_fg integration notes*, section 7.

The block specification, *cedrela_fg IPv6 fragment guard*, section 10.1,
limits the static drop of each rail to 3 % of the supply at 1.25 times
power-virus power. Static drop scales with current, so the block is signed
off against 2.4 % at the virus power itself.

The drop is analysed on the final layout, at the typical corner (TT,
0.70 V, 25 C), with the supplies fed at the bump positions and the power of
every instance averaged over the power-virus window. Every figure below
names the run that gave it, and most come from the whole sign-off run on
commit ``69f75db`` (run record *Closure layout and its whole sign-off
run*).

2. Workload
===========

The power-virus workload is the bench run ``test=workload``, which the
sign-off configuration names as its power workload. It sends 22,000 pairs of
vectors with ``hv_valid`` high in every cycle. The first vector of each
pair is a fragment with a chain of six extension headers, one of them the
Fragment Header, and a fresh key, so that every fragment inserts a new
train. First fragments and later fragments alternate. The second vector of
each pair is a plain vector with ``WALK_DEPTH`` (eight) option headers, the
deepest chain that the walker inspects. Fresh keys keep the table full, so
that nearly every insert evicts a train. Every fragment reads all twelve
macros and writes the three macros of one way.

The sign-off power window is set in the sign-off configuration's
``[power]`` table, from ``virus_start_ns`` to ``virus_end_ns``, the times
that the bench prints when the stimulus starts and when the last
descriptor has been drained. The bench figures below come from the whole
sign-off run on commit ``69f75db`` (bench ``FIGURE`` lines).

==============================  ======================  =====================
Figure                          Value                   Goal
==============================  ======================  =====================
Cycles of the whole run         45,160                  --
Power window                    234.3 to 41,654.8 ns    --
Length of the window            41,420.5 ns, about      --
                                44,018 ``clk`` cycles
Fragment rate                   531.36 M/s              at least 531.25 M/s
Vector rate                     1,062.70 M/s            at least 1,062.5 M/s
Latency                         15 cycles               at most 15
Descriptors                     22,000 FORWARD and      --
                                22,000 FRAGMENT, no
                                drop and no hit
==============================  ======================  =====================

The power check found the activity of all 218,049 pins annotated from this
run.

3. Power
========

Sign-off reads power at its default corner, the typical one, in func mode
at the signed-off periods. The figures below come from the sign-off power
report of the whole sign-off run on commit ``69f75db`` (figures
``*_power_mw`` and ``power/instances.tsv``).

==============================  ==========  ======  ===========================
Group                           Power (mW)  Share   Basis
==============================  ==========  ======  ===========================
Macros, eight 256x128           48.73       42.4 %  24.00 estimate, 24.73
                                                    Liberty
Macros, four 256x64             19.42       16.9 %  7.20 estimate, 12.22
                                                    Liberty
Registers                       25.44       22.1 %  cell Liberty
Combinational logic             12.35       10.7 %  cell Liberty
Clock tree and clock gates      9.13        7.9 %   cell Liberty
Total                           115.06      100 %   --
==============================  ==========  ======  ===========================

The macros have no power model, and the specification estimates them at
3.0 mW for each 256x128 macro and 1.8 mW for each 256x64 macro under the
virus. Sign-off adds each estimate to whatever the macro's Liberty view
states. The views carry power tables of their own, which give 2.87 mW of
internal and 0.13 mW of leakage power for each instance in this run. Each
256x128 macro therefore counts 6.05 to 6.19 mW and each 256x64 macro 4.83
to 4.88 mW, and the macros count 68.14 mW in all against 31.2 mW by the
specification's estimates alone. The macros thus weigh about twice their
estimate, and the drop near them is read high rather than low. The macro
figures, the total and every drop figure are estimates (section 10).

The Liberty part of the total splits into 62.93 mW of internal, 19.33 mW of
switching and 1.60 mW of leakage power. The 31.2 mW of estimates lie outside
that split.

3.1 Power by group and unit, release 1.4
----------------------------------------

The tables of this section come from the ``signoff run --release`` of each
grade on commit ``c53ee93``, release 1.4, each run with its own output
folder (run table ``runs/runs.csv``, rows r22). ``scripts/power_split.py``
made them from each run's ``report.json``, ``power/instances.tsv`` and
``activity/activity.tcl`` and the grade's limits file, through
``make power-split`` and ``make GRADE=full_rate power-split`` with
``POWER_REPORT`` naming the run's folder. The activity is that of the
gate-level workload run, which has no cell delays, so glitch power is left
out (notes of the power check). Leakage is 1.565 mW in the base grade and
1.571 mW in the full-rate grade, 1.4 % and 1.2 % of the total, and 1.547 mW
of it is the leakage that the twelve macro views state; the cells leak
0.018 and 0.024 mW. All leakage is about 1.6 mW, so threshold voltage is
no lever on this block's power.

Each instance counts in the first group that takes it, in this order:

* Macros, masters ``fakeram_*``. The view energy is the sum of their rows;
  the fixed estimate is the limits file's ``macro_mw`` for each instance,
  3.0 and 1.8 mW in the base grade and 3.37 and 2.02 mW in the full-rate
  grade.
* Spare cells, names that start with ``spare_c`` as ``flow/spares.tcl``
  names them. Spares that an ECO used keep their names and count here.
* Clock tree and clock gates, masters ``ICG*`` and names that start with
  ``clkbuf``, ``clkload``, ``clkchain`` or ``clkearly``.
* Hold buffers, names that start with ``hold``.
* Registers, the other sequential masters, here ``SDFHx1``, ``SDFHx2``,
  ``DFFHQNx1``, ``DFFHQNx2`` and ``DFFASRHQNx1``.
* Fill, decap, taps and ties. Their only power is the leakage of the tie
  cells outside the spare clusters, 10 pW from nine in the base grade and
  8 pW from seven in the full-rate grade, so the row reads 0.00.
* Combinational logic, every other instance.

The rows and the fixed estimate sum to ``power_mw`` of each report to
within 0.001 mW, inside the script's limit of 0.1 %. The groups of the
base grade:

==========================  ==========  =======
Group                       Power (mW)  Share
==========================  ==========  =======
Macros, view energy         37.02       32.1 %
Macros, fixed estimate      31.20       27.1 %
Spare cells                 0.10        0.1 %
Clock tree and clock gates  9.24        8.0 %
Hold buffers                0.44        0.4 %
Registers                   25.51       22.1 %
Combinational logic         11.65       10.1 %
Fill, decap, taps and ties  0.00        0.0 %
Total                       115.15      100.0 %
==========================  ==========  =======

The groups of the full-rate grade:

==========================  ==========  =======
Group                       Power (mW)  Share
==========================  ==========  =======
Macros, view energy         41.19       32.0 %
Macros, fixed estimate      35.04       27.2 %
Spare cells                 0.11        0.1 %
Clock tree and clock gates  10.41       8.1 %
Hold buffers                0.49        0.4 %
Registers                   28.62       22.2 %
Combinational logic         13.05       10.1 %
Fill, decap, taps and ties  0.00        0.0 %
Total                       128.91      100.0 %
==========================  ==========  =======

The unit of an instance is the first component of its name where that
starts with ``u_``. Synthesis kept the hierarchy in the names of the
registers and clock gates but named the combinational cells ``_N_``, so
these stand in a row of their own, 6.03 mW in the base grade and 6.56 mW
in the full-rate grade, and the rows of the units hold their registers,
clock gates and macros. The cells that the flow inserted (clock tree, hold
buffers, the buffers of the repairs, spares, fill and taps) stand in the
row *Inserted by the flow*. A split of the combinational logic by unit
needs the connectivity that ``make cell-units`` reads, which the script
does not. The units of the base grade, in mW:

==============================  ==========  ==========  ======  =====  ====  =========  =====  =========  ======
Unit (mW)                       Macro view  Macro est.  Spares  Clock  Hold  Registers  Comb.  Fill etc.  Total
==============================  ==========  ==========  ======  =====  ====  =========  =====  =========  ======
``u_table``                     37.02       31.20       --      --     --    4.63       --     --         72.84
``u_desc``                      --          --          --      0.02   --    9.11       --     --         9.13
``u_walker``                    --          --          --      0.02   --    8.26       --     --         8.27
``u_ingress``                   --          --          --      0.00   --    2.00       --     --         2.00
``u_hash``                      --          --          --      0.02   --    0.71       --     --         0.72
``u_regs``                      --          --          --      0.00   --    0.63       --     --         0.63
``u_apb``                       --          --          --      --     --    0.12       0.00   0.00       0.12
``u_mbist``                     --          --          --      --     --    0.04       --     --         0.04
``u_rules``                     --          --          --      --     --    0.02       --     --         0.02
``u_core_reset_sync``           --          --          --      --     --    0.01       0.00   0.00       0.01
Synthesis, no unit in the name  --          --          --      --     --    --         6.03   --         6.03
Inserted by the flow            --          --          0.10    9.17   0.44  --         5.63   --         15.34
Total                           37.02       31.20       0.10    9.24   0.44  25.51      11.65  0.00       115.15
==============================  ==========  ==========  ======  =====  ====  =========  =====  =========  ======

The units of the full-rate grade, in mW:

==============================  ==========  ==========  ======  =====  ====  =========  =====  =========  ======
Unit (mW)                       Macro view  Macro est.  Spares  Clock  Hold  Registers  Comb.  Fill etc.  Total
==============================  ==========  ==========  ======  =====  ====  =========  =====  =========  ======
``u_table``                     41.19       35.04       --      --     --    5.19       --     --         81.42
``u_desc``                      --          --          --      0.03   --    10.25      --     --         10.28
``u_walker``                    --          --          --      0.02   --    9.24       --     --         9.26
``u_ingress``                   --          --          --      0.00   --    2.24       --     --         2.24
``u_hash``                      --          --          --      0.02   --    0.79       --     --         0.81
``u_regs``                      --          --          --      0.01   --    0.70       --     --         0.71
``u_apb``                       --          --          --      --     --    0.13       0.00   0.00       0.13
``u_mbist``                     --          --          --      --     --    0.04       --     --         0.04
``u_rules``                     --          --          --      --     --    0.02       --     --         0.02
``u_core_reset_sync``           --          --          --      --     --    0.01       0.00   0.00       0.01
Synthesis, no unit in the name  --          --          --      --     --    --         6.56   --         6.56
Inserted by the flow            --          --          0.11    10.33  0.49  --         6.49   --         17.43
Total                           41.19       35.04       0.11    10.41  0.49  28.62      13.05  0.00       128.91
==============================  ==========  ==========  ======  =====  ====  =========  =====  =========  ======

Each macro view states the same internal power, 2.87 mW in the base grade
and 3.22 mW in the full-rate grade, whatever the probability that its
``ce_in`` is 1 (0.60 to 0.66 in either grade). The view thus charges a
clock energy in every cycle. A macro clock gated by ``ce_in`` would save
about (1 - P) x internal, the sum of which is 12.93 mW in the base grade and
14.49 mW in the full-rate grade, 11.2 % of each total and 37.5 % of the
views' internal power. The estimate leaves the fixed estimates as they are.
The macros of the base grade:

================================================  =======  =============  ============  =======================
Macro                                             Size     Internal (mW)  P(ce_in = 1)  (1 - P) x internal (mW)
================================================  =======  =============  ============  =======================
``u_table.g_way[0].u_way.u_destination.u_macro``  256x128  2.872          0.664         0.966
``u_table.g_way[0].u_way.u_source.u_macro``       256x128  2.872          0.664         0.966
``u_table.g_way[0].u_way.u_state.u_macro``        256x64   2.873          0.664         0.965
``u_table.g_way[1].u_way.u_destination.u_macro``  256x128  2.873          0.626         1.075
``u_table.g_way[1].u_way.u_source.u_macro``       256x128  2.873          0.626         1.075
``u_table.g_way[1].u_way.u_state.u_macro``        256x64   2.873          0.626         1.075
``u_table.g_way[2].u_way.u_destination.u_macro``  256x128  2.873          0.611         1.117
``u_table.g_way[2].u_way.u_source.u_macro``       256x128  2.873          0.611         1.117
``u_table.g_way[2].u_way.u_state.u_macro``        256x64   2.873          0.611         1.116
``u_table.g_way[3].u_way.u_destination.u_macro``  256x128  2.872          0.598         1.153
``u_table.g_way[3].u_way.u_source.u_macro``       256x128  2.872          0.598         1.153
``u_table.g_way[3].u_way.u_state.u_macro``        256x64   2.873          0.599         1.153
Total                                             --       34.470         --            12.932
================================================  =======  =============  ============  =======================

The macros of the full-rate grade:

================================================  =======  =============  ============  =======================
Macro                                             Size     Internal (mW)  P(ce_in = 1)  (1 - P) x internal (mW)
================================================  =======  =============  ============  =======================
``u_table.g_way[0].u_way.u_destination.u_macro``  256x128  3.218          0.663         1.083
``u_table.g_way[0].u_way.u_source.u_macro``       256x128  3.218          0.663         1.083
``u_table.g_way[0].u_way.u_state.u_macro``        256x64   3.218          0.664         1.082
``u_table.g_way[1].u_way.u_destination.u_macro``  256x128  3.218          0.626         1.205
``u_table.g_way[1].u_way.u_source.u_macro``       256x128  3.218          0.626         1.205
``u_table.g_way[1].u_way.u_state.u_macro``        256x64   3.218          0.626         1.204
``u_table.g_way[2].u_way.u_destination.u_macro``  256x128  3.218          0.611         1.251
``u_table.g_way[2].u_way.u_source.u_macro``       256x128  3.218          0.611         1.251
``u_table.g_way[2].u_way.u_state.u_macro``        256x64   3.218          0.612         1.250
``u_table.g_way[3].u_way.u_destination.u_macro``  256x128  3.218          0.599         1.292
``u_table.g_way[3].u_way.u_source.u_macro``       256x128  3.218          0.599         1.292
``u_table.g_way[3].u_way.u_state.u_macro``        256x64   3.218          0.599         1.291
Total                                             --       38.615         --            14.488
================================================  =======  =============  ============  =======================

3.2 Power by group and unit, release 1.5
----------------------------------------

Release 1.5 clocks each table macro through a clock gate of its own on
the macro's chip enable (specification, section 15). The tables below
come from the whole sign-off runs with ``--record`` of release 1.5 on each
grade's final layout (run record *Release 1.5 power recovery*), set
against the release 1.4 runs of section 3.1 by ``make power-split`` with
``POWER_BEFORE`` naming the release 1.4 run. The base grade draws
100.76 mW, 14.39 mW (12.5 %) less than release 1.4, against a goal of
103.6 mW:

==========================  ===========  ==========  ===========  =======
Group                       Before (mW)  After (mW)  Change (mW)  Change
==========================  ===========  ==========  ===========  =======
Macros, view energy         37.02        23.64       -13.38       -36.1 %
Macros, fixed estimate      31.20        31.20       +0.00        +0.0 %
Spare cells                 0.10         0.10        -0.00        -2.5 %
Clock tree and clock gates  9.24         9.16        -0.08        -0.9 %
Hold buffers                0.44         0.31        -0.13        -28.6 %
Registers                   25.51        25.33       -0.17        -0.7 %
Combinational logic         11.65        11.02       -0.64        -5.5 %
Fill, decap, taps and ties  0.00         0.00        -0.00        -11.1 %
Total                       115.15       100.76      -14.39       -12.5 %
==========================  ===========  ==========  ===========  =======

The full-rate grade draws 112.59 mW, 16.33 mW (12.7 %) less, against a
goal of 116.0 mW:

==========================  ===========  ==========  ===========  =======
Group                       Before (mW)  After (mW)  Change (mW)  Change
==========================  ===========  ==========  ===========  =======
Macros, view energy         41.19        26.28       -14.91       -36.2 %
Macros, fixed estimate      35.04        35.04       +0.00        +0.0 %
Spare cells                 0.11         0.11        -0.00        -0.1 %
Clock tree and clock gates  10.41        10.24       -0.17        -1.6 %
Hold buffers                0.49         0.21        -0.29        -58.4 %
Registers                   28.62        28.13       -0.48        -1.7 %
Combinational logic         13.05        12.58       -0.47        -3.6 %
Fill, decap, taps and ties  0.00         0.00        +0.00        +0.0 %
Total                       128.91       112.59      -16.33       -12.7 %
==========================  ===========  ==========  ===========  =======

The macro views' part of the saving is 13.38 mW in the base grade and
14.91 mW in the full-rate grade: their clock pins now toggle only in the
60 to 66 % of the cycles that access them. The logic's part is 1.01 and
1.42 mW, most of it in the hold buffers and the combinational logic,
which a new layout places and repairs afresh. A compiled SRAM gates its own
internal clock on its chip enable, so in silicon the macros' part of the
saving would be smaller than the views give. The twelve gates themselves
count in the clock group. Leakage stays at 1.56 and 1.57 mW.

The units of the base grade, in mW:

==============================  ==========  ==========  ======  =====  ====  =========  =====  =========  ======
Unit (mW)                       Macro view  Macro est.  Spares  Clock  Hold  Registers  Comb.  Fill etc.  Total
==============================  ==========  ==========  ======  =====  ====  =========  =====  =========  ======
``u_table``                     23.64       31.20       --      0.13   --    4.55       --     --         59.51
``u_desc``                      --          --          --      0.02   --    9.12       --     --         9.14
``u_walker``                    --          --          --      0.02   --    8.16       --     --         8.18
``u_ingress``                   --          --          --      0.00   --    1.99       --     --         1.99
``u_hash``                      --          --          --      0.02   --    0.70       --     --         0.72
``u_regs``                      --          --          --      0.00   --    0.63       --     --         0.63
``u_apb``                       --          --          --      --     --    0.12       0.00   0.00       0.12
``u_mbist``                     --          --          --      --     --    0.04       --     --         0.04
``u_rules``                     --          --          --      --     --    0.02       --     --         0.02
``u_core_reset_sync``           --          --          --      --     --    0.01       0.00   0.00       0.01
Synthesis, no unit in the name  --          --          --      --     --    --         5.32   --         5.32
Inserted by the flow            --          --          0.10    8.97   0.31  --         5.69   --         15.08
Total                           23.64       31.20       0.10    9.16   0.31  25.33      11.02  0.00       100.76
==============================  ==========  ==========  ======  =====  ====  =========  =====  =========  ======

The units of the full-rate grade, in mW:

==============================  ==========  ==========  ======  =====  ====  =========  =====  =========  ======
Unit (mW)                       Macro view  Macro est.  Spares  Clock  Hold  Registers  Comb.  Fill etc.  Total
==============================  ==========  ==========  ======  =====  ====  =========  =====  =========  ======
``u_table``                     26.28       35.04       --      0.16   --    5.06       --     --         66.53
``u_desc``                      --          --          --      0.03   --    10.03      --     --         10.06
``u_walker``                    --          --          --      0.02   --    9.12       --     --         9.13
``u_ingress``                   --          --          --      0.00   --    2.24       --     --         2.24
``u_hash``                      --          --          --      0.02   --    0.79       --     --         0.80
``u_regs``                      --          --          --      0.01   --    0.71       --     --         0.71
``u_apb``                       --          --          --      --     --    0.13       0.00   0.00       0.13
``u_mbist``                     --          --          --      --     --    0.04       --     --         0.04
``u_rules``                     --          --          --      --     --    0.02       --     --         0.02
``u_core_reset_sync``           --          --          --      --     --    0.01       0.00   0.00       0.01
Synthesis, no unit in the name  --          --          --      --     --    --         6.09   --         6.09
Inserted by the flow            --          --          0.11    10.01  0.21  --         6.49   --         16.82
Total                           26.28       35.04       0.11    10.24  0.21  28.13      12.58  0.00       112.59
==============================  ==========  ==========  ======  =====  ====  =========  =====  =========  ======


4. Supply model
===============

4.1 Bumps
---------

The bumps follow the chip's bump grid. Each rail has bumps on a 50 um
pitch, and VDD and VSS are staggered by half a pitch in both directions,
with the grid centred on the die. The positions below count from the die's
lower left corner.

========================  =======================  =======================
Item                      VDD                      VSS
========================  =======================  =======================
Pitch                     50 um in x and y         50 um in x and y
Footprint                 16 x 16 um               16 x 16 um
First bump (centre)       (41.103, 8.510) um       (16.103, 33.510) um
Bumps                     6 x 3 = 18               6 x 3 = 18
M9 straps under a bump    3                        3, or 2 in the east
                                                   column
Feed points               162                      153
========================  =======================  =======================

4.2 Feed points
---------------

``scripts/bump_sources.tcl`` reads the M9 straps of each net from the final
DEF, lays the bump grid over the die and writes
``signoff/cedrela_fg.power.toml``, which the sign-off configuration
includes. Each bump feeds every M9 strap of its net under its footprint, at
three points spread along the strap inside the footprint. Each feed point
is an ideal source at 0.70 V on VDD and at 0 V on VSS, 1.6 um square on its
strap. The block's own M9 pins are not fed, only the feed points.

The mean currents below follow from the total power of section 3 at
0.70 V. The largest segment current comes from the analysis logs of the
same run (``ir/VDD.log`` and ``ir/VSS.log``).

==================================  ===========  ===========
Current                             VDD          VSS
==================================  ===========  ===========
Whole rail                          164.4 mA     164.4 mA
Mean for each bump                  9.13 mA      9.13 mA
Mean for each feed point            1.01 mA      1.07 mA
Largest in one grid segment         2.25 mA      2.33 mA
==================================  ===========  ===========

5. Grid
=======

5.1 Straps
----------

The grid of the final layout is listed below. The pitch is the distance
between two straps of the same net, and the two nets alternate. Resistance
per square comes from the sign-off drop script (``ir/VDD.tcl``, which sets
``::so::ohms`` for each layer and via), and resistance per um is that of
one strap.

=========  ===========  =====  =======  =======  =======  =======  ==========================
Layer      Direction    Width  Spacing  Pitch    Ohm per  Ohm per  Where
                        (um)   (um)     (um)     square   um
=========  ===========  =====  =======  =======  =======  =======  ==========================
M1, M2     horizontal   0.018  --       0.54     1.268,   27.9     every row boundary, M1
                                                 0.832    (both)   and M2 joined all along
M5         vertical     0.12   0.072    5.4      0.463    3.86     whole core, 56 a net
M5         vertical     0.12   0.072    2.7      0.463    3.86     central channel, 9 a net
M5         vertical     0.12   0.072    --       0.463    3.86     one pair inside each row end
                                                                   of ways 0, 1 and 3
M5         vertical     0.12   0.072    2.16     0.463    3.86     each 256x128 macro, 7 a net
M5         vertical     0.12   0.072    1.08     0.463    3.86     each 256x64 macro, 14 a net
M6         horizontal   0.288  0.096    4.32     0.380    1.32     whole core, 32 a net
M7         vertical     0.544  0.2      10.8     0.401    0.737    whole core, 28 a net
M7         vertical     0.544  0.2      5.4      0.401    0.737    state columns and central
                                                                   channel, 5 VDD and 10 VSS
M8         horizontal   1.6    1.0      5.4      0.401    0.251    whole core, 25 VDD and
                                                                   26 VSS
M9         vertical     1.6    1.0      5.4      0.401    0.251    whole core, 56 a net,
                                                                   the block's supply pins
=========  ===========  =====  =======  =======  =======  =======  ==========================

The added M7 straps over the state columns were meant at 5.4 um for both
nets. Five of the VDD straps would have overlapped regular VSS straps and
were not drawn, so over the state columns and the central channel
(x = 124.632 to 182.554 um) VDD has 10 M7 straps and VSS 15 (final DEF of
commit ``69f75db``).

The way channels' rows end 2.16 um from the macros, and the global M5
pitch left up to 4.9 um of rail before the first pair at some of those
ends. A pair just inside each such row end feeds them (section 9).

5.2 Vias
--------

The vias between the straps are listed below. The resistance of a crossing
is that of one cut divided by the number of cuts.

=============  =========================  ===========  ========  =============
Connection     Cuts at a crossing         Cut pitch    Ohm per   Ohm per
                                          (um)         cut       crossing
=============  =========================  ===========  ========  =============
M1 to M2       one row along the rail     0.036        17.2      negligible
M2 to M5       3 on V2, 2 on V3, 2 on V4  0.036,       17.2,     20.2
                                          0.052,       17.2,
                                          0.058        11.8
M5 to M6       2 bars of 0.024 x 0.288    0.058        11.8      5.9
M6 to M7       4 x 7                      0.078, set   8.2       0.29
M7 to M8       21 x 7                     0.078        8.2       0.056
M8 to M9       14 x 14                    0.114, set   6.3       0.032
=============  =========================  ===========  ========  =============

The cut pitches marked as set are given to the grid generator, because its
default arrays on V6 and V8 break the kit's via spacing.

5.3 Power density
-----------------

The band between the macro row and the north edge holds the walker, the
hash and the key pipeline, under the 1,442 north pins. The macro row holds
the twelve macros and the logic of their channels. The densities below sum
the power of each instance (``power/instances.tsv``, whole sign-off run on
commit ``e65e613``) by its position in that run's final DEF. They are the
figures from which the pitches of section 5.4 were set, and were not
recomputed for the closure layout.

=============================================  =========  ======  ==========
Region                                         Area       Power   Density
                                               (um2)      (mW)    (W/mm2)
=============================================  =========  ======  ==========
North band, y = 88.56 to 139.86 um             15,538     36.68   2.36
Top of the north band, above y = 116.51 um     7,072      18.16   2.57
Macro row band, macros at the estimates        26,169     44.06   1.68
Macro row band as signed off                   26,169     81.01   3.10
Logic of the macro row band                    12,125     12.86   1.06
Central channel                                2,115      3.47    1.64
One 256x128 macro at 3.0 mW                    1,404      3.00    2.14
One 256x64 macro at 1.8 mW                     702        1.80    2.56
=============================================  =========  ======  ==========

The line y = 116.51 um is the top edge of the footprints of the highest
VDD bumps. The top of the north band is fed only from below on VDD.

5.4 Pitch of M5 and M6
----------------------

The north band draws 2.36 W/mm2 and its top 2.57 W/mm2, against 1.68 W/mm2
for the macro row band with the macros at the specification's estimates.
Apart from the macros themselves, the north band is the densest part of the
die, and its top rows lie farthest from the VDD bumps. It therefore needs
at least the local grid of the macro row. The first grid had M5 at 10.8 um
over the whole core and M6 at 8.64 um over the north band, twice the final
pitches, to leave room for the routes of the north pins.

The local grid carries the current of the cells from the rails up to M7.
Its drop can be estimated level by level from the current density
*J* = *D* / *V*, where *D* is the power density and *V* = 0.70 V. A strap
of pitch *p* collects *J* *p* per um of its length. Fed at both ends over a
length *L*, it drops *J* *p* *r* *L*\ :sup:`2` / 8 at its middle, where *r*
is its resistance per um. The via array at a crossing of straps of pitches
*p*\ :sub:`1` and *p*\ :sub:`2` carries *J* *p*\ :sub:`1` *p*\ :sub:`2`.

The table gives these terms at 2.57 W/mm2 for the first grid (M5 10.8 um,
M6 8.64 um, M8 10 um) and for the final grid (M5 5.4 um, M6 4.32 um, M8
5.4 um).

==================================  ===============  =========  =========
Level                               Current, final   First      Final
                                    grid             grid (mV)  grid (mV)
==================================  ===============  =========  =========
Rails between two M5 straps         2.0 uA per um    0.81       0.20
Via stack from M2 to M5             10.7 uA          0.43       0.22
M5 strap between two M6 straps      19.8 uA per um   1.43       0.18
Via from M5 to M6                   85.6 uA          2.02       0.51
M6 strap between two M7 straps      15.9 uA per um   0.61       0.31
Via from M6 to M7                   171 uA           0.10       0.05
M7 strap between two M8 straps      39.6 uA per um   0.37       0.11
Sum                                 --               5.8        1.6
==================================  ===============  =========  =========

The via from M5 to M6, with only two cuts, and the M5 strap are the largest
terms of the first grid. The via term grows with the product of the M5 and
M6 pitches and the strap term with the M5 pitch times the square of the M6
pitch, so halving both pitches cuts them by four and by eight. M5 was
therefore set to the stock pitch of 5.4 um over the whole core and M6 to
the macro row's 4.32 um.

The spreading from the bumps over M8 and M9 adds to the local drop. With
the M9 straps of one net at a pitch of 5.4 um, the M8 and M9 mesh acts as a
sheet of 0.401 x 5.4 / 1.6 = 1.35 ohm per square for each net (2.51 at the
first grid's 10 um). A bump that feeds a 50 x 50 um cell at 2.57 W/mm2
then drops about 1.4 mV to the cell's edge (2.5 mV at 10 um), taking the
cell and the footprint as discs of the same areas. The estimate of 8.3 mV
before and 3.0 mV after is about half of the worst 25 x 20 um tile above
y = 120 um, which measured 16.7 and 5.2 mV (run record *Power grid against
bump-fed drop*), because the top of the band lies beyond the last VDD bump
row and is fed from one side. It follows the change closely, a factor of
2.8 against the measured 3.2.

Halving M5 and M6 once more would save about 1 mV of local drop, against
a measured worst drop of 6.12 mV on VDD in that run (commit ``e65e613``)
and a limit of 16.8 mV. It would also double the share of each layer that the straps cover in the band,
from 5.8 % to 11.6 % on M5 and from 15.6 % to 31 % on M6, where the pins'
routes run. Global routing had shown those routes to take under a tenth of
M5 and a fifth of M6 in the north band. The pitches were left at 5.4 and
4.32 um.

5.5 Denser parts
----------------

The grid is denser in the places below.

* The macros' supply pins are M4 bars across their width, reached by M5
  straps over each macro that join the core grid's M6. Each 256x128
  macro has seven M5 straps of each net at 2.16 um, and each 256x64 macro
  fourteen at 1.08 um, because it draws more power for its area (2.56
  against 2.14 W/mm2 at the estimates). The straps keep 1 um from both
  sides of each macro, so that the signal pins' edge stays open.
* The central channel holds the select, merge, bypass, aging and valid
  logic and the clock root, the densest logic of the macro row
  (1.64 W/mm2), and has M5 at 2.7 um.
* M7 is at half its pitch over the two columns of state macros and the
  central channel between them, which draw the most power for their area
  in the macro row.
* M8 and M9 are at 5.4 um, the least that two straps of 1.6 um with 1.0 um
  between them take (5.2 um). Each 16 um bump footprint then covers three
  straps of its net.

6. Drop
=======

6.1 At 1.0 times virus power
----------------------------

The drops below come from the whole sign-off run on commit ``69f75db``
(``ir/VDD.log`` and ``ir/VSS.log``, "Worstcase IR drop", and the report's
``ir`` items). They rest on the estimated macro power.

=====  =========  =======  =========  ==========================  ==================
Rail   Worst      Worst    Average    Worst instance              Location (um)
       (mV)       (%)      (mV)
=====  =========  =======  =========  ==========================  ==================
VDD    4.35       0.62     1.83       ``clkbuf_leaf_9__014924_``  (216.756, 130.950),
                                                                  top of the north
                                                                  band
VSS    5.31       0.76     1.91       ``clkbuf_leaf_129_clk``     (276.534, 9.180),
                                                                  foot of the way 3
                                                                  channel
=====  =========  =======  =========  ==========================  ==================

Both rails pass the limit of 2.4 % (16.8 mV) with more than half of it to
spare.

6.2 At 1.25 times virus power
-----------------------------

The 1.25 times figures are scaled from the 1.0 times run, not analysed
separately. The analysis is static. Each instance draws a constant current,
its power averaged over the window divided by the fixed supply of 0.70 V,
and the grid is a network of fixed resistors fed by ideal sources. The drop
at every node is therefore linear in the currents, so 1.25 times the power
of every instance gives 1.25 times every current and every drop, at the
same places. The scaling holds as long as the extra power is spread in the
same proportions as in the run. A workload that raises one region alone
needs a run of its own.

=====  ==========  ==========  ==============
Rail   Drop (mV)   Drop (%)    Limit
=====  ==========  ==========  ==============
VDD    5.44        0.78        3 %, 21.0 mV
VSS    6.64        0.95        3 %, 21.0 mV
=====  ==========  ==========  ==============

6.3 Release 1.1
---------------

Release 1.1 (whole sign-off run on commit ``0fe0553``) keeps the grid, the
bumps and the placement of release 1.0 and changes the clock tree around
the clock gates and the hold buffers. Its drops are given below. Power under
the virus was 115.03 mW, against 115.06 mW.

=====  =========  =======  =========  ==============  ==============  ==========================
Rail   Worst      Worst    Average    At 1.25 x       At 1.25 x       Worst instance, location
       (mV)       (%)      (mV)       (mV)            (%)             (um)
=====  =========  =======  =========  ==============  ==============  ==========================
VDD    4.65       0.66     1.83       5.81            0.83            ``clkbuf_2_2__f__014917_``,
                                                                      (205.902, 86.670), just
                                                                      above the way 2 macros
VSS    5.76       0.82     1.91       7.20            1.03            ``rebuffer4922``,
                                                                      (276.480, 9.180), foot of
                                                                      the way 3 channel
=====  =========  =======  =========  ==============  ==============  ==========================

The worst VSS point lies where it lay in release 1.0, and the worst VDD
point moved from the top of the north band to a clock buffer of a gated
subtree above the macro row. The maps and regions of sections 7 and 8 are
those of release 1.1.

6.4 Release 1.2
---------------

Release 1.2 is a functional ECO on the release 1.1 layout, which adds
556 cells and removes 4, most of them over the registers unit at the west
end of the north band and at the rules stage (run record *Release 1.2
patch at its rectification points*). The grid and bumps are unchanged. The
whole sign-off run on commit ``4d87249`` gave the drops below, with power
under the virus at 115.28 mW.

=====  =========  =======  =========  ==============  ==============  ==========================
Rail   Worst      Worst    Average    At 1.25 x       At 1.25 x       Worst instance, location
       (mV)       (%)      (mV)       (mV)            (%)             (um)
=====  =========  =======  =========  ==============  ==============  ==========================
VDD    4.66       0.67     1.84       5.83            0.83            ``clkbuf_2_2__f__014917_``,
                                                                      (205.902, 86.670)
VSS    5.76       0.82     1.91       7.20            1.03            fill cell at (276.480,
                                                                      9.180), foot of the way 3
                                                                      channel
=====  =========  =======  =========  ==============  ==============  ==========================

The worst points are those of release 1.1. The patch adds 0.25 mW and
lies away from both, so the maps of section 7 were not drawn again. The
first release 1.2 layout, which copied whole cones (1,919 cells added),
gave the same worst points with 4.66 and 5.76 mV at 115.33 mW.

6.5 Full-rate grade
-------------------

The full-rate grade (840 ps) is a layout of its own with the same
outline, grid and bumps (run record *Full-rate grade at 840 ps*). Its
macros count 3.37 mW for each 256x128 and 2.02 mW for each 256x64, the
base grade's estimates scaled by 941/840, and its virus run is the same
bench run at the full-rate period. The whole sign-off run on commit
``6b097b1`` gave the power and drops below, beside release 1.2's.

Power under the virus is 128.82 mW, against 115.28 mW for release 1.2
(whole run on commit ``4d87249``). Of it the macros take 76.19 mW, the
clock tree 10.25 mW and leakage 1.57 mW.

=====  =========  =======  =========  ==============  ==============  ==========================
Rail   Worst      Worst    Average    At 1.25 x       At 1.25 x       Worst instance, location
       (mV)       (%)      (mV)       (mV)            (%)             (um)
=====  =========  =======  =========  ==============  ==============  ==========================
VDD    5.35       0.76     2.05       6.69            0.96            fill cell at (211.572,
                                                                      127.710), top of the
                                                                      north band
VSS    5.97       0.85     2.14       7.46            1.07            ``clkbuf_leaf_103_clk``,
                                                                      (281.286, 5.400), foot of
                                                                      the way 3 channel
=====  =========  =======  =========  ==============  ==============  ==========================

Both rails keep more than half of the 2.4 % limit (16.8 mV) at 1.0 times
virus power. Power is 12 % above the base grade's, the VSS drop 4 % and
the VDD drop 15 %. The worst VSS point stands at the foot of the way 3
channel, as in the base grade, and the worst VDD point moved from above
the way 2 macros to the top of the north band, over the walker. The maps
of section 7 are those of the base grade and were not drawn for the
full-rate layout.

6.6 Release 1.4
---------------

From release 1.4 each grade is a layout of its own from the release 1.3
RTL with 1,147 spare cells and 37 tie cells on a grid over the north band
and the macro channels, and the release 1.4 walker rule is a metal-only
change on it (run records *Spare cells and base-layer databases* and
*Release 1.4 metal-only change*). The grid and bumps are those of the
earlier releases. The spares count in power and drop like any cell: idle,
with their inputs tied, they draw leakage alone, and the spare flip-flops
load the clock tree. The whole sign-off runs on commit ``f0c7cb0`` gave
the figures below.

=====================  =========  =======  =========  ==============  ==============  ============================
Grade, rail            Worst      Worst    Average    At 1.25 x       At 1.25 x       Worst instance, location
                       (mV)       (%)      (mV)       (mV)            (%)             (um)
=====================  =========  =======  =========  ==============  ==============  ============================
Base, VDD              4.87       0.70     1.84       6.08            0.87            fill cell at (115.020,
                                                                                      136.350), top of the band
Base, VSS              5.29       0.76     1.91       6.61            0.94            ``rebuffer3755``, (221.427,
                                                                                      2.700), foot of the way 2
                                                                                      channel
Full rate, VDD         5.27       0.75     2.06       6.59            0.94            ``clkbuf_0__015002_``,
                                                                                      (114.480, 136.350)
Full rate, VSS         5.76       0.82     2.14       7.20            1.03            way 3 destination macro,
                                                                                      (296.666, 44.064)
=====================  =========  =======  =========  ==============  ==============  ============================

Power under the virus is 115.15 mW in the base grade (macros 68.22 mW,
clock tree 9.24 mW, leakage 1.56 mW) and 128.91 mW in the full-rate
grade (76.23, 10.41 and 1.57 mW), against 115.28 and 128.82 mW for
releases 1.2 and 1.3. The base-layer databases before the change read
the same drops within 0.02 mV and 115.17 and 128.94 mW. The patches (29
and 19 spares) lie in the north band, away from every worst point. Both
grades keep at least 65 % of the 2.4 % limit at 1.0 times virus power.
The maps of section 7 are those of release 1.1 and were not drawn for the
release 1.4 layouts.

6.7 Release 1.5
---------------

From release 1.5 each grade is a new layout from the release 1.5 RTL on
the same grid, bumps and spare plan. The whole sign-off runs with
``--record`` on the final layouts gave the figures below. The average is
the mean drop over every supply pin of the voltage report.

=====================  =========  =======  =========  ==============  ==============  ============================
Grade, rail            Worst      Worst    Average    At 1.25 x       At 1.25 x       Worst instance, location
                       (mV)       (%)      (mV)       (mV)            (%)             (um)
=====================  =========  =======  =========  ==============  ==============  ============================
Base, VDD              5.24       0.75     1.57       6.55            0.94            ``clkbuf_leaf_4__014999_``,
                                                                                      (98.766, 95.310)
Base, VSS              4.61       0.66     1.60       5.76            0.82            ``clkbuf_leaf_158_clk``,
                                                                                      (223.722, 6.480)
Full rate, VDD         4.95       0.71     1.78       6.19            0.88            ``clkbuf_leaf_0__015000_``,
                                                                                      (114.156, 119.610)
Full rate, VSS         5.39       0.77     1.79       6.74            0.96            ``_052908_``, (203.850,
                                                                                      2.700)
=====================  =========  =======  =========  ==============  ==============  ============================

The lower power moved the worst points from the fill and macros of
release 1.4 to clock buffers, and the worst drop of each grade fell by
0.05 mV (base) and 0.37 mV (full rate). Both grades keep at least 68 % of
the 2.4 % limit at 1.0 times virus power. The maps of section 7 were not
drawn for the release 1.5 layouts.

6.8 Release 1.6
---------------

Release 1.6 adds a synchronizer on ``mbist_mode`` and lays out each grade
again on the same grid, bumps and spare plan, with the clock root and the
input port buffers beside their pins. The whole sign-off runs with
``--record`` on the final layouts gave the figures below.

=====================  =========  =======  =========  ==============  ==============  ============================
Grade, rail            Worst      Worst    Average    At 1.25 x       At 1.25 x       Worst instance, location
                       (mV)       (%)      (mV)       (mV)            (%)             (um)
=====================  =========  =======  =========  ==============  ==============  ============================
Base, VDD              4.55       0.65     1.58       5.69            0.81            ``FILLER_324_1769``,
                                                                                      (97.740, 89.910)
Base, VSS              4.79       0.68     1.59       5.99            0.86            ``clkbuf_leaf_125_clk``,
                                                                                      (222.372, 7.560)
Full rate, VDD         5.05       0.72     1.77       6.31            0.90            ``FILLER_483_2265``,
                                                                                      (124.578, 132.570)
Full rate, VSS         5.82       0.83     1.81       7.28            1.04            ``load_slew7430``, (220.698,
                                                                                      2.700)
=====================  =========  =======  =========  ==============  ==============  ============================

Power is 100.69 mW in the base grade and 112.76 mW in the full-rate grade,
against 100.76 and 112.59 mW in release 1.5. The synchronized mode net is
constant under the virus, so the change adds no switching power of its
own, and the layouts differ from release 1.5's by placement and repair.
Both grades keep at least 65 % of the 2.4 % limit at 1.0 times virus
power. The maps of section 7 were not drawn for the release 1.6 layouts.

7. Drop maps
============

The maps below show the worst drop in each 10 um tile of the die at 1.0
times virus power, from the node voltages of the release 1.1 sign-off run
(section 6.3). Grey
tiles hold no node (each macro is a single node at its centre), white
frames are the macros, dots are the bumps' feed points and red frames the
ten worst tiles. ``scripts/ir_map.py`` draws them, and ``make
ir-report-maps`` writes them here from the sign-off run in ``build``.

.. figure:: cedrela_fg_drop_vdd.png
   :alt: VDD drop map

   VDD drop, 0.34 to 4.65 mV (``make ir-report-maps``, sign-off run on
   commit ``0fe0553``).

.. figure:: cedrela_fg_drop_vss.png
   :alt: VSS drop map

   VSS drop, 0.23 to 5.76 mV (``make ir-report-maps``, sign-off run on
   commit ``0fe0553``).

The VDD bumps' rows stand at y = 8.5, 58.5 and 108.5 um and the VSS rows
at 33.5, 83.5 and 133.5 um, so the top rows of the north band are the part
of the core farthest from VDD and the feet of the channels the part
farthest from VSS. The maps follow that pattern.

8. Worst regions
================

The ten worst tiles of each rail are listed below, each by its south-west
corner in um, with the cells in it by unit (``make cell-units`` on the
final DEF), the count of clock buffers and the macro edge it touches.

The ten worst VDD tiles are these.

====  =======  =====  ====  ======================  ======================================  =======  ==========
Rank  Tile     Worst  Mean  Worst node              Cells by unit                           Clock    Macro edge
      (um)     (mV)   (mV)                                                                  buffers
====  =======  =====  ====  ======================  ======================================  =======  ==========
1     200,80   4.65   2.82  clock buffer (BUFx12f)  u_desc 208, u_table 11, way 2 9         9        way 2 src
2     100,130  4.34   2.88  clock buffer (BUFx16f)  u_walker 186, u_ingress 142, u_desc 22  3        --
3     210,130  4.32   2.84  clock buffer (BUFx16f)  u_walker 198, u_ingress 112             5        --
4     110,130  4.27   3.14  clock buffer (BUFx12)   u_walker 180, u_ingress 145, u_desc 33  3        --
5     210,30   4.18   2.47  clock buffer (BUFx24)   way 2 121, u_table 53, way 0 16         2        --
6     170,130  4.18   2.64  fill cell               u_ingress 170, u_walker 154             3        --
7     90,130   4.01   2.65  clock buffer (BUFx16f)  u_walker 238, u_ingress 136             3        --
8     220,120  3.98   2.47  clock buffer (BUFx16f)  u_walker 265, u_desc 7                  5        --
9     120,120  3.97   2.42  clock buffer (BUFx16f)  u_walker 259, u_desc 14                 3        --
10    10,40    3.94   3.94  macro, way 0 source     --                                      0        way 0 src
====  =======  =====  ====  ======================  ======================================  =======  ==========

The ten worst VSS tiles are these.

====  =======  =====  ====  ========================  ================================  =======  ==========
Rank  Tile     Worst  Mean  Worst node                Cells by unit                     Clock    Macro edge
      (um)     (mV)   (mV)                                                              buffers
====  =======  =====  ====  ========================  ================================  =======  ==========
1     270,0    5.76   4.33  fill cell                 way 3 253, u_table 5, way 0 1     2        --
2     200,10   5.16   3.81  clock buffer (BUFx16f)    way 2 161, u_table 109, way 0 13  2        way 2 src
3     280,0    5.16   4.35  AO21x1                    way 3 131                         1        way 3 dst
4     290,40   5.11   5.11  macro, way 3 destination  --                                0        way 3 dst
5     220,0    4.85   3.96  clock buffer (BUFx10)     way 3 122, u_table 8, way 2 4     1        way 2 dst
6     210,0    4.81   4.02  clock buffer (BUFx10)     way 3 191, u_table 16, way 2 11   1        --
7     200,0    4.72   4.10  fill cell                 u_table 77, way 3 43, way 2 37    2        way 2 src
8     220,10   4.72   3.86  INVx2                     way 2 138, u_table 28, way 3 26   1        way 2 dst
9     260,0    4.62   4.01  clock buffer (BUFx10)     way 3 241, way 0 2, u_regs 1      1        way 3 src
10    180,110  4.44   2.31  clock buffer (BUFx16f)    u_walker 248, u_desc 2            3        --
====  =======  =====  ====  ========================  ================================  =======  ==========

Eight of the ten worst VDD tiles have a clock buffer as their worst node,
and seven lie along the top of the north band, where the header, walker and
descriptor registers sit under several gated clocks. The worst, at 4.65 mV,
is a tile just above the way 2 macros that holds nine clock buffers, most
of them leaves of gated subtrees. Nine of the ten worst VSS tiles lie at
the feet of the way 2 and way 3 channels, 14 to 28 um from the nearest VSS
feed point, among the ways' compare logic. One of them is the node of a
macro, which stands for the macro's whole current at its centre.

9. Hot-spot history
===================

The runs that changed the grid, the tree or the repair are listed below
with the drop that each left. Each run record gives the ten worst tiles of
each rail before and after.

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Run record and change
     - VDD (mV)
     - VSS (mV)
     - Power (mW)
     - Kept
   * - *Power grid against bump-fed drop*, first grid
     - 16.7
     - 16.3
     - 117.2
     - --
   * - *Power grid against bump-fed drop*, M5, M6, M8 and M9 at the final pitches
     - 6.12
     - 7.83
     - 117.7
     - yes
   * - *Power-virus hot spots at the channel edges*, M5 pairs at the row ends
     - 4.53
     - 5.28
     - 117.8
     - yes
   * - *Via stacks over the way channels*, M7 at half pitch over the way channels
     - 4.77
     - 5.14
     - 117.7
     - no
   * - *Padding around the clock buffers*, 10 sites beside each clock buffer
     - 4.55
     - 5.15
     - 117.8
     - no
   * - *Closure layout and its whole sign-off run*, with the hold repair at its cause
     - 4.35
     - 5.31
     - 115.1
     - yes

The two trials that were taken out each moved the worst drop by under
0.3 mV, which is what a rebuilt placement alone moves it, and the work on
hot spots stopped there. The hold repair at its cause removed 9,507 hold
buffers, mostly from the north band, which lowered the power by 2.6 mW and
the VDD drop there.

10. Not analysed
================

The analysis leaves out the items below.

* Current density. Sign-off does not judge it, and the ASAP7 technology
  LEF gives no current limits. The current of every grid segment is in
  ``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` of the sign-off run.
* The macros' own grids. The macros are abstracts without a supply grid of
  their own, so their current enters at their M4 supply pins and the drop
  inside them is not known.
* Dynamic drop. The analysis is static, with each instance at its average
  power over the window, so current peaks within a cycle and the effect of
  decap cells are not seen.
* Glitch power, which the activity from a run without cell delays leaves
  out.
* The drop from the chip's bumps and package down to the M9 straps, whose
  share of the budget is given in *cedrela_fg integration notes*,
  section 7.1.

The figures that rest on the estimated macro power are estimates. They are
listed below.

=====================================================  =========================
Figure                                                 Section
=====================================================  =========================
Macro power, total power and the mean currents         3 and 4.2
Density of the macro row band as signed off            5.3
Drop of VDD and VSS at 1.0 and 1.25 times              6.1 and 6.2
=====================================================  =========================
