.. ============================================================================
.. spec.rst   cedrela_fg block specification
.. ============================================================================

=================================
cedrela_fg IPv6 fragment guard
=================================

1. Design
=========

cedrela_fg checks the IPv6 extension header chain of every packet on one
400GbE ingress port and keeps a table of the fragment trains in flight. It
takes one 1,088-bit header vector per cycle and returns one 352-bit
descriptor for every vector, at a fixed latency of ``WALK_DEPTH`` + 7
cycles. A fragment guard drops first fragments that hide the upper-layer
header, packets with a repeated Fragment Header, malformed or overlong
chains, fragments that break the size rules of RFC 8200, section 4.5, and
every fragment that follows in a train that was marked bad.

The block is one flat level, ``cedrela_fg``, built on the ASAP7 PDK at
1.0625 GHz (941 ps) at the SS corner (0.63 V, 100 C). The chip holds sixteen
copies, one per port. What is visible at the ports and registers is given
in the companion document *cedrela_fg port and register interface*, which
this document cites as the interface document.

The main figures are listed below.

==============================  ==================================================
Item                            Value
==============================  ==================================================
Core clock                      941 ps (1.0625 GHz), SS 0.63 V 100 C;
                                840 ps in the full-rate grade (section 13)
APB clock                       10 ns, asynchronous
Throughput                      one vector per cycle, one table access per slot
Fragment rate                   531.3 M/s (one in two cycles)
Latency                         ``WALK_DEPTH`` + 7 = 15 cycles
Walker depth                    ``WALK_DEPTH`` = 8 (accepted range 4 to 8)
Train table                     4 ways x 256 sets = 1,024 trains
Memories                        8 x 256x128, 4 x 256x64 single-port macros
Planned size                    about 48,000 cells
==============================  ==================================================

1.1 Walker depth
----------------

The depth sets the longest chain inspected, not the throughput. It was
chosen after trial synthesis, which gave the cell counts below at the SS
corner before scan (run record *Walker depth from trial synthesis*).

=====  =======  =========  =======
Depth  Cells    Registers  Latency
=====  =======  =========  =======
4      37,567   10,606     11
6      40,404   12,230     13
8      43,758   13,590     15
=====  =======  =========  =======

Depth 8 comes nearest the planned 48,000 cells and inspects the longest
chains, and its latency of 15 cycles meets the bound exactly.

2. Units
========

Each unit below is one RTL file. Memories, clock gates and synchronizers
sit behind wrappers.

===================  =================================================================
Unit                 Function
===================  =================================================================
``fg_ingress``       input register for the vector and its valid
``fg_walker``        position decode, then one extension header per cycle
``fg_hash``          keyed Toeplitz hash of the key to an 8-bit set
``fg_rules``         classification, drop rules, lookup request
``fg_table``         slot scheduler, valid flops, lookup, bypass, insert, update, aging
``fg_way``           one way's three macros and its 256-bit address comparator
``fg_desc``          descriptor delay line, result merge, output register
``fg_apb``           APB3 slave and the request and acknowledge bridge to ``clk``
``fg_regs``          seed, timeout, control, counters, memory test control
``fg_mbist``         March C- engine over all twelve macros in parallel
``fg_sram_256x128``  macro wrapper with the memory test multiplexer and clock gate
``fg_sram_256x64``   macro wrapper with the memory test multiplexer and clock gate
``fg_reset_sync``    reset synchronizer, asynchronous assertion, four stages
``fg_bit_sync``      two-flop synchronizer
``fg_clock_gate``    integrated clock gate wrapper
===================  =================================================================

3. Pipeline
===========

3.1 Stages
----------

A vector on the pins in cycle 0 passes the stages below. *D* is
``WALK_DEPTH``.

=========  ================================================================
Cycle      Work
=========  ================================================================
0          vector on the pins, captured by the input register
1          decode of the 11 header positions, first walker step, address hash
2 to *D*   one walker step a cycle, address hash pipeline
*D* + 1    Identification folded into the hash, rules, lookup request registered
*D* + 2    table read phase, or the next cycle for a request in a write phase
*D* + 3    macro data, bypass, 256-bit address compare in each way
*D* + 4    Identification compare, hit, victim choice, merge, valid update
*D* + 5    merged entry on the macro pins for the next slot's write phase
*D* + 6    result merged into the descriptor, output register loaded
*D* + 7    ``desc_valid`` on the pins
=========  ================================================================

A request that meets a write phase reads one cycle later and its result
reaches the descriptor stage in cycle *D* + 6 with no spare cycle. Every
other request holds its result for one cycle, so that the latency is the
same for every vector.

3.2 Latency bound
-----------------

The latency is 7 + *D* cycles: one for the input register, *D* walker
steps, one for the rules, four for the table and one for the output
register. The bound of 15 cycles allows *D* up to 8. A separate descriptor
assembly stage would make the latency 8 + *D*, so the descriptor is
assembled straight into the output register.

4. Walker
=========

Every extension header starts on an 8-byte boundary, so a header inside the
vector starts at one of 11 positions, 40 to 120. The meaning of the bytes
at a position does not depend on the path that leads there. Cycle 1
therefore decodes all 11 positions side by side: the Next Header byte, the
next position for each length rule (options, AH and Fragment), whether the
next header leaves the vector, whether the header is cut off by the packet
length, the AH parity, the Fragment Header fields, and the completeness of
an upper-layer header of each minimum length. A walker step is then a
narrow 11:1 select on the current position and a few gates. Offsets are
computed at full width in the decode, so a 2,048-byte header never wraps
into the vector. Only step 1 sees the base header's Next Header, so a
Hop-by-Hop Options header at any later step is misplaced, and that rule
needs no decode.

The walk rules, end positions and classification are those of the
interface document, section 4. The walk ends as UPPER, TOO_LONG, LEAVING,
TRUNCATED, REPEATED, MISPLACED_HBH, ODD_AH or NONFIRST.

4.1 Rules stage
---------------

The rules stage, cycle *D* + 1, turns the end of the walk and the Fragment
Header fields into one drop reason, the verdict before the table and the
lookup request. The walk reasons (1, 2, 4, 5 and 7) come first.
TRUNCATED, MISPLACED_HBH and ODD_AH all give reason 5 and are alike in
every column of the classification. The two fragment size checks
(reasons 8 and 9) rank after the walk reasons and need only the recorded
offset, the M flag and the packet length: a sum of 8 x offset and the
length (17 bits hold it, the RTL uses 18) against 65,583, and the three
low bits of the length. The compare runs beside the walk reasons,
but the size reasons rank after them, so the verdict, the reason and the
mark-bad flag gain one gate level behind the compare. Run record
*Release 1.2 patch at its rectification points* gives the slack of these
registers.

Every rule drop of a fragment that is not atomic raises the lookup request
with its mark-bad flag. Before release 1.2 only first fragments could be
rule drops. The table takes first-seen from its own first-fragment input,
which is unchanged, so a miss with mark-bad from a later fragment inserts a
bad train with first-seen 0, and a hit sets bad and leaves first-seen.

5. Train table
==============

5.1 Organisation
----------------

Each way holds the source address in one 256x128 macro, the destination
address in another and the Identification with 32 bits of train state in
one 256x64 macro. The 1,024 valid bits are flip-flops beside the table
logic, so a core reset clears the table in one cycle and no macro word is
ever read as valid before it has been written.

The Identification and state word of each way is laid out as follows.

=========  ======  =================================================
Bits       Width   Field
=========  ======  =================================================
31:0       32      Identification
47:32      16      tick of the last access
61:48      14      fragment count, saturating
62         1       first fragment seen
63         1       bad
=========  ======  =================================================

5.2 Slots
---------

The macros are single-port, so the table runs fixed two-cycle slots from
reset, a read phase and then a write phase. All twelve macros are read in
the read phase of a lookup. In the write phase the merged entry of the
access made two cycles earlier is written to one way: all three macros for
an insert, the state macro alone for an update.

The next slot reads the same set before that write lands. A one-entry
bypass then replaces the read data of the written way with the merged
entry, which comes from flip-flops and so arrives ahead of the macro data.
Aging writes no macro. It clears valid flip-flops in its merge cycle, which
the next slot sees directly. Every access writes exactly one way, so one
bypass entry covers every case.

5.3 Aging
---------

Read phases that no access claims age one set each, in pointer order. The
aging read fetches only the four state words. Aging starves under a
sustained full fragment load. Occupancy is then bounded by the oldest-tick
victim choice.

6. Clocks, resets and modes
===========================

6.1 Clocks
----------

The block has two clocks and three sign-off modes, listed below.

========  ===========================  ==========  ===========  ==========
Mode      ``clk``                      ``pclk``    ``scan_en``  Notes
========  ===========================  ==========  ===========  ==========
func      941 ps                       10 ns       0            ``test_mode`` 0, ``mbist_mode`` free
shift     10 ns                        10 ns       1            ``test_mode`` 1
mbist     941 ps                       10 ns       0            ``mbist_mode`` 1
========  ===========================  ==========  ===========  ==========

The full-rate grade runs ``clk`` at 840 ps in func and mbist (section 13).
The clocks are asynchronous. Uncertainty is 30 ps for setup and 8 ps for
hold. Setup is signed off at SS and hold at SS and FF, with 5 % on-chip
variation on cells and nets and 10 % on the macros, whose Liberty view is
typical only.

6.2 Reset synchronizers
-----------------------

Each reset enters its domain through ``fg_reset_sync``. Two flip-flops with
an asynchronous clear form the synchronizer. Two more flip-flops without a
reset follow them, so that assertion also reaches the logic on a clock
edge. Every functional flip-flop takes the output as a synchronous reset.
Without the two extra stages an assertion shortly before an edge would
reach some output flip-flops and not others, and a descriptor could leave
with ``desc_valid`` set and its fields already cleared.

In ``test_mode`` the reset comes straight from the pin, so that scan
controls it.

6.3 Minimum reset lengths
-------------------------

The APB side watches the core reset through a four-stage synchronizer on
``pclk``. To see a pulse it must sample it at two edges, which with one
cycle of sampling uncertainty and one of margin needs six ``pclk`` cycles,
60 ns. That is 64 ``clk`` cycles, which is the minimum length of ``rst_n``
in the base grade, and 72 cycles in the full-rate grade.
The same argument gives six ``pclk`` cycles for ``presetn``, which also
covers the four ``clk`` edges of its synchronizer on the ``clk`` side.

6.4 Reset pin constraints
-------------------------

The reset pins are asynchronous, and release is synchronized inside the
block, so no path from them has a hold check. Their input delays count
from the mean clock arrival at the registers of their domain. The paths
that remain differ by mode, and each mode bounds only its own, as below.

=====  ========================================  ==========================================
Mode   Paths from ``rst_n`` and ``presetn``      Bound
=====  ========================================  ==========================================
func   clear pins of the synchronizers' first    941 ps without the capture clock's latency,
mbist  two stages (the test-mode gates are       about 590 ps after the mean clock arrival
       closed)                                   (as in releases 1.0 and 1.1)
shift  every functional flip-flop's synchronous  10 ns less the scan input budget of 4 ns,
       reset through the test-mode gates, and    with clock latency at both ends, as for
       the synchronizer clears                   ``scan_in``
=====  ========================================  ==========================================

In test mode scan controls the reset pins like any scan input, and a
capture cycle runs at the shift clock, so the reset pins get the scan input
budget. A bound of one functional core cycle there would time a path that
only a capture cycle at 10 ns can take. The integration notes state the
capture conditions that this rests on. The layout is timed with the mode
inputs free, so the flow keeps the functional bound on every path from the
reset pins, which keeps the release 1.1 layout as it was. The release 1.2
ECO's repair reads the shift bound on the paths through the test-mode
gates, as sign-off does.

6.5 Memory test mode input
--------------------------

``mbist_mode`` has no clock, and the chip's test controller changes it
with ``clk`` running. It enters the ``clk`` domain through one
``fg_bit_sync`` in the top level, and the ingress valid, the descriptor
valid and drop counters, the aging read, the BIST start, the BIST engine
and the twelve memory test multiplexers all take the synchronized copy.
Every flip-flop that depends on the mode therefore sees a change at the
same edge, two edges after the synchronizer's first stage takes it. The
edges that follow a rise and a fall at the ports are given in the interface
document, section 6.4.

The core reset does not clear the synchronizer, so it tracks the pin
through a reset and the mode stands when the reset ends. Its flip-flops
have no reset and stay off the scan chains like the other synchronizers.

In func mode the pin is left free and bounded as an asynchronous input,
one core cycle without clock latency and no hold check. It reaches only
the first stage. The first stage samples the pin after the clock's
insertion delay less the pin's delay to it. In the release 1.6 layouts
that point lies 143.2 to 383.5 ps after the edge at the ``clk`` pin in the
base grade and 161.4 to 380.0 ps in the full-rate grade, over both corners
(``make mode-sync-timing``, run record *Release 1.6 memory test mode
synchronizer*). The interface document gives the range from 100 ps before
to 450 ps after an edge as the one in which a change can be taken at
either of two edges. It holds the measured range with the first stage's
setup (at most 14 ps) and hold (at most 17 ps) times added, and a
simulation without clock insertion delay, which samples at the edge. The
mode-sync-timing check fails a layout whose sampling point leaves the
range from 80 ps before to 430 ps after the edge. The mbist and shift modes hold it at 1 and 0. The
synchronized copy is never held by case analysis, so its paths to the
1,400 multiplexer selects and the other users are timed as single-cycle
``clk`` paths in every mode. The mode-sync check holds the synthesized
netlist and the layout to this structure.

7. Registers and crossings
==========================

Every register is in the ``clk`` domain. The APB side turns each transfer
into a level request, which crosses to ``clk`` through a two-flop
synchronizer. The ``clk`` side performs the access and raises a level
acknowledge, which crosses back. The request and its address and data are
held stable while they cross, and the read data are held while the
acknowledge crosses, so each payload is qualified by its own synchronized
handshake bit. A four-phase handshake returns to idle on both sides after a
reset of either side, so no stale request can be replayed. The third
crossing is ``mbist_mode`` (section 6.5).

The register map is in the interface document, section 7.

8. Test
=======

8.1 Scan
--------

Scan uses sixteen chains. Chains 0 to 14 hold the ``clk`` domain, balanced
within 10 %, and chain 15 holds the ``pclk`` domain, so no chain mixes
clocks. Synchronizer flip-flops stay off the chains. Flip-flops are swapped
to scan cells after the floorplan and stitched by location after global
placement. Once the clock tree is built, each chain is reordered so that
the flip-flops of one clock leaf follow each other, with its first and last
flip-flops kept. The scan ports are in the RTL, with the outputs tied low
there.
Clock gates take ``scan_en`` as their test enable.

8.2 Memory test
---------------

``fg_mbist`` runs March C- on all twelve macros in parallel with a solid
data background. Each wrapper compares its read word against the expected
bit and registers a miscompare, which the engine collects into one sticky
flag per macro. The engine and the wrappers' multiplexers read the
synchronized mode (section 6.5), so a fall of ``mbist_mode`` clears the
sequencer and the compare pipeline at one edge, and ``done`` cannot be set
by a compare that was still in flight.

9. Floorplan
============

9.1 Outline
-----------

The macros take 14,045 um\ :sup:`2` (eight of 16.72 x 84 um and four of
16.72 x 42 um). About 10,500 flip-flops as scan cells and the rest of the
48,000 cells take about 7,000 um\ :sup:`2`, and the hold buffers on the
1,400 macro inputs about 400 um\ :sup:`2`. At 52 % utilization the core is
about 300 x 137 um, a ratio of 2.2:1.

The outline was frozen at RTL freeze from the synthesized netlist. Its
cells take 7,635.5 um\ :sup:`2` as scan cells, so at 52 % and 2.2:1, rounded
up to whole sites and rows, the core is 302.886 x 137.700 um. A margin of
2.16 um on every side puts the macro origins on both the row grid and the
M4 track grid, so the die is 307.206 x 142.020 um.

9.2 Macro row
-------------

The twelve macros stand in one row flush with the south core edge, all
unrotated or mirrored so that their M4 pins face a channel. From west to
east the row holds way 0 and way 1, then the four 256x64 macros stacked in
two columns of two, then way 2 and way 3. Each way's source and destination
macros face each other across a channel of at least 18 um (27.56 um in the
frozen outline) that holds the
way's comparator and key copy. The rows in a channel are long enough to
carry well taps, because ASAP7 allows 30 um from any cell to a tap. The
stacked state macros face a central channel of about 24 um that holds the
select, merge, bypass, aging and valid logic and the clock root above
``clk``.

9.3 Pins and logic bands
------------------------

The 1,442 vector and descriptor pins are spread over the north edge in the
lane order of the interface document, section 1.1. The walker, hash and key
pipeline fill the band between the macro row and the north edge, each byte
lane's input flip-flops under their own pins, and the descriptor register
sits under the descriptor pins. APB and the registers are at the south-west
corner, scan and test pins at the south-east.

9.4 Placement by unit
---------------------

Figure 1 shows every placed cell in the colour of its unit, with the macros
by way, the channels, the pin bands and arrows along the data flow from the
vector pins through the walker and the ways to the descriptor pins.

.. figure:: cedrela_fg_floorplan.png
   :width: 100%
   :alt: placed cells by unit, walker under the vector pins, table logic to the north-east, way logic in the channels of the macro row

   Figure 1. Placed layout by unit, before the clock tree and the hold
   buffers, drawn by ``make floorplan-picture``. Logic cells take the unit
   of the registers they drive.

10. Power and clock
===================

10.1 Power grid
---------------

Rails are on M1 and M2. Straps on M5, M6 and M7 connect them to M8 and M9,
which carry power alone. Signals use M1 to M7. Bumps of each rail stand at
a 50 um pitch over the block, and each feeds the M9 straps under a
footprint of 16 x 16 um. The static drop limit is 3 % at 1.25 times
power-virus power, which is 2.4 % at the virus power itself.

Under the virus each 256x128 macro counts 3.0 mW (2.1 W/mm\ :sup:`2`) and
each 256x64 counts 1.8 mW (2.6 W/mm\ :sup:`2`), against about 1.5 to 1.9
W/mm\ :sup:`2` for the logic. These macro figures are estimates, because
the macros have no power model, and so is every drop figure built on them.
The densest straps, with via stacks to the macros' M4 supply pins, lie over
the macro row, heaviest over the state macros and the central channel.
The rows of each way channel end 2.16 um from the macros. Wherever the
global M5 pitch would leave more than 1.5 um of rail beyond the last pair,
an M5 pair stands just inside the row end. *cedrela_fg power-virus IR report* gives
the grid layer by layer and the drop that it leaves.

10.2 Clock tree
---------------

The tree is built to 80 ps of skew. The macros' clock pins hang on the
register tree, not on a separate macro tree, so that the table's read and
write paths see the same insertion delay as the flip-flops around them.

Each pipeline stage of the walker and the descriptor has its own clock
gate, and most of its registers are copies of the stage before. A copy
between two gates hangs on the two branches below the point where the
gates' clock paths part, and the early and late derates of both branches
count against it. The gates of each pipeline therefore sit behind one
clock buffer of their own, placed before the tree is built, so that the
stages share the tree down to that buffer. There are three such groups,
listed below.

=====================  ===========================================================
Group                  Clock gates
=====================  ===========================================================
Walker                 ``u_ingress`` and the eight ``u_walker`` step gates
Descriptor walk        the eight ``u_desc`` walk stage gates
Descriptor wait        the four ``u_desc`` wait stage gates, the fields gate and
                       the output gate
=====================  ===========================================================

The header vector's input paths are one port buffer long and their least
input delay counts from the mean clock arrival, so registers clocked at
the mean would each need a delay cell. The ingress gate therefore takes its
clock one tree stage ahead of the walker gates, through one small buffer,
and the ingress registers are clocked about 11 ps before the mean at FF
and 13 ps at SS. The stage alone would put them 48 ps early at SS, past the
port skew limit of 5 % of the period. The copies from the ingress registers
into walker step 1 take the hold buffers that this moves.

11. Timing budgets
==================

The paths below bind the period. Each is checked at placement at the SS
corner with scan flip-flops, clock gates, 5 % on-chip variation and
uncertainty. The port budgets are those of the base grade, and section
13.2 gives them at 840 ps.

=================================  ====================================================
Path                               Budget
=================================  ====================================================
pin to input register              941 - 380 input delay - 30 = 531 ps
output register to pin             941 - 420 output delay - 30 = 491 ps
walker step                        11:1 select of the decoded position and a few gates
position decode                    byte select, 12-bit add and range compare
macro read to way hit              240 ps clock to output + 10 %, bypass mux, 256-bit compare
hit to merged entry                Identification compare, victim choice on four ticks, merge
merged entry to macro pins         a full cycle of wire for the write phase
=================================  ====================================================

12. Release 1.2 engineering change
==================================

Release 1.2 adds the fragment size checks (reasons 8 and 9, section 4.1)
and their two counters as a functional ECO on the routed database of
release 1.1. The outline, the pins and the place of every start cell stay
as they are. Start cells that the patch leaves driving nothing are
removed, and fill cells give their sites to the new cells.

12.1 Start and golden netlists
------------------------------

The start is release 1.1's routed and hold-repaired database. The build
rebuilds it from the release 1.1 RTL, which it makes by reverse-applying
the committed RTL difference to a copy of the RTL, and compares a
fingerprint of its cells, places and routes with the one recorded from
release 1.1. The build stops when they differ. The golden netlist is the
synthesis of the new RTL with the same script and settings.

The RTL difference keeps every register of release 1.1 at its name and bit
position. The new reason bit therefore leads each packed struct of the
descriptor stages, and the two new counters follow the twelve old ones.

12.2 Patch
----------

The new function enters the start at a few nets, which are its
rectification points. The patch changes only those nets and keeps the
start's logic behind them (its incrementers, compares and read multiplexer).
The points and the logic between them follow from the RTL difference.

=====================  ====================================================  ===========================================
Group                  Start nets that change                                 Patch logic
=====================  ====================================================  ===========================================
Rules stage            data of ``reason[0]``, ``verdict[0]``,                 size compare on the walker's last stage,
                       ``lookup_mark_bad``, new ``reason[3]``                 ranked after the walk reasons
Wait stages            new top reason bit in each of the four stages          one inverter a stage (the flip-flops have QN only)
Result merge           ``result_bad`` into the reason merge, the verdict's    the bad flag masked by the top bit, the
                       no-reason term, new ``descriptor_q`` bit and           no-reason term cleared by it, the output
                       ``desc_data[293]``                                     bit
Drop counters 1 to 7   the descriptor event on the loads of the seven         one gate that masks the event when the final
                       drop counters' compares alone                          reason's top bit is set
Counters 12 and 13     two new 32-bit counters                                step decode, saturating increment, clear
Read                   data of ``access_rdata`` and ``access_error``          the two new words ORed into the read data,
                                                                              and their decodes out of the error
=====================  ====================================================  ===========================================

Both new addresses read zero with an error in release 1.1, so the new words
join the read data by an OR at the register's data pin, where release 1.1
leaves at least 160 ps of setup slack. The old drop counters compare three
reason bits, so a reason of 9 (1001) would count as 1. Masking the one
event term that the seven compares share keeps their incrementers. The
reason's top bit reaches the merge late, from a register on a gated clock,
so each of its uses (the bad flag, the no-reason term, the drop counters'
event and the output bit) is one gate. The rules stage takes its walk
reason bits 0 and 1 ahead of their hold buffers, and the hold buffer of bit
0, which then drives nothing, is removed. Verdict bit 0 is already set for
every walk drop, so it gains only the size drop.

The patch logic is written as its own module (``eco/fg_patch_1_2.sv``),
whose ports the map ``eco/patch_1_2.map`` joins to start pins, new
registers and the output port. The map names start nets, so the patch
generator first checks the start's fingerprint and stops on any other
start. The logic is synthesized on its own, against the start's own timing.
For each input port the latest arrival on its start net, and for each
output the earliest required time at the start pins that it drives, are
read from the start database in functional mode at SS, counted from the
mean clock arrival at the registers and given to synthesis as input and
output delays on a virtual clock of 941 ps (``eco/patch_timing.tcl``). New
registers take a typical launch (100 ps after the mean clock arrival) and
capture (60 ps before the edge), and 20 ps is kept for wires. A start
flip-flop whose output keeps start loads feeds the patch through a buffer
of its own, placed beside it, so that the patch's wires do not slow the
start's paths from that flip-flop.

The patched start is then proved equal to the golden netlist as a
combinational network between the same cut points (register outputs,
inputs and macro outputs, with ``scan_en`` at 0) by an equivalence
checker. New registers keep their golden names. Start cells that no longer
drive anything are removed. Sign-off's equivalence check then compares the
final netlist, after placement, scan and repair, with the golden netlist
and the RTL.

The first method copied every changed endpoint's golden cone into the
start, cut at nets that the start already computed. It replaced the whole
logic of the seven old drop counters and of the read data, about twice as
deep as release 1.1's, and missed the setup goal. It stays available
(``ECO12_PATCH=copied``), and the run record gives its figures.

12.3 Placement, clock and scan
------------------------------

A new cell is placed at the mean of the pins it connects to and legalized
with every start cell locked, into sites that fill cells near it give up.
New registers take the clock leaf net of the nearest start register on the
same clock or clock gate, at most four new sinks on one leaf, and only a
leaf that clocks registers alone (a leaf that also feeds a clock gate
arrives early, and load there delays the gate's subtree), so the tree gains
no buffer. New registers join scan chains 0 to 14 only (the
``clk`` domain), each into the shortest chain at the link that it
lengthens least, so the chain lengths stay within one of each other. Chain
15 keeps the ``pclk`` domain alone. The chain list follows, and the shift
test traces the chains from the netlist.

12.4 Routing and repair
-----------------------

Nets whose pins changed lose their wires and are routed incrementally.
Setup and hold are repaired with the start cells held and locked, so
repair adds buffers and sizes only new cells. A second round on the
extracted, routed patch may also swap the threshold voltage of start cells
that are not in the clock tree, which keeps their footprint and wires.
Timing is read in all three modes at SS and FF, with clock slew and skew,
by sign-off.

12.5 Budgets
------------

The size checks add the sum of 8 x offset and the length, a 13-bit carry
above the three low bits, and its compare against 65,583. They start at
the walker's last stage, beside the walk reasons, and join them one gate
ahead of the reason, verdict and mark-bad registers. The start's
``reason[0]`` and ``reason[1]`` data pins sit behind hold buffers, which
the new gates follow. The merge gains one gate on the bad flag and on the
no-reason term. The seven drop counters gain one gate on their event, and
the read data one gate at the register. In release 1.1 these endpoints have
at least 90 ps of setup slack at SS (counters), 146 ps (rules stage) and
160 ps (read data) in func. In the flow, whose reset bound holds in every
mode, the read data register reads about +45 ps from ``rst_n`` through the
test-mode reset, so the ECO's repair reads its own constraints
(section 6.4). The run record *Release 1.2 patch at its rectification
points* gives the slack of each after the patch.

13. Speed grades
================

The block comes in two speed grades of one function, outline, pin map,
mode set and port budget set, so that either grade takes the same slot in
the chip. The full-rate grade carries the minimum-frame packet rate of one
400GbE port, 400 Gb/s / (84 bytes x 8) = 595.24 M packets/s, with one
table access per two cycles, which sets its core clock at 1.1905 GHz. The
grades are listed below.

=====================  ==============================  ==============================
Item                   Base grade                      Full-rate grade
=====================  ==============================  ==============================
Sign-off level         ``cedrela_fg``                  ``cedrela_fg_full_rate``
Core clock             941 ps (1.0625 GHz)             840 ps (1.1905 GHz)
Fragment rate          531.3 M/s                       595.2 M/s
Vector rate            1,062.7 M/s                     1,190.5 M/s
Scan shift, APB        10 ns                           10 ns
Layout                 layout of its own with spares   layout of its own with spares
                       and macro clock gates           and macro clock gates
                       (sections 14 and 15)            (sections 14 and 15)
Constraints            ``constraints/``                ``constraints/full_rate/``
Macro power, virus     3.0 and 1.8 mW                  3.37 and 2.02 mW (x 941/840)
=====================  ==============================  ==============================

13.1 RTL
--------

Both grades are synthesized from the same RTL. Timed at 840 ps, the
release 1.2 layout misses setup by up to 42 ps in the table's victim
choice and aging, in the drop counters and in the rules stage, but that
layout was built and repaired for 941 ps. Synthesis and layout at 840 ps
with the base grade's floorplan, pins, grid, scan and clock tree settings
close every one of those paths with at least 60 ps to spare, so no RTL
change was made for the full-rate grade. The run record *Full-rate grade
at 840 ps* gives the paths by class before and after.

13.2 Constraints
----------------

Each base mode file takes the core period from ``clk_period``, 941 ps
unless set, and the full-rate mode files set it to 840 ps before they
source the base file of the same mode. The crossing bounds and the reset
and scan port bounds of one core cycle follow the period. The port budgets
do not, because the delays outside the block stay as they are, so the
header input paths get 840 - 380 - 30 = 430 ps and the descriptor output
paths 840 - 420 - 30 = 390 ps. The port skew limit of 5 % of the period
is 42 ps.

The full-rate layout is not an ECO of the base layout, so its flow
constraints bound the paths through the test-mode reset gates as shift
mode does (10 ns less the scan input budget of 4 ns), which is the bound
that the release 1.2 ECO's repair reads (section 6.4).

13.3 Reset lengths and ticks
----------------------------

The minimum length of ``rst_n`` is six ``pclk`` cycles, 60 ns, in both
grades (section 6.3). That is 64 ``clk`` cycles in the base grade and 72
in the full-rate grade. ``presetn`` keeps six ``pclk`` cycles. Aging counts
ticks of 2\ :sup:`tick_shift` cycles, so a tick is 11 % shorter in time at
the full rate, and ``TIMEOUT`` is set in ticks for the grade in use.

13.4 Build
----------

``make layout`` builds a grade under ``build/base_1_6`` or, with
``GRADE=full_rate``, ``build/full_rate_1_6``: synthesis of the RTL,
floorplan with spares, placement with each input port's buffer beside its
pin, clock tree with its root beside the ``clk`` pin, routing, finishing
and the scripted repair on the routed database, then the bump feed
points, views and hand-off. ``RELEASE=1.5`` builds release 1.5 under
``build/base_1_5`` or ``build/full_rate_1_5`` from the RTL before the
synchronizer of section 6.5, and ``RELEASE=1.4`` builds release 1.4 under
``build/base`` or ``build/full_rate``: the base-layer database from the
release 1.3 RTL and the metal-only change on it (section 14). Releases 1.2
to 1.5 take their constraints from ``constraints/release_1_5``, in which
``mbist_mode`` is a mode input as it was then, and place their port
buffers and clock root as they were. The repair buffers any input that meets
logic directly, because the flow's own repair can take away the buffer
that it put at a port (``presetn`` in the first full-rate layout). ``make
signoff`` rebuilds releases 1.2 to 1.5 to their signed-off DEFs, then
rebuilds and signs off both grades. The full-rate views are committed
under ``views/full_rate``.

14. Spare cells and metal-only changes
======================================

From release 1.4 each grade's base-layer database carries spare cells, so
that a change found after the base layers are made goes into the metal and
via layers alone. The base-layer database of either grade is a layout of
its own from the release 1.3 RTL at the grade's clock, with the floorplan,
pins, pin order, power grid, scan plan and clock tree plan of release 1.3.
The base grade is no longer carried as an ECO of release 1.1.

14.1 Spare kinds and clusters
-----------------------------

Spares stand in clusters, each with the cells below and one tie cell. The
kinds are enough to build any small patch: a multiplexer from an AND-OR
gate, a register with its synchronous reset from a flip-flop and an AND
gate, and buffers to repair a long new wire.

==========  =============  ===========  ==========
Kind        Cell           In cluster   In block
==========  =============  ===========  ==========
inverter    ``INVx1``      3            111
inverter    ``INVx3``      1            37
buffer      ``BUFx2``      2            74
buffer      ``BUFx4``      1            37
NAND        ``NAND2x1``    2            74
NAND        ``NAND3x1``    1            37
NOR         ``NOR2x1``     2            74
NOR         ``NOR3x1``     1            37
AND         ``AND2x2``     5            185
OR          ``OR2x2``      2            74
AND-OR      ``AO22x1``     3            111
AOI         ``AOI21x1``    1            37
AOI         ``AOI22x1``    1            37
OAI         ``OAI21x1``    1            37
OAI         ``OAI22x1``    1            37
XOR         ``XOR2x1``     1            37
XNOR        ``XNOR2x1``    1            37
flip-flop   ``SDFHx1``     2            74
tie         ``TIELOx1``    1            37
==========  =============  ===========  ==========

That is 1,147 spares and 37 tie cells, about 2 % of the placed cells, and
74 spare flip-flops. AND and AND-OR gates lead the mix, because a change
that holds or selects a register's data takes one of them a bit. All are
LVT, faster than the RVT of most of the logic, because a patch gate always
adds a detour to the cluster, and an idle LVT cell leaks little. The
spares count in power, drop, SLVT share and utilization.

The clusters stand on a grid. The north band holds two rows of 11, at
27.5 um in x and 25.6 um in y, and each of the five macro channels holds
three, on the channel's centre line, 28 um apart from 14 um above the macro
row's south edge. No site of the core lies farther than 19.6 um from a
cluster centre (the half diagonal of a grid cell, or half a way channel's
width beside half the spacing), against 20 um allowed, so every register
of the walker, rules, table control, descriptor and register units has a
cluster within reach. The placed design is checked for it.

Spares are named ``spare_cNN_KIND_K``, with ``NN`` the cluster, and each
cluster's tie cell ``spare_cNN_tielo``. They are placed in the rows nearest
the cluster centre, in lines of about 6 um, after the well taps and before
the power grid and global placement, with a fixed placement status. The
combinational spares and the tie cells are also marked don't-touch, so
that repair and buffer removal leave them. The flip-flops are not, because
the clock tree builder stops on a don't-touch sink.

14.2 Tie-offs, clock, reset and scan
------------------------------------

Every input of a cluster's spares hangs on the cluster's tie cell (net
``spare_cNN_tie``), and every output is open. A change disconnects only
the input pins that it uses from the tie net and connects them to its own
nets, so the unused inputs of a used spare, and the other spares of the
cluster, stay tied. The tie net itself is never reconnected or removed.

The spare flip-flops' clock pins are on the clock port's net at placement,
so the tree builder takes them as sinks of the register tree and balances
them. A change that uses one needs no clock wire and moves no clock
arrival. They cost 74 sinks on the tree. Like every functional register,
a spare flip-flop has no asynchronous reset. A change that needs a reset
builds it in the data path from an AND gate and the unit's synchronized
reset net, as the RTL's synchronous resets are built. The spare
flip-flops stay off the scan chains, with scan enable and scan input tied
low, so a used one captures its data in shift mode too. Its data input is
then not observed and its output not controlled by scan, which costs the
stuck-at coverage of the logic next to it until a later metal change
stitches it into a chain (its scan input from a neighbour's output, its
output into the next scan input).

14.3 Metal-only change
----------------------

A metal-only change adds, removes, moves and resizes no cell, and leaves
the fill as it is. Its logic is derived at rectification points from the
synthesis of the new RTL, as in release 1.2 (section 12.2): a patch module
whose ports a map joins to named start pins, synthesized with the spare
kinds alone against the start's own arrival and required times, and
proved equal to the golden netlist by an equivalence checker before it is
applied. Each patch cell takes a free spare of the same cell, the nearest
to the centre of the pins that it connects. Start flip-flops feed the
patch directly, with no buffer of their own as in release 1.2, because a
spare buffer cannot stand beside each of them. The change then only
reconnects pins: spare inputs from the tie net to the patch's nets, spare
outputs to their loads, and the data pins of start registers to the
patch. Nets whose pins changed lose their wires and are routed
incrementally. The stage runs no resizer, whose repairs add and resize
cells. A setup, hold or slew fix is a listed rewiring of a named free
spare buffer or inverter pair into a patch net. The stage compares every cell,
its master, place and orientation, and the fill, before and after, and
stops on a difference. Sign-off's frozen check then holds the base
layers, ports, pins, pin order and outline against the base-layer
database, and its equivalence check holds the result against the new
RTL's synthesis.

14.4 Release 1.4 change
-----------------------

Release 1.4 stops the walk at a Hop-by-Hop Options header after the first
header (section 4). In each walker step from 2 to ``WALK_DEPTH`` the
change holds the step's kind, position and fragment fields and sets its
stop code to MALFORMED, as the odd-AH rule does. The start already holds
that action behind one net of each step, the term that the odd-AH rule
drives, so the change enters each step at that net and not at its 17 data
pins. The points are found on the start by ``eco/find_points.py``: it
simulates the start and the golden netlist from shared register outputs,
with types drawn to hold Hop-by-Hop, the other extension headers and
types one or two bits away from 0, forces or holds each net behind the
step's position data with the rule's condition, and keeps the net nearest
the data that gives the golden data of the whole step. Where a point
leaves the stop code, two OR terms set it at the stop register's data
pins. The condition is then cut to the bits of the step before that the
start's own logic needs, because the start already tells an extension
header from the other types. The equivalence checker proves the result
over every register, as in section 12.2, and a map that takes one
condition bit from the wrong register fails that proof.

The patch takes 29 spares in the base grade and 19 in the full-rate grade,
all in the north band (integration notes, section 10). The condition's
gates stand by the registers of the step before, and each
point's gate, a cell of its own, by the point, so that the start's
registers drive no long patch wire and the late point nets gain one gate
and a short detour. Earlier patches at the 105 data pins of the steps and
at the consume select of each step took far more spares and missed setup;
the run record *Release 1.4 metal-only change* gives each attempt with its
figures.

15. Power recovery
==================

Release 1.5 draws at least 10 % less power than release 1.4 under the
power virus in each grade, at most 103.6 mW in the base grade and 116.0 mW
in the full-rate grade, as sign-off's power figure at TT in func with the
macros' fixed estimates counted as before. Function, latency, throughput,
outline, pins, modes and every timing goal stay as they are. Each grade is
a new layout from the release 1.5 RTL with the spare plan of section 14,
all spares free again.

15.1 Where the power goes
-------------------------

*cedrela_fg power-virus IR report*, section 3.1, splits release 1.4's power
of each grade by group and by unit. Of the base grade's 115.2 mW, the
twelve macros take 68.2 mW: 31.2 mW of fixed estimates and 37.0 mW of
their views, of which 34.5 mW is clock-pin energy. Each view charges
1.345 pJ on every clock edge whether ``ce_in`` is high or not, and the
table's macros are clocked on every edge of ``clk``. Under the virus the
macros' chip enables are high in 60 to 66 % of the cycles (the activity
of the virus run), so about 37 % of that energy buys nothing. All leakage
together is 1.6 mW, so a change of threshold voltage is no lever.

15.2 Candidates
---------------

Each candidate below was weighed on release 1.4's power report before any
layout. A saving is the internal power of the cells whose clock stops,
times the share of cycles in which it stops under the virus. The
full-rate grade saves more, because the same energy per edge comes at a
higher rate.

========================================  ===========  ===========  =========
Candidate                                 Base         Full rate    Taken
========================================  ===========  ===========  =========
Clock gate per macro on its chip enable   12.9 mW      14.5 mW      yes
Clock gates of the per-way key copies     0.7 mW       0.8 mW       no
Clock gates of the request and entry      0.3 mW       0.3 mW       no
Clock gates on the valid rows by group    about 1 mW   about 1 mW   no
Hold buffers, vector and descriptor       0.4 mW       0.5 mW       no
Threshold voltage                         under 1.6    under 1.8    no
========================================  ===========  ===========  =========

The macro gates carry the saving. The key copies of the four ways (1,024
flip-flops) load only on a lookup's capture, so behind a gate of their own
they would be clocked in about half the cycles under the virus. They keep
their load enables for the reason given in section 15.4. The request and
entry registers load as seldom, but they drive the macros' address and
write data pins, whose hold margin at FF was 10 to 14 ps in release 1.4.
A gate of their own would launch them from another branch of the tree and
cost hold buffers on those pins, so they keep their load enables. The valid rows would
need one gate per group of rows and a reset path through each, for a
saving of the same size, so they stay as they are. The hold buffers draw
0.4 mW in all, too little to redraw the clock arrival plan for. Under the
virus every pipeline stage of the walker and the descriptor loads in every
cycle, so their registers save nothing from gating, and their fields are
read at their last stage.

15.3 Macro clock gates
----------------------

Each macro wrapper holds an integrated clock gate in front of its macro's
clock pin. The gate's enable is the macro's own chip enable after the
memory test multiplexer, the net that the macro samples at the same edge.
The gate's latch holds that net through the high phase, so the macro is
clocked in exactly the cycles in which it is read or written. The enable
comes from flip-flops through two or three gates: the read phase, the
waiting flag and the registered lookup valid for a read, the registered
write and insert flags for a write, the aging flag in an idle read phase,
and the engine's registered chip enable in mbist.

The behaviour in each mode and state is listed below.

=====================  ================================================================
Mode or state          Macro clock gate
=====================  ================================================================
func, lookup           open in the read phase for all twelve macros
func, update, insert   open in the write phase for the written way's state macro,
                       and for its two address macros on an insert
func, aging read       open in the idle read phase for the four state macros
func, idle             closed
bypass                 no macro access, so no effect (the bypass reads flip-flops)
mbist                  open in each cycle in which the engine reads or writes
shift                  open, because ``scan_en`` is the gate's test enable
capture                as in func, from the enable that the scan load sets
reset                  as in func; the read phase is held, so with aging enabled the
                       four state macros are clocked in every cycle of a reset
=====================  ================================================================

A macro that is not clocked keeps its read data, where before it returned
unknown data after a cycle without a read. No logic reads the macro data
outside the cycle after a read, so this changes nothing at the ports.

15.4 Key copy clock gates
-------------------------

A first layout of the base grade gave each way's key copy a gate of its
own on the lookup's capture, in the descriptor's wait group. It drew
98.61 mW against 100.76 mW for the same layout without those gates, and
its hold buffers did not grow. The scan chains end on key copies, however,
and the timing views then gave the scan outputs that those copies launch
7.5 ps (SS) and 8.0 ps (full rate) less slack than the flat timing, over
the view check's limit of 5 ps (integration notes, section 5.4). The
macro gates alone meet the power goal of both grades, so the key copies
keep their load enables. The run record *Release 1.5 power recovery*
gives both layouts.

15.5 Clock tree
---------------

The macro clock gates stand beside their macros' clock pins. Before the
tree is built the gates' clock pins, not the macros', leave the clock net.
After the tree, each gate takes its clock from the parent of the register
leaf buffer nearest its macro, where release 1.4 put a copy of that leaf
buffer (section 10.2). The gate stands in for that copy and takes the
copy's strength (``ICGx5`` to ``ICGx8DC`` for a leaf of ``x5`` to ``x8``
and above), so the macro's clock arrives one gate's delay after the registers
around it, as it arrived one buffer's delay after them before. The
smallest gate would put the macro clock about 140 ps late at SS, with a
slew past the library's limit. The table's read and write paths thus keep
the insertion delay of the registers around them.

15.6 Test
---------

The memory test runs with the gates in place and opens each gate in every
cycle that the engine accesses. A check of the project's own follows
every macro's clock pin over the workload and memory test runs and fails
if a macro is accessed (chip enable high at an edge of ``clk``) without a
rising edge of its clock pin. A copy of the RTL whose gate enables come a
cycle late must fail it. Scan shift, the four-state reset run and the
counter saturation run are repeated on the new layouts.
