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
commit ``e65e613``.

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
sign-off run on commit ``e65e613`` (bench ``FIGURE`` lines).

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
report of the whole sign-off run on commit ``e65e613`` (figures
``*_power_mw`` and ``power/instances.tsv``).

==============================  ==========  ======  ===========================
Group                           Power (mW)  Share   Basis
==============================  ==========  ======  ===========================
Macros, eight 256x128           48.73       41.4 %  24.00 estimate, 24.73
                                                    Liberty
Macros, four 256x64             19.42       16.5 %  7.20 estimate, 12.22
                                                    Liberty
Registers                       25.12       21.3 %  cell Liberty
Combinational logic             15.24       13.0 %  cell Liberty
Clock tree                      9.18        7.8 %   cell Liberty
Total                           117.69      100 %   --
==============================  ==========  ======  ===========================

The macros have no power model, and the specification estimates them at
3.0 mW for each 256x128 macro and 1.8 mW for each 256x64 macro under the
virus. Sign-off adds each estimate to whatever the macro's Liberty view
states. The views carry power tables of their own, which give 2.87 mW of
internal and 0.13 mW of leakage power for each instance in this run. Each
256x128 macro therefore counts 6.05 to 6.19 mW and each 256x64 macro 4.83
to 4.88 mW, and the macros count 68.15 mW in all against 31.2 mW by the
specification's estimates alone. The macro figures, the total and every
drop figure are therefore estimates (section 10).

The Liberty part of the total splits into 65.33 mW of internal, 19.60 mW of
switching and 1.56 mW of leakage power. The 31.2 mW of estimates lie outside
that split.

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
Whole rail                          168.1 mA     168.1 mA
Mean for each bump                  9.34 mA      9.34 mA
Mean for each feed point            1.04 mA      1.10 mA
Largest in one grid segment         2.26 mA      2.33 mA
==================================  ===========  ===========
