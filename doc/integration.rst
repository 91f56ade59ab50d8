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

The hand-off views are built by ``make handoff`` from a clean checkout and
are listed below.

==============  ===================================================
View            Content
==============  ===================================================
GDS             merged layout with the kit cells and macros
LEF             abstract with pins, obstructions on M1 to M7, power
                pins on M9
Liberty         timing views at SS and FF, each written in a session
                of its own with one corner loaded
Netlist         scan-inserted Verilog of the final layout
SPEF            parasitics extracted from the final layout
SDC             one file for each mode: func, shift and mbist
==============  ===================================================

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

=============  ==================  ===========================================
Ports          Budget              Meaning
=============  ==================  ===========================================
``hv_*``       380 ps input delay  the ingress pipeline's flops and wires use
                                   at most 380 ps of the 941 ps period
``desc_*``     420 ps output delay the reassembly stage needs 420 ps after the
                                   block's output flops
``apb_*``      4.0 ns              input and output delay on ``pclk``
``scan_*``     4.0 ns              shift mode only, at 10 ns
=============  ==================  ===========================================

Every input is characterized with a ``BUFx4_ASAP7_75t_R`` driver and every
output with a 5 fF load. ``desc_valid`` and ``desc_data`` come straight from
flip-flops, and ``hv_valid`` and ``hv_data`` go straight into flip-flops
with only buffers between.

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
length inverts. The chain lengths are written by the flow to
``scan_chains.txt`` beside the final layout.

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
