.. ============================================================================
.. integration.rst   notes for chip integration
.. ============================================================================

==============================
cedrela_fg integration notes
==============================

1. Block
========

cedrela_fg is a flat hard block on the ASAP7 PDK. The chip places sixteen
copies, one for each ingress port. Each copy is fed by its own ingress
pipeline and feeds its own reassembly stage. All copies share one ``pclk``
and one APB fabric, and each copy has its own APB select.

The outline was frozen at RTL freeze and is given below. Coordinates in this
document count from the lower left corner of the die.

=========================  ======================  ======================
Item                       Value                   Source
=========================  ======================  ======================
Die                        307.206 x 142.020 um    frozen outline
Core                       302.886 x 137.700 um    frozen outline
Core inset from the edge   2.16 um on every side   frozen outline
Core rows                  510 of 0.270 um         frozen outline
=========================  ======================  ======================

The ports and registers are given in *cedrela_fg port and register
interface*, cited here as the interface document, and the block
specification in *cedrela_fg IPv6 fragment guard*, cited as the
specification. Figures that
the layout decides carry the run that gave them. Sections 5.2 to 5.4 come
from the layout of release 1.1 (whole sign-off run on commit ``0fe0553``).
The others come from the release 1.0 run on commit ``69f75db``, and
release 1.1 keeps what they describe (outline, pins, macros, grid, bumps,
scan chain membership), since it changed only the clock tree below the
gates and the hold repair. The drop of section 7.1 is that of release 1.1.
Release 1.2 is a functional ECO on the release 1.1 layout (reasons 8 and
9 and their counters, interface sections 3.2 and 7.1). It keeps the
outline, pins, macros, grid, bumps and the place of every start cell, adds
70 registers to scan chains 0 to 14 (section 8.1) and renews the Liberty
views; the LEF is unchanged. Its timing meets the release 1.1 goals, with
setup at SS +74.6 ps in func and mbist and hold at FF +11.3 ps (whole
sign-off run on commit ``4d87249``, run record *Release 1.2 patch at its
rectification points*). In shift mode the reset pins are now timed as scan
inputs (section 8.1). From release 1.4 each grade is a layout of its own
from the release 1.3 RTL with spare cells (section 10), on the same
outline, pins, pin order, macros, grid, bumps and scan chains, and the
release 1.4 walker rule is a metal-only change on it. Section 9 gives both
grades' release 1.4 figures (whole sign-off runs on commit ``f0c7cb0``).

2. Views
========

2.1 View list
-------------

The chip is built from the views below. All of them describe the final
layout of the block.

================  ============================================================
View              Content
================  ============================================================
GDS               merged layout with the kit cells and the macros
LEF               abstract with the signal pins on M5, the supply pins on M9
                  and obstructions on M1 to M9 over the whole outline
Liberty SS        timing view at SS (0.63 V, 100 C) in func mode
Liberty FF        timing view at FF (0.77 V, 0 C) in func mode
Netlist           scan-inserted Verilog of the final layout, without fill, decap
                  and tap cells
SPEF              parasitics extracted from the final layout
SDC               one file for each mode (func, shift and mbist), with the
                  files that each one sources
DEF               final layout, with the placed cells, the routing and the grid
Scan chain list   the cells of each scan chain in chain order
================  ============================================================

ASAP7 has one set of extraction rules, so one SPEF serves the SS, TT and
FF corners. It is the flow's own extraction of the final layout, with the
kit's rules file and via resistances, and the timing views are written
from it. Sign-off extracts the same layout again with the same rules in a
session of its own. On the signed-off layout its SPEF held 8 % less total
capacitance (91.2 against 99.0 pF) and 1.5 % more total resistance over
the same 65,911 nets.

Each Liberty view is written in a session of its own with one corner
loaded, from the routed layout and its parasitics. The clock tree's
insertion delay is inside the arcs, and the ports carry no driving cell, so
that the chip's own drivers are not counted twice.

The SDC budgets count from the mean clock arrival at the block's registers.
They are computed by a procedure of the sign-off command, so the files
can only be read where that command is installed.

2.2 Rebuilding the views
------------------------

``make handoff`` rebuilds every view from a clean checkout. It runs the
layout stages that are not up to date and writes the views to
``build/views``, together with a manifest of the files. The LEF and the
Liberty views are also committed in ``views/``, so that the chip can start
without a build of the block.

3. Pins and orientation
=======================

3.1 Pins
--------

Every signal pin is a 0.024 x 0.084 um shape on M5 at the die edge. The
1,442 header vector and descriptor pins are on the north edge in the order
of the interface document, section 1.1 (North edge pin order). The other
pins are on the south edge in three groups.

The pin positions below are taken from the LEF view of the layout signed off
at commit ``69f75db``.

===================================  =====  ==================  ================================
Pins                                 Count  x (um)              Edge
===================================  =====  ==================  ================================
``hv_valid`` to ``desc_data``        1,442  0.108 to 307.116    north, 0.213 um apart on average
APB with ``pclk`` and ``presetn``    83     20.844 to 44.460    south, way 0 channel
``rst_n`` and ``clk``                2      153.324, 153.612    south, middle
Test and scan                        35     269.628 to 279.420  south, way 3 channel
===================================  =====  ==================  ================================

On the north edge ``hv_data[1087]`` is at x = 231.900 um and ``desc_valid``
at x = 232.092 um. The south pins stand 0.288 um apart, six M5 tracks.

3.2 Orientation
---------------

The ingress pipeline and the reassembly stage keep lane 0 at the west end,
and the block's north edge carries lane 0 westmost. A copy is therefore
allowed only in an orientation that keeps lane 0 at the west end of its
vector and descriptor pins. The orientations that keep the rows horizontal
are listed below.

==========================================  ===  ==================  ======  =======
Orientation                                 DEF  Vector and          Lane 0  Allowed
                                                 descriptor pins
==========================================  ===  ==================  ======  =======
R0                                          N    north edge          west    yes
MX, mirrored about the horizontal axis      FS   south edge          west    yes
MY, mirrored about the vertical axis        FN   north edge          east    no
R180                                        S    south edge          east    no
==========================================  ===  ==================  ======  =======

Mirroring about the vertical axis reverses the west-to-east order on the
north edge, so lane 0 of the copy would face the far end of its pipeline
and every route would cross all the others. Mirroring about the horizontal axis
keeps the order and moves the vector and descriptor pins to the south edge,
with ``clk``, the APB and the scan pins on the north edge. An MX copy
therefore takes its pipeline and its reassembly stage from the south, which
lets two rows of copies face one shared channel. R180 combines both mirrors
and reverses the lanes again.

A turn by 90 or 270 degrees is not allowed, because it would set the rows,
the cells' gates and the preferred direction of every layer across the
chip's. A chip that needs lane 0 at the east end must reorder the lanes in
its own pipeline.

The pins lie on the M5 tracks of the block. A copy whose origin stands on a
multiple of 0.048 um in x keeps them on the chip's M5 tracks, in R0 and in
MX alike, when the chip uses the same track offsets.

4. Routing over the block
=========================

Signals inside the block use M2 to M7. M8 and M9 carry only the block's
power straps, 1.6 um wide at a pitch of 5.4 um for each net, with M8
horizontal and M9 vertical. The 56 M9 straps of each net are the block's
VDD and VSS pins, and they run from y = 2.151 to 139.869 um.

The LEF view obstructs M1 to M9 over the whole outline. The chip therefore
routes no signal and no supply wire over a copy, and it reaches the supply
only from above the M9 straps, at the bumps of section 7.2. Chip signals
pass between the copies.

The block's own cells keep 2.16 um inside its edge, and only the pins reach
the edge. The chip reaches every signal pin on M5 from outside the outline.
The north edge holds 1,442 pins in 307 um, so each R0 copy needs a routing
channel along its north edge (its south edge for an MX copy) in which the
vector and descriptor routes fan out to the pipeline.

5. Timing
=========

5.1 Port budgets
----------------

The block is signed off with the port budgets below, counted from the mean
clock arrival at its registers. The chip must deliver the inputs and take
the outputs within them.

=============  ====================  ============================================
Ports          Budget                Meaning
=============  ====================  ============================================
``hv_*``       380 ps input delay    the ingress pipeline's flops and wires use
                                     at most 380 ps of the 941 ps period
``desc_*``     420 ps output delay   the reassembly stage needs 420 ps after the
                                     block's output flops
``apb_*``      4.0 ns                input and output delay on ``pclk``
``scan_*``     4.0 ns                shift mode only, at 10 ns
=============  ====================  ============================================

Every input is characterized with a ``BUFx4_ASAP7_75t_R`` driver and every
output with a 5 fF load. ``desc_valid`` and ``desc_data`` come straight from
flip-flops, and ``hv_valid`` and ``hv_data`` go straight into flip-flops
with only buffers between. The minimum input and output delays are 0,
counted from the same mean arrival.

5.2 Clock insertion delay
-------------------------

The insertion delay is the mean clock arrival at the registers of each
clock, counted from its pin. The figures below come from the whole sign-off
run on commit ``0fe0553`` (figures ``clock_arrival_*`` and the
``port_skew`` items of the ``clocks`` check), and they are the same in the
func, shift and mbist modes.

==============================================  =========  =========  =========
Figure                                          SS         TT         FF
==============================================  =========  =========  =========
``clk`` insertion delay                         360.2 ps   257.6 ps   199.6 ps
``pclk`` insertion delay                        140.8 ps   99.5 ps    77.1 ps
Farthest ``clk`` port register from the mean    17.5 ps    15.9 ps    15.0 ps
==============================================  =========  =========  =========

The chip's tree must reach the ``clk`` pin of each copy this much earlier
than the flip-flops that exchange data with it, so that the port budgets of
section 5.1 hold. The farthest port registers are the header vector input
registers, which are clocked early on purpose (*cedrela_fg IPv6 fragment
guard*, section 10.2), 13 ps before the mean at SS and 11 ps at FF on
average. The Liberty views carry these delays in their arcs.

5.3 Hold margin for flat timing
-------------------------------

The smallest hold slacks of the same run are given below, each the least
over the three modes.

==========  ===========  ===========================================================
Corner      Hold slack   Worst path
==========  ===========  ===========================================================
SS          +24.9 ps     a table key register into the descriptor's first wait
                         stage (``u_table.request_key[56]`` to
                         ``u_desc.g_wait[1].entry_q[71]``), every mode
TT          +17.9 ps     the same path
FF          +11.5 ps     the same path
FF, inputs  +16.2 ps     ``hv_data[389]`` into its input register, every mode
==========  ===========  ===========================================================

On ASAP7, hold inside a block has read 4 to 6 ps worse in flat chip-level
timing than in the block alone (sign-off closing notes,
``signoff help closing``). The block's paths keep at least 11.5 ps at FF,
and its header vector inputs, which flat timing reaches through the chip's
own drivers, 16.2 ps. The input figure was read with OpenSTA on sign-off's
parasitics and the func mode constraints of the same run. The ingress
registers are clocked about 11 ps before the mean, and the flow repairs the
inputs against a least input delay 10 ps below the 0 of section 5.1, so
that they need no padding on the chip's side. The chip must still time the
copies flat at FF with its own drivers on ``hv_data``.

5.4 Timing view accuracy
------------------------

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

A view has no clock path inside it that a top could share with the
block's registers, so it cannot take the credit for clock reconvergence
pessimism that flat timing gives. An output arc holds its register's late
latency in full, while flat timing credits back the clock path that this
register shares with the reference register. The flat side is therefore
timed twice. The view is compared with the flat timing without the
credit, and the credit is reported apart, as the amount by which the view
reads an output below the signed-off slack. The credit is bounded by the
reference register's early-to-late clock spread. It is zero at the inputs
and scan ports, whose paths launch from a port.

Two terms then remain. The views are written without driving cells, and
the wrapper's drivers load the view's lumped pin capacitance in place of
the routed port net. The view's tables are read by linear interpolation
between points 20 to 40 ps apart in slew. Together they stay within
2.1 ps, so the slack figures are held to 5 ps. The view's first and last
insertion are its minimum and maximum tree arcs, which differ from the
flat first and last register by up to 19.9 ps, and its mean by up to
7.4 ps. The insertion figures are held to 30 ps, a limit set above these
measured values.

The differences on both grades' release 1.6 layouts are listed below, as
the view's figure less the flat one, in ps (``make view-check`` and
``make GRADE=full_rate view-check`` on commit ``8916604``). Each check
passed. Every input port's buffer stands beside its pin from release 1.6,
so that no long port net is held as a lumped load in the view.

===========================  =======  =======  =========  =========
Figure                       Base SS  Base FF  Full SS    Full FF
===========================  =======  =======  =========  =========
``clk`` insertion mean          +5.6     +0.8       +5.5       +1.0
``clk`` insertion first        +16.3     +8.9      +15.9       +9.0
``clk`` insertion last         -19.3    -10.6      -19.4      -11.2
``pclk`` insertion mean         +0.6     +0.4       +2.1       +0.9
``pclk`` insertion first        +4.5     +2.6       +9.3       +5.6
``pclk`` insertion last         -3.7     -1.7       -5.9       -2.6
``hv`` setup                     0.0      0.0        0.0        0.0
``hv`` hold                      0.0      0.0       +0.1       -0.1
``desc`` setup                  +0.5      0.0       -0.1       -0.3
``desc`` hold                   -0.1     -0.1        0.0       -0.2
``apb`` input setup             +0.3     +0.4       +1.7       +1.5
``apb`` input hold              -0.5     -0.5       -1.9       -1.8
``apb`` output setup            -1.1     -0.7       -2.2       -1.9
``apb`` output hold             +0.2     +0.4       +1.6       +1.5
``scan`` input setup            +1.7     +1.9       +1.6       +2.0
``scan`` output setup           -0.9     -0.3       -0.1       -0.6
===========================  =======  =======  =========  =========

The credit that the views cannot hold is listed below in ps, from the same
runs. A top that reads a view sees these outputs that much below the
signed-off slack. The largest is at the full-rate grade's apb outputs at
SS, whose setup slack of +5,728.7 ps and hold slack of +134.7 ps read
18.9 ps less through the view.

=========================  =======  =======  =========  =========
Output group and check     Base SS  Base FF  Full SS    Full FF
=========================  =======  =======  =========  =========
``desc`` setup                13.0      6.6        7.3        3.3
``desc`` hold                 13.0      6.6        7.3        3.3
``apb`` setup                  9.6      4.6       18.9        9.3
``apb`` hold                  12.0      4.6       18.9        9.3
=========================  =======  =======  =========  =========

The scan ports have no hold check in the func mode.

6. Clocks and resets
====================

``clk`` and ``pclk`` are asynchronous to each other. ``clk`` runs at 941 ps
(840 ps in the full-rate grade, section 9) in func and mbist mode and at 10 ns in shift mode, and ``pclk`` runs at
10 ns in every mode.

``rst_n`` and ``presetn`` may be asserted at any time and are released
synchronously inside the block. The interface document, section 6
(Resets), gives what each side does while the other is in reset. The
minimum reset lengths come from the specification, section 6.3 (Minimum
reset lengths), and are given below.

===========  ========================  ==========  =============================
Reset        Minimum length            Time        Condition
===========  ========================  ==========  =============================
``rst_n``    64 ``clk`` cycles         60 ns       both clocks running, base grade
``rst_n``    72 ``clk`` cycles         60.5 ns     both clocks running, full-rate
                                                   grade
``presetn``  6 ``pclk`` cycles         60 ns       both clocks running
===========  ========================  ==========  =============================

The chip's reset controller must meet both lengths after power-up, after a
memory test and whenever it resets a copy.

7. Power
========

7.1 Supply and drop
-------------------

The block has one supply, VDD, and its ground, VSS. The specification
allows a static drop of 3 % of the supply on each rail at 1.25 times
power-virus power, counted from the chip's bumps to the cells. The block is
signed off against 2.4 % at 1.0 times, the same limit scaled to the virus
power itself.

The drop of the block, from the feed points under the bumps to the cells,
is given below. The 1.0 times figures come from the whole sign-off run on
commit ``0fe0553`` (release 1.1). The 1.25 times figures are scaled from
them, which holds for a static analysis (*cedrela_fg power-virus IR
report*, section 6.2).

=====  =================  =================  ===============================
Rail   Drop at 1.0 x      Drop at 1.25 x     Left for the chip at 1.25 x
=====  =================  =================  ===============================
VDD    0.66 %, 4.65 mV    0.83 %, 5.81 mV    2.17 %, 15.19 mV
VSS    0.82 %, 5.76 mV    1.03 %, 7.20 mV    1.97 %, 13.80 mV
=====  =================  =================  ===============================

Release 1.0 dropped 4.35 mV on VDD and 5.31 mV on VSS at 1.0 times. The
worst VSS point of release 1.1 is a buffer in the way 3 channel near the
south edge (276.5, 9.2 um), and the worst VDD point a clock buffer just
above the way 2 macros (205.9, 86.7 um).

The share left for the chip is 3 % of 0.70 V (21.0 mV) less the block's
drop at 1.25 times, rail by rail. The block's own limit of 2.4 % at 1.0
times scales to the whole 3 %, so the limit leaves the chip nothing by
itself, and the share above is what this layout leaves. The chip's bumps,
package and wiring down to the M9 straps must stay within it at 1.25 times
power, and the share shrinks if a later layout drops more. Every drop figure
rests on the estimated macro power (*cedrela_fg power-virus IR report*,
section 3).

7.2 Bump positions
------------------

The drop was analysed with the chip's bumps over the block at the positions
below, relative to the block's origin. ``scripts/bump_sources.tcl`` writes
them from the final DEF into ``signoff/cedrela_fg.power.toml`` (commit
``69f75db``). Each bump feeds
every M9 strap of its net under its footprint, at three points along each
strap.

========================  =======================  =======================
Item                      VDD                      VSS
========================  =======================  =======================
Pitch                     50 um in x and y         50 um in x and y
Offset from die centre    12.5 um west and south   12.5 um east and north
Footprint                 16 x 16 um               16 x 16 um
First bump (centre)       (41.103, 8.510) um       (16.103, 33.510) um
Bumps                     6 x 3 = 18               6 x 3 = 18
Last bump (centre)        (291.103, 108.510) um    (266.103, 133.510) um
M9 straps under a bump    3                        3, or 2 in the east
                                                   column
Feed points               162                      153
========================  =======================  =======================

VDD and VSS are staggered by half a pitch in both directions. The drop
figures hold only for a copy that sees its bumps at these positions. R0
copies must therefore stand at origins that differ by multiples of 50 um in
x and in y. An MX copy sees the positions mirrored about y = 71.010 um, so
its origin must be offset by 25 um in y, modulo 50 um, from those of the R0
copies, with the same x modulo 50 um. A copy placed any other way needs the
supply sources written from its own bump positions and the drop analysed
again.

8. Test
=======

8.1 Scan
--------

In shift mode ``test_mode`` and ``scan_en`` are 1 and both clocks run at
10 ns. ``test_mode`` takes each domain's reset straight from its pin, and
``scan_en`` selects the scan input of every scan cell and is the test
enable of every clock gate. In functional use ``scan_en``, ``test_mode``
and ``mbist_mode`` must be 0. Shift is the only scan mode that is signed off.

With ``test_mode`` at 1, ``rst_n`` and ``presetn`` are timed as scan
inputs. Every capture cycle must run at the shift period of 10 ns, and a
reset pin that changes must settle 4 ns before the capture edge, as
``scan_in`` does. An at-speed capture at 941 ps that changes a reset pin is
not covered by sign-off.

The sixteen chains start at ``scan_in[n]`` and end at ``scan_out[n]``. The
scan cells have only an inverted output, so a chain of odd length inverts
the shifted data. The chain lengths below come from the scan chain list of
the hand-off (``make handoff``, ``cedrela_fg_scan_chains.txt``), which is
the same for the release 1.6 layouts of both grades and holds their 13,672
scan cells. The two synchronizer flip-flops of ``mbist_mode`` stay off the
chains.

=============================  ===========  =========  ==============
Chains                         Cells        Clock      Output
=============================  ===========  =========  ==============
7 and 14                       907 each     ``clk``    inverted
0 to 6, 8 to 13                906 each     ``clk``    true
15                             80           ``pclk``   true
=============================  ===========  =========  ==============

8.2 Memory test
---------------

The memory test runs March C- on all twelve macros in parallel. It needs
``mbist_mode`` at 1 and ``clk`` at its functional period, and it is started
and read over APB (interface document, section 7.3, Memory test).
``mbist_mode`` has no clock and can be driven from the test controller's
own clock. It is synchronized inside the block, and the interface
document, section 6.4, gives the ``clk`` edges at which vectors are
ignored and ``desc_valid`` is held at 0 after it rises, and at which a
running test stops after it falls. Every APB transfer takes four wait
states at the functional ``clk`` period (interface document, section 7.4).

The test runs in the steps below.

====  ====================================================================
Step  Action
====  ====================================================================
1     set ``mbist_mode`` to 1, with ``scan_en`` and ``test_mode`` at 0,
      and keep it at 1 until step 5
2     write 0x0000_0001 to ``BIST_CTRL`` (0x100), starting the transfer
      after ``mbist_mode`` has risen
3     read ``BIST_STATUS`` (0x104) until ``busy`` (bit 0) is 0 and
      ``done`` (bit 1) is 1
4     read ``fail`` (bit 2) and the macro flags (bits 27:16)
5     set ``mbist_mode`` to 0 and reset the core with ``rst_n``
====  ====================================================================

The engine makes 2,560 macro accesses, one a cycle, and ``done`` follows
two cycles after the last read. The specification bounds the test at 6,000
``clk`` cycles. In the bench run ``test=mbist`` of the whole sign-off run on
commit ``69f75db``, a clean test showed ``done`` within 2,629 cycles of the
start, and a second test with a stuck bit planted in the way 2 state macro
showed ``fail`` and flag 8 within 2,630 cycles.

A write to ``BIST_CTRL`` is ignored while ``mbist_mode`` is 0 or a test is
running. Flag 3 *w* is the source address macro of way *w*, flag 3 *w* + 1
its destination address macro and flag 3 *w* + 2 its state macro. The test
overwrites the macros, so the core must be reset before traffic resumes.

9. Full-rate grade
==================

The full-rate grade runs the same function at 840 ps (1.1905 GHz) in func
and mbist mode, with the same outline, pins, pin order, macros, grid,
bumps, scan chains and port budgets, so that either grade takes the same
slot. It is a layout of its own (specification, section 13), and its
views are under ``views/full_rate``, built by ``make GRADE=full_rate
handoff``. The chip times it with ``constraints/full_rate/func.sdc`` and
the other mode files there, each of which sets the period and sources the
base grade's file of the same mode.

The figures of both grades' release 1.4 layouts are given below, from
the whole sign-off runs on commit ``f0c7cb0`` and the project's checks on
the same layouts.

=========================================  ==================  ==================
Figure                                     Base grade          Full-rate grade
=========================================  ==================  ==================
``clk`` period                             941 ps              840 ps
Header input budget after the port delay   561 ps              460 ps
Descriptor output budget after the delay   521 ps              420 ps
``clk`` insertion SS / FF, own check       381.5 to 434.3 /    365.5 to 410.4 /
                                           204.8 to 238.8 ps   194.8 to 227.0 ps
Port skew (limit 5 % of the period)        16.4 ps (47.05)     19.5 ps (42.0)
Setup at SS, func and mbist                +62.3 ps            +55.2 ps
Hold at FF, func / shift / mbist           +11.5 / +11.5 /     +10.35 / +10.35 /
                                           +11.5 ps            +12.5 ps
Hold at SS / TT                            +27.7 / +20.9 ps    +32.3 / +24.0 ps
Clock skew, own check SS / FF              57.5 / 34.0 ps      47.0 / 32.3 ps
View slack less flat, SS / FF (5.4)        1.9 / 1.6 ps        2.1 / 1.7 ps
View output pessimism, SS / FF (5.4)       18.5 / 7.4 ps       46.8 / 9.8 ps
Power under the virus                      115.15 mW           128.91 mW
Worst drop at 1.0x, VDD / VSS              4.87 / 5.29 mV      5.27 / 5.76 mV
Placed cells, of them spares and ties      55,749 (1,184)      55,974 (1,184)
``rst_n`` minimum                          64 cycles           72 cycles
=========================================  ==================  ==================

The least hold slack of the full-rate grade at FF is on a write data pin
of the way 2 destination macro (``u_table.entry_key[245]`` to ``wd_in[117]``),
and flat chip-level timing should again allow 4 to 6 ps (section 5.3). Its
least setup slack at SS is on the table's aging ages
(``u_table.cycle_count`` to ``u_table.stored_age``). In the base grade
the least setup slack at SS is on walker step 8, through the release 1.4
change, and the least hold slack at FF on a copy between two descriptor
wait stages. Scan shift, the memory
test procedure and its cycle counts are the same in both grades. The
memory test runs at the functional period, so it takes 11 % less time at
the full rate.


10. Spare cells and metal-only changes
======================================

From release 1.4 each grade carries 1,147 spare cells and 37 tie cells in
37 clusters, two rows of 11 over the north band and three down the centre
of each macro channel (specification, section 14). Every cluster holds the
kinds below, all LVT, with their inputs on the cluster's tie cell
(``spare_cNN_tielo``, net ``spare_cNN_tie``) and their outputs open. The
spare flip-flops are on the ``clk`` tree and off the scan chains.

========================================================  ===========  ==========
Kind                                                      In cluster   In block
========================================================  ===========  ==========
``INVx1``, ``INVx3``                                      3, 1         111, 37
``BUFx2``, ``BUFx4``                                      2, 1         74, 37
``NAND2x1``, ``NAND3x1``, ``NOR2x1``, ``NOR3x1``          2, 1, 2, 1   74, 37,
                                                                       74, 37
``AND2x2``, ``OR2x2``                                     5, 2         185, 74
``AO22x1``                                                3            111
``AOI21x1``, ``AOI22x1``, ``OAI21x1``, ``OAI22x1``        1 each       37 each
``XOR2x1``, ``XNOR2x1``                                   1 each       37 each
``SDFHx1``                                                2            74
========================================================  ===========  ==========

The release 1.4 walker change (interface, section 4.2) is a metal-only
change on each grade's base-layer database: no cell added, removed, moved
or resized, the fill unchanged, and only spare pins and the data of the
rectified nets reconnected. The spares that it took and those left are
listed below (``make spare-usage``). It took none in the macro channels,
which keep all 93 spares each.

========================================  ==============================  ==============================
Item                                      Base grade                      Full-rate grade
========================================  ==============================  ==============================
Spares taken                              29: 19 AND2, 4 NAND2, 2 NAND3,  19: 12 AND2, 3 NAND2, 1 NAND3,
                                          1 NOR2, 3 OR2                   3 OR2
Clusters used                             c07, c13 to c19                 c07, c13, c16 to c19
Start pins reconnected                    16                              14
Nets rerouted                             75                              52
Longest new wire                          87.2 um                         86.6 um
Spares left                               1,118 (north band 653)          1,128 (north band 663)
AND2 and OR2 left in the north band       91 and 41                       98 and 41
========================================  ==============================  ==============================

A later metal-only change finds every kind in every cluster. The walker's
own clusters (c06 to c08, c17 to c19) hold the fewest: in the base grade
c17 and c18 gave 8 and 6 of their 31. The base-layer databases' DEF
SHA-256 (``eco/base_layers_base.sha256``, ``eco/base_layers_full_rate.sha256``)
fix the start of any further change, as release 1.1's fingerprint did for
release 1.2.


11. Release 1.5 macro clock gates and power
===========================================

From release 1.5 each table macro is clocked through an integrated clock
gate of its own, placed beside the macro's clock pin (specification,
section 15). The gate opens in exactly the cycles in which the macro is
read or written, in func and in mbist, and ``scan_en`` opens it in shift,
as it opens every clock gate of the block. The gates add no pin, mode or
constraint, and the abstract LEF is unchanged. Each grade is a new layout
with every spare free again.

The figures of both grades' release 1.5 layouts are given below, from the
whole sign-off runs with ``--record`` on the build inputs of commit
``704ddf8``, which holds their record, and the project's checks on the
same layouts.

=========================================  ==================  ==================
Figure                                     Base grade          Full-rate grade
=========================================  ==================  ==================
Power under the virus (release 1.4)        100.76 mW (115.15)  112.59 mW (128.91)
``clk`` insertion delay SS / TT / FF       365.3 / 260.1 /     367.5 / 262.5 /
                                           200.9 ps            203.4 ps
``clk`` insertion SS / FF, own check       381.8 to 424.9 /    377.4 to 431.3 /
                                           202.0 to 230.8 ps   205.3 to 240.1 ps
Macro clock arrival SS / FF                372.2 to 397.8 /    369.5 to 402.5 /
                                           204.3 to 216.4 ps   206.4 to 224.2 ps
Port skew (limit 5 % of the period)        16.2 ps (47.05)     12.6 ps (42.0)
Setup at SS, func and mbist                +70.3 ps            +28.4 ps
Hold at FF, every mode                     +11.7 ps            +12.3 ps
Clock skew, sign-off / own check SS        34.2 / 46.9 ps      39.7 / 53.9 ps
View slack less flat, SS / FF (5.4)        3.9 / 1.0 ps        2.6 / 1.1 ps
View output pessimism, SS / FF (5.4)       47.0 / 8.4 ps       14.4 / 7.8 ps
Worst drop at 1.0x, VDD / VSS              5.24 / 4.61 mV      4.95 / 5.39 mV
Placed cells, of them spares and ties      55,408 (1,184)      55,609 (1,184)
=========================================  ==================  ==================

The insertion delay is the mean arrival at the registers, counted from
the ``clk`` pin (figures ``clock_arrival_clk_*``). The own skew check
counts the twelve macro clock pins among its sinks, and the macro clock
arrival is the mean of early and late arrival at each macro pin (``make
macro-gate-timing``). The views hold these delays
in their arcs, and in release 1.5 the outputs' reconvergence credit
reached 47.0 ps at SS in the base grade, on the descriptor outputs.

12. Release 1.6 memory test mode input
======================================

From release 1.6 ``mbist_mode`` enters the ``clk`` domain through a
two-flop synchronizer (specification, section 6.5), and the interface
document, section 6.4, gives the edges at which the block acts on it. The
pin needs no timing at the top beyond staying where the memory test
steps of section 8.2 put it. The block's own sign-off bounds its path to
the synchronizer by one core cycle and lists it as a crossing. Each grade
is a new layout with every spare free, the clock root beside the ``clk``
pin and every input port's buffer beside its pin. No pin, mode or LEF
changed.

The figures of both grades' release 1.6 layouts are given below, from the
whole sign-off runs with ``--record`` on the build inputs of commit
``aadbb4b``, which holds their record, and the project's checks on the
same layouts.

=========================================  ==================  ==================
Figure                                     Base grade          Full-rate grade
=========================================  ==================  ==================
Power under the virus (release 1.5)        100.69 mW (100.76)  112.76 mW (112.59)
``clk`` insertion delay SS / TT / FF       363.2 / 258.9 /     358.3 / 261.9 /
                                           200.4 ps            206.7 ps
``clk`` insertion SS / FF, own check       378.3 to 421.4 /    370.5 to 423.4 /
                                           199.3 to 229.7 ps   204.9 to 243.0 ps
Macro clock arrival SS / FF                360.6 to 380.3 /    362.1 to 394.8 /
                                           192.2 to 206.8 ps   200.7 to 226.6 ps
Synchronizer sampling point SS / FF        253.9 to 383.5 /    280.4 to 380.0 /
                                           143.2 to 207.1 ps   161.4 to 210.7 ps
Port skew (limit 5 % of the period)        22.2 ps (47.05)     11.9 ps (42.0)
Setup at SS, func and mbist                +58.4 ps            +39.2 ps
Hold at FF, every mode                     +10.5 ps            +12.4 ps
Clock skew, sign-off / own check SS        37.5 / 43.2 ps      39.6 / 53.4 ps
View slack less flat, SS / FF (5.4)        1.7 / 1.9 ps        2.2 / 2.0 ps
View output pessimism, SS / FF (5.4)       13.0 / 6.6 ps       18.9 / 9.3 ps
Worst drop at 1.0x, VDD / VSS              4.55 / 4.79 mV      5.05 / 5.82 mV
Placed cells, of them spares and ties      56,235 (1,184)      55,989 (1,184)
=========================================  ==================  ==================

The sampling point is where the synchronizer's first stage takes the pin,
after the edge at the ``clk`` pin (``make mode-sync-timing``). A top that
needs the outputs' reconvergence credit must time the block flat.
