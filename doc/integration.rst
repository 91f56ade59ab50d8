.. ============================================================================
.. integration.rst   notes for chip integration
.. ============================================================================

==============================
cedrela_fg integration notes
==============================

1. Block
========

cedrela_fg is a flat hard block. The chip places sixteen copies, one for
each ingress port, each fed by its own ingress pipeline and feeding its own
reassembly stage. All copies share one ``pclk`` and one APB fabric, and each
copy has its own APB select.

The hand-off views are built by ``make handoff`` from a clean checkout
into ``build/views`` and are listed below. The manifest of that folder
names the commit and the layout, and gives each file's size.

==============  ===================================================
View            Content
==============  ===================================================
GDS             merged layout with the kit cells and macros
LEF             abstract with signal pins on M5, obstructions on M1
                to M9, power pins on M9
Liberty         timing views of the func mode at SS and FF, each
                written in a session of its own with one corner
                loaded and no driving cell on the ports
Netlist         scan-inserted Verilog of the final layout
DEF             final layout with placement and routing
SPEF            parasitics of the final layout, for every corner
SDC             one file for each mode (func, shift and mbist) with
                the files it sources, read from the views folder
Scan chains     length, inversion, clock and flop order of each
                chain, traced through the final netlist
==============  ===================================================

ASAP7 has one set of extraction rules, so one SPEF serves the SS, TT and
FF corners. It is the flow's own extraction of the final layout, with the
kit's rules file and via resistances, and the timing views are written
from it. Sign-off extracts the same layout again with the same rules in a
session of its own. On the signed-off layout its SPEF held 8 % less total
capacitance (91.2 against 99.0 pF) and 1.5 % more total resistance over
the same 65,911 nets.

The LEF and the two Liberty views are also committed in ``views/``, and
sign-off holds them equal to the ones just built. ``make handoff-commit``
copies the built ones there after a new layout.

2. Pins
=======

The 1,442 header vector and descriptor pins are on the north edge in the
byte-lane order of the interface document, section 1.1, on M5. The ingress
pipeline and the reassembly stage must keep the same lane order, so that
the chip-level routes to and from the block do not cross. Clocks, resets,
APB, scan, test and memory-test pins are on the south edge. ``clk`` is at
the middle of the south edge, beside ``rst_n``. APB and ``pclk`` are at the
south-west corner, scan and test pins at the south-east.

3. Timing at the boundary
=========================

The block is signed off with the port budgets below, counted from the mean
clock arrival at its registers. The chip must deliver the inputs and take
the outputs within them.

=============  ===================  ===========================================
Ports          Budget               Meaning
=============  ===================  ===========================================
``hv_*``       380 ps input delay   the ingress pipeline's flops and wires use
                                    at most 380 ps of the 941 ps period
``desc_*``     420 ps output delay  the reassembly stage needs 420 ps after the
                                    block's output flops
``apb_*``      4.0 ns               input and output delay on ``pclk``
``scan_*``     4.0 ns               shift mode only, at 10 ns
=============  ===================  ===========================================

Every input is characterized with a ``BUFx4_ASAP7_75t_R`` driver and every
output with a 5 fF load. ``desc_valid`` and ``desc_data`` come straight from
flip-flops, and ``hv_valid`` and ``hv_data`` go straight into flip-flops
with only buffers between.

3.1 Timing views
----------------

A timing view has no registers of its own. Its arcs count from the edge at
its clock pin and hold the tree's latency, so in a top that reads the view
the budgets above count from that edge, and the view's clock insertion
takes the place of the mean arrival. The insertion is given by the view's
clock tree arcs.

The view check (``make view-check``) times each view in a wrapper under the
func mode SDC, with its drivers, loads and budgets, and the routed block
with its SPEF under the same SDC, one corner a session. The flat slack of
the hv, desc and apb ports is moved by the reference register's early or
late clock arrival, so that it counts from the clock edge as the view's
arcs do. The scan ports ignore clock latency in the func mode, so each of
their paths is moved by its own register's latency behind the clock
port's first buffer. The view's insertion is its clock pin's arrival in
the wrapper plus its clock tree arcs, read at that pin's slew.

Three terms separate the two sides. The views are written without driving
cells, and the wrapper's drivers then load the view's lumped pin
capacitance in place of the routed port net. The view's tables are read by
linear interpolation between points 20 to 40 ps apart in slew. Both terms
show together at the inputs, whose paths start at the driver, and stay
within 1.5 ps. The third term is the latency that the arcs hold. An output
arc holds its register's late latency in full, while flat timing credits
the clock path that this register shares with the reference register
(clock reconvergence pessimism removal). That credit is bounded by the
reference register's early-to-late spread (51.3 ps at SS, 28.5 ps at FF),
and reached 23.7 ps at SS. The view's first and last insertion also differ
from the flat first and last register by up to 16.9 ps, while the mean
agrees within 2.2 ps. The tolerance is the largest latency term measured,
23.7 ps, with the 1.5 ps of drivers and tables, rounded up to 30 ps. The
view therefore reads the desc and apb output slack up to 24 ps below the
flat timing at SS.

The measured differences are listed below, as the view's figure less the
flat one, in ps, on the signed-off layout.

==========================  =======  =======  =======  =======  =======  =======
Figure                      Flat SS  View SS  Diff SS  Flat FF  View FF  Diff FF
==========================  =======  =======  =======  =======  =======  =======
``clk`` insertion mean        328.3    328.6     +0.3    178.7    180.9     +2.2
``clk`` insertion first       287.8    302.3    +14.5    155.0    162.9     +7.9
``clk`` insertion last        371.8    354.9    -16.9    208.4    198.9     -9.5
``pclk`` insertion mean       152.5    153.9     +1.4     81.9     82.9     +1.0
``pclk`` insertion first      140.4    147.5     +7.1     75.1     79.3     +4.2
``pclk`` insertion last       165.9    160.3     -5.6     89.3     86.5     -2.8
``hv`` setup                  514.8    514.3     -0.5    538.1    537.6     -0.5
``hv`` hold                  -252.2   -250.7     +1.5   -150.0   -149.2     +0.8
``desc`` setup               -177.7   -201.4    -23.7    148.3    141.0     -7.3
``desc`` hold                 444.2    420.8    -23.4    222.6    215.5     -7.1
``apb`` input setup          5766.9   5767.6     +0.7   5869.8   5870.5     +0.7
``apb`` input hold            -90.6    -91.5     -0.9    -58.8    -59.6     -0.8
``apb`` output setup         5608.5   5596.4    -12.1   5794.4   5788.4     -6.0
``apb`` output hold           276.8    267.1     -9.7    135.9    131.7     -4.2
``scan`` input setup          683.3    683.7     +0.4    825.5    826.2     +0.7
``scan`` output setup         231.1    230.2     -0.9    575.4    574.6     -0.8
==========================  =======  =======  =======  =======  =======  =======

The slack figures count from the clock edge, so the flat ones differ from
the signed-off slack by the reference register's arrival. The scan ports
have no hold check in the func mode.

4. Clocks and resets
====================

``clk`` and ``pclk`` are asynchronous to each other. ``rst_n`` and
``presetn`` may be asserted at any time and are released synchronously
inside the block. The interface document, section 6, gives each reset's
minimum length and what each side does while the other is in reset. The
chip's reset controller must hold ``rst_n`` low for at least 64 ``clk``
cycles and ``presetn`` for at least six ``pclk`` cycles, with both clocks
running.

5. Test
=======

In shift mode ``test_mode`` and ``scan_en`` are 1 and both clocks run at
10 ns. The sixteen chains start at ``scan_in[n]`` and end at
``scan_out[n]``. Chains 0 to 14 are clocked by ``clk``, chain 15 by
``pclk``. The scan cells have only an inverted output, so a chain of odd
length inverts. The hand-off lists each chain's length, inversion, clock
and flop order, as traced through the final netlist.

The memory test runs with ``mbist_mode`` at 1 and ``clk`` at its
functional period, and is started and read over APB (interface document,
section 7.3). The block must be reset after a memory test.

6. Power
========

The block has one supply, VDD, and its ground, VSS, on M9 straps. The
chip's bumps of each rail stand at a 50 um pitch over the block, and the
sign-off drop figures assume that each bump feeds the M9 straps under a
16 x 16 um footprint. The static drop inside the block is signed off at
2.4 % of the supply at power-virus power. The chip's own drop from the
bumps down to M9 adds to it, so the chip must keep its share within what
remains of the 3 % budget at 1.25 times that power.
