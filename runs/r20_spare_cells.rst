.. ============================================================================
.. r20_spare_cells.rst   spare cells and the base-layer databases
.. ============================================================================

=======================================
Spare cells and base-layer databases
=======================================

Release 1.4 lays out both grades anew from the release 1.3 RTL with spare
cells designed in (specification, section 14), so that the walker change
of release 1.4 goes into the metal and via layers alone. This record gives
the trial placements, the review of the spare plan, the layouts that were
signed off and their fingerprints.

1. Trial placements
===================

The first placement of the base grade with spares failed the spare reach
check by far. Registers of every unit but the walker lay up to 99.9 um
from a cluster centre.

.. code-block:: text

   Spare reach u_table    99.9 um (u_table.g_way[0].u_way.key[136]$_DFFE_PP_)
   FAIL register u_apb.access_addr[10]$_DFFE_PP_ lies 61.2 um from the nearest spare cluster

The macro row cuts every row into pieces at the same height, and the
placement script kept one piece for each height, the easternmost, so each
channel cluster and part of every band cluster went into the east end of
its row (cluster 22, planned at x = 32.7 um, stood at 264.9 um). The script
now keeps every row piece with its own origin and places a line of cells
only within 6 um of the cluster's centre. The check then passed with the
worst register 18.9 um from a cluster (base grade, table unit).

A reviewer who had no part in the plan read the specification's spare plan
and ECO method with the trial layouts of both grades (design review P1 to
P3). The patch then planned, on the 105 data pins of walker steps 2 to 8,
needed about 126 AND2 and 35 AO22 cells against 24 and 12 in the six
clusters round the steps' registers. The cluster mix went from four AND2
and two AO22 to five and three (1,147 spares in all), and the ECO method
was changed to enter each step at a few nets (run record *Release 1.4
metal-only change*). The layouts signed off below were made after these
changes.

2. Base-layer databases
=======================

Each grade's layout is synthesis of the release 1.3 RTL (rtl/ with the
release 1.4 difference reversed), floorplan with spares after the taps,
placement, clock tree, routing, finishing and the scripted repair on the
routed database, at the grade's clock. The base grade reads
``constraints/eco.sdc``, which bounds the test-mode reset paths as shift
mode does, as the full-rate grade's flow constraints do. Both grades keep
the floorplan, pins, grid, scan and clock tree settings of release 1.3.
The whole sign-off ran on commit ``2d33988``, whose RTL and bench are
release 1.3's, with ``--record``. Its figures are listed below.

======================================  ====================  ====================
Figure                                  Base grade (941 ps)   Full-rate (840 ps)
======================================  ====================  ====================
Verdict                                 SIGNOFF PASS, 29      SIGNOFF PASS, 29
Setup SS func / shift / mbist (ps)      +96.4 / +666.1 /      +55.2 / +581.7 /
                                        +96.4                 +55.2
Setup TT / FF func (ps)                 +260.6 / +333.0       +182.5 / +242.6
Hold FF func / shift / mbist (ps)       +11.5 / +11.5 /       +10.36 / +10.36 /
                                        +11.5                 +12.5
Hold SS / TT func (ps)                  +27.6 / +20.9         +32.3 / +24.0
Clock skew (sign-off)                   31.5 ps               42.3 ps
Port skew                               16.4 ps               19.5 ps
Power, virus                            115.17 mW             128.94 mW
Drop VDD / VSS                          4.88 / 5.29 mV        5.29 / 5.76 mV
                                        (0.70 / 0.76 %)       (0.76 / 0.82 %)
Placed cells, of them spares and ties   55,749 (1,184)        55,974 (1,184)
Cell area                               8,713.1 um2           8,704.2 um2
Synthesized cells                       44,553                44,877
SLVT share (own check)                  1.38 %                2.45 %
DEF SHA-256                             ``5ae0b213...``       ``a4d21cfe...``
======================================  ====================  ====================

Each DEF was rebuilt in a second build folder from the same commit with
the same SHA-256, which ``eco/base_layers_base.sha256`` and
``eco/base_layers_full_rate.sha256`` record. The ECO stage checks its start
against them before it reads a single net name.

The flow's own figures at the end of the routed repair were +88.9 ps
(base) and +48.3 ps (full rate) at SS. Sign-off's setup at SS is +96.4 ps
against +74.6 ps for release 1.2's layout, which was an ECO on release
1.1, and +55.2 ps against +37.9 ps for release 1.3's full-rate layout.

3. Earlier releases
===================

``make release-1-2`` and ``make release-1-3`` rebuild release 1.2's ECO
layout and release 1.3's full-rate layout from the same commit, under
``build/release_1_2`` and ``build/release_1_3``, from the release 1.3 RTL
that they make by reversing the release 1.4 difference. Both DEFs equal
the signed-off ones (``721b0941...`` and ``37c7880d...``), and release 1.1
rebuilds to its fingerprint on the way.
