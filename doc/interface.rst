.. ============================================================================
.. interface.rst   ports, formats, registers and ordering rules
.. ============================================================================

======================================
cedrela_fg port and register interface
======================================

cedrela_fg takes one header vector per ``clk`` cycle and returns one
descriptor for every vector it accepts, exactly ``WALK_DEPTH`` + 7 cycles
later. Software reaches the block through an APB3 slave on ``pclk``. This
document gives everything that can be seen at the ports and registers. A
testbench and reference model can be written from it alone.

``WALK_DEPTH`` is 8 in this implementation, so the latency is 15 cycles.
The block is built in two speed grades, the base grade at 941 ps and the
full-rate grade at 840 ps. They behave the same cycle for cycle, and only
the reset length in ``clk`` cycles (section 6) differs between them. The
figures of each grade's release 1.6 layout, which carries 1,147 spare
cells, are given below from its whole sign-off run on commit ``aadbb4b``
and its power-virus bench run.

=======================================  ==================  ==================
Figure                                   Base grade          Full-rate grade
=======================================  ==================  ==================
``clk`` period                           941 ps              840 ps
Fragment rate, virus run                 531.36 M/s          595.25 M/s
Vector rate, virus run                   1,062.70 M/s        1,190.48 M/s
Latency                                  15 cycles           15 cycles
Setup slack at SS, func                  +58.4 ps            +39.2 ps
Power under the virus                    100.69 mW           112.76 mW
Placed cells, of them spares and ties    56,235 (1,184)      55,989 (1,184)
=======================================  ==================  ==================

1. Ports
========

The block has the ports below. All functional inputs are sampled on the
rising edge of their clock.

==================  =====  ====  ======  ============================================
Port                Width  Dir   Clock   Function
==================  =====  ====  ======  ============================================
``clk``             1      in    --      core clock, 941 ps (840 ps in the full-rate grade)
``rst_n``           1      in    async   core reset, active low
``hv_valid``        1      in    clk     header vector valid
``hv_data``         1088   in    clk     header vector (section 2)
``desc_valid``      1      out   clk     descriptor valid
``desc_data``       352    out   clk     descriptor (section 3)
``pclk``            1      in    --      APB clock, 10 ns, asynchronous to ``clk``
``presetn``         1      in    async   APB reset, active low
``apb_paddr``       12     in    pclk    byte address
``apb_psel``        1      in    pclk    select
``apb_penable``     1      in    pclk    access phase
``apb_pwrite``      1      in    pclk    write
``apb_pwdata``      32     in    pclk    write data
``apb_prdata``      32     out   pclk    read data
``apb_pready``      1      out   pclk    transfer complete
``apb_pslverr``     1      out   pclk    transfer error
``scan_en``         1      in    --      scan shift enable
``test_mode``       1      in    --      scan test mode
``scan_in``         16     in    --      scan chain inputs
``scan_out``        16     out   --      scan chain outputs
``mbist_mode``      1      in    --      memory test mode
==================  =====  ====  ======  ============================================

Cycle *t* of ``clk`` is the cycle that starts at rising edge *t*. An
input presented in cycle *t* is sampled at edge *t* + 1, and an output of
cycle *t* changes at edge *t*.

There is no back-pressure. ``hv_valid`` may be high in every cycle.
``desc_valid`` and ``desc_data`` change only on the rising edge of ``clk``
and come straight from flip-flops.

In functional use ``scan_en``, ``test_mode`` and ``mbist_mode`` are 0.
``scan_out`` is 0 in functional mode until scan is inserted. It carries the
chains only when ``test_mode`` is 1.

1.1 North edge pin order
------------------------

The header vector and descriptor pins are placed on the north edge in the
order below, from west to east. The order follows the byte lanes of the
ingress pipeline. It is fixed and will not change.

========  ===========================================  ====================
Position  Pins                                         Order inside group
========  ===========================================  ====================
1         ``hv_valid``                                 --
2         ``hv_data`` byte lanes 0 to 135              lane 0 first, bit 0 westmost in each lane
3         ``desc_valid``                               --
4         ``desc_data`` byte lanes 0 to 43             lane 0 first, bit 0 westmost in each lane
========  ===========================================  ====================

Lane *n* of a bus is bits 8 *n* + 7 down to 8 *n*. The edge therefore
carries ``hv_data[0]``, ``hv_data[1]`` and so on to ``hv_data[1087]``, then
``desc_valid``, then ``desc_data[0]`` to ``desc_data[351]``. ``clk``,
``rst_n``, the APB, scan and test pins are on the south edge.

2. Header vector
================

A vector describes one packet. It holds bytes 0 to 127 of the packet,
counted from the first byte of the IPv6 base header, and three fields added
by the ingress pipeline.

=================  ============================================================
Bits               Content
=================  ============================================================
8 *i* + 7 : 8 *i*  packet byte *i*, for *i* = 0 to 127
1039:1024          packet length in bytes, base header included
1055:1040          ingress port number (not used by the checks)
1087:1056          timestamp (not used by the checks)
=================  ============================================================

Multi-byte packet fields are in network order, so the most significant
byte has the lowest byte number. Bytes at or beyond the packet length are
present but carry no meaning.

Vectors that carry a Fragment Header are never presented in adjacent
cycles. Section 5.5 gives the outcome when an upstream stage breaks this
rule.

3. Descriptor
=============

Every accepted vector produces one descriptor. Its fields are listed below.

==========  =====  ==================  ====================================================
Bits        Width  Field               Content
==========  =====  ==================  ====================================================
127:0       128    ``src``             packet bytes 8 to 23, byte 8 in bits 7:0
255:128     128    ``dst``             packet bytes 24 to 39, byte 24 in bits 135:128
287:256     32     ``ident``           bytes 4 to 7 of the Fragment Header, byte 4 in bits 263:256; 0 when ``frag`` is 0
289:288     2      ``verdict``         section 3.1
293:290     4      ``reason``          section 3.2; 0 unless the verdict is DROP
306:294     13     ``frag_offset``     Fragment Offset; 0 when ``frag`` is 0
307         1      ``more``            M flag; 0 when ``frag`` is 0
315:308     8      ``end_type``        type of the header at which the walk ended (section 4.3)
323:316     8      ``end_offset``      byte offset of that header, 255 when it is 255 or more
339:324     16     ``length``          packet length, copied from the vector
347:340     8      ``set``             train table set of the key (section 5.1)
349:348     2      ``way``             way of the train; 0 unless the table was accessed
350         1      ``frag``            a usable Fragment Header was found
351         1      ``hit``             the train was already in the table
==========  =====  ==================  ====================================================

Bits 287 to 0 are the key of the vector. The key is the 36 bytes
``src``, ``dst`` and ``ident`` in packet byte order, so key byte *k* is in
bits 8 *k* + 7 : 8 *k*.

3.1 Verdicts
------------

The verdict codes are listed below.

====  ============  ===========================================================
Code  Name          Meaning
====  ============  ===========================================================
0     FORWARD       no usable Fragment Header, passed
1     ATOMIC        atomic fragment (offset 0, M = 0), passed without table access
2     FRAGMENT      fragment accepted and recorded in the train table
3     DROP          dropped, ``reason`` gives the cause
====  ============  ===========================================================

3.2 Drop reasons
----------------

Each dropped vector carries exactly one reason, and each reason has its own
drop counter (section 7).

====  =================  ======================================================
Code  Name               Cause
====  =================  ======================================================
1     FIRST_INCOMPLETE   first fragment whose chain does not reach a complete upper-layer header inside the vector and the packet
2     REPEATED_FH        a second Fragment Header in the chain
3     TRAIN_BAD          fragment of a train marked bad
4     CHAIN_TOO_LONG     more than ``WALK_DEPTH`` extension headers
5     MALFORMED          AH with an odd length field, Hop-by-Hop Options header after another header, or an extension header cut off by the packet length
6     SLOT_CONFLICT      table access lost because the spacing rule was broken
7     EXT_BEYOND         not a first fragment, and the chain leaves the vector at an unread extension header
8     FRAG_OVERSIZE      fragment whose reassembled payload would exceed 65,535 bytes (section 4.4)
9     FRAG_UNALIGNED     fragment with M = 1 whose data length is not a multiple of 8 bytes (section 4.4)
====  =================  ======================================================

Code 0 is NONE. Codes 10 to 15 are not used. Codes 8 and 9 are the
fragment size checks of RFC 8200, section 4.5.

4. Extension header walk
========================

4.1 Header kinds
----------------

The walk follows the Next Header chain from the base header. Five types are
extension headers. Every other Next Header value, 59 (No Next Header) and 50
(ESP) included, is an upper-layer header and ends the walk.

=====  =====================  =====================================
Type   Header                 Length in bytes
=====  =====================  =====================================
0      Hop-by-Hop Options     (byte 1 + 1) x 8
43     Routing                (byte 1 + 1) x 8
44     Fragment               8
51     Authentication (AH)    (byte 1 + 2) x 4, byte 1 must be even
60     Destination Options    (byte 1 + 1) x 8
=====  =====================  =====================================

Byte 0 of every extension header is its Next Header. All lengths are
multiples of 8 bytes, so every header starts on an 8-byte boundary counted
from byte 40. Offsets are computed at full width. A chain never wraps
around byte 128.

The upper-layer minimum lengths used by the first-fragment rule are given
below.

==========================  ===============
Type                        Minimum length
==========================  ===============
6 (TCP)                     20
17 (UDP)                    8
58 (ICMPv6)                 4
59 (No Next Header)         0
every other type            8
==========================  ===============

4.2 Walk
--------

The walk starts at offset *p* = 40 with type *t* = packet byte 6 (the base
header's Next Header), having consumed no header. At each position the
first rule that applies, in the order below, decides.

1. *t* is not an extension header: the walk ends as UPPER.
2. ``WALK_DEPTH`` headers have already been consumed: the walk ends as
   TOO_LONG.
3. *p* >= 128: the walk ends as LEAVING.
4. *p* + 8 > packet length: the walk ends as TRUNCATED.
5. *t* = 44 and a Fragment Header has been consumed already: the walk ends
   as REPEATED.
6. *t* = 0 and at least one header has been consumed: the walk ends as
   MISPLACED_HBH.
7. *t* = 51 and byte *p* + 1 is odd: the walk ends as ODD_AH.
8. Otherwise the header is consumed. For *t* = 44 its fields are recorded
   as the usable Fragment Header: offset = bytes *p* + 2 and *p* + 3
   shifted right by 3, M = bit 0 of byte *p* + 3, Identification = bytes
   *p* + 4 to *p* + 7. If that offset is not 0, the walk ends as NONFIRST
   at *p* + 8 with type byte *p*. Otherwise the walk continues at *p* plus
   the header length, with *t* = byte *p*.

A packet shorter than 48 bytes cannot hold an extension header, so any
extension header after the base header ends the walk as TRUNCATED.

RFC 8200, section 4.1, allows the Hop-by-Hop Options header only
immediately after the base header. One that the base header names is
consumed like any other extension header, and one in any later place ends
the walk by rule 6. Rules 2 to 4 still come first, so a late Hop-by-Hop
Options header after ``WALK_DEPTH`` headers ends the walk as TOO_LONG, one
at byte 128 or beyond as LEAVING, and one cut off by the packet length as
TRUNCATED.

4.3 End position
----------------

``end_type`` and ``end_offset`` describe the first header that the walk did
not consume. That is the upper-layer header for UPPER, the header that
follows the Fragment Header for NONFIRST (offset *p* + 8, type from the
Fragment Header), and the header at which the walk stopped for every other
end.

4.4 Classification
------------------

A vector is a fragment when a usable Fragment Header was consumed
(``frag`` = 1). With its offset and M flag it is a first fragment (offset
0, M = 1), an atomic fragment (offset 0, M = 0) or a later fragment (offset
not 0). The verdict before the table follows from the class and the end of
the walk.

=============  ==================  =====================  =============================
End            No Fragment Header  Atomic fragment        First fragment
=============  ==================  =====================  =============================
UPPER          FORWARD             ATOMIC                 table access, or DROP 1 if incomplete
TOO_LONG       DROP 4              DROP 4                 DROP 4, table access
LEAVING        DROP 7              DROP 7                 DROP 1, table access
TRUNCATED      DROP 5              DROP 5                 DROP 5, table access
REPEATED       --                  DROP 2                 DROP 2, table access
MISPLACED_HBH  DROP 5              DROP 5                 DROP 5, table access
ODD_AH         DROP 5              DROP 5                 DROP 5, table access
=============  ==================  =====================  =============================

A later fragment always ends as NONFIRST and always accesses the table. A
first fragment that ends as UPPER is incomplete when *p* + minimum length
is greater than 128 or greater than the packet length.

Two size checks then apply to every fragment that the rules above do not
drop. Both use the packet length *L* of the vector, which counts the
40-byte base header as in rule 4 of the walk. Every header up to and
including the Fragment Header is a multiple of 8 bytes long from byte 0,
so the unfragmentable part cancels out of both checks.

====  ===============  ======================================================
Code  Name             Condition
====  ===============  ======================================================
8     FRAG_OVERSIZE    8 x offset + *L* > 65,583, that is, the reassembled
                       payload 8 x offset + *L* - 48 exceeds 65,535 bytes
9     FRAG_UNALIGNED   M = 1 and *L* modulo 8 is not 0
====  ===============  ======================================================

The sum is taken without overflow (17 bits hold it). Reason 8 is tested before
reason 9. Only a later fragment can meet reason 8, since *L* is at most
65,535. Reason 9 can meet first and later fragments, never an atomic
fragment. A vector that one of the walk rules drops keeps that rule's
reason, so reasons 8 and 9 never replace reasons 1, 2, 4, 5 or 7.

A first or later fragment dropped by any of these rules, reasons 1, 2, 4,
5, 8 and 9, is a rule drop. It still accesses the table with the Identification of its
first Fragment Header, and the access marks the train bad. A Fragment
Header that is not consumed (rules 3 and 4) makes no fragment, so such a
vector never accesses the table. An atomic fragment never accesses the
table, so the rules that drop it mark no train.

5. Train table
==============

5.1 Set
-------

The set of a vector is an 8-bit keyed Toeplitz hash of its 288-bit key. Let
*d* [0..287] be the key bits, *d* [*i*] = ``desc_data[i]``, and *s*
[0..295] the 296 bits of the active seed (section 7.2). Bit *j* of the set,
for *j* = 0 to 7, is the exclusive OR of *s* [*i* + *j*] over every *i*
with *d* [*i*] = 1. Every descriptor carries the set of its key, whether or
not the table was accessed.

5.2 Lookup and update
---------------------

The table holds up to 1,024 trains, four ways in each of 256 sets. A train
holds its key, a bad flag, a first-seen flag, a 14-bit fragment count
(saturating at 16,383) and the 16-bit tick at which it was last accessed. A
lookup hits when a valid way of the set holds the same 288-bit key.

The outcome of each access is given below. ``now`` is the tick of the
access (section 5.4).

==========  ==========================================  ==================================================
Lookup      Access without rule drop                    Access with rule drop (marks bad)
==========  ==========================================  ==================================================
hit, good   FRAGMENT; count + 1, tick = now             DROP with the rule's reason; bad = 1,
                                                        count + 1, tick = now
hit, bad    DROP 3; count + 1, tick = now               DROP with the rule's reason; count + 1, tick = now
miss        FRAGMENT; insert with count 1, tick = now   DROP with the rule's reason; insert with bad = 1,
                                                        count 1, tick = now
==========  ==========================================  ==================================================

Every access by a first fragment sets the first-seen flag, whether or not
a rule dropped it. An insert by any other fragment clears the flag, and a
hit by one leaves it as it was. A later fragment can be a rule drop
(reasons 8 and 9). On a miss it then inserts the train with bad = 1,
first-seen = 0 and count 1, and on a hit it sets bad and leaves first-seen
as it was. A train marked bad by a later fragment drops every fragment
that follows, the first fragment included, with reason 3 unless a rule
drops it first.

A rule drop's reason wins over TRAIN_BAD. Toward SLOT_CONFLICT the rule
reasons, 8 and 9 included, all stand alike: a rule drop that loses its read
phase is dropped with reason 6 and marks no train (section 5.5).

An insert takes the lowest-numbered invalid way of the set. When all four
are valid it takes the way whose tick is oldest, that is, with the largest
(now - tick) modulo 65,536, and the lowest-numbered of equals. Replacing a
valid train is an eviction. ``hit`` and ``way`` in the descriptor give the
outcome of the lookup and the way that was hit or inserted.

5.3 Slots
---------

The table works in two-cycle slots from reset: a read phase then a write
phase. Let cycle 0 be cycle *k* + 3 of section 6.1, the first cycle in
which a vector can be accepted, whether or not one is presented. Cycles 0,
2, 4 and so on are read phases.

A vector presented in cycle *t* that accesses the table claims the read
phase at cycle *t* + ``WALK_DEPTH`` + 2 if that cycle is a read phase, else
the one at *t* + ``WALK_DEPTH`` + 3. Accesses are carried out in the order
of their read phases, and each sees the result of every earlier access.

5.4 Ticks and aging
-------------------

A 16-bit tick counter and a cycle counter start at 0 in cycle 0. The tick
counter adds one at the end of every cycle in which the low
``CTRL.tick_shift`` bits of the cycle counter are all ones, so it advances
every 2\ :sup:`tick_shift` cycles. The tick of an access is the value of the
tick counter two cycles after its read phase.

When ``CTRL.age_enable`` is 1, every read phase that no access claims ages
one set. An aging pointer starts at set 0 and advances by one set (modulo
256) at every aging read phase. The aging of set *n* at read phase *r*
clears every valid way of set *n* whose (now - tick) modulo 65,536 is
greater than ``TIMEOUT``, where now is the tick counter at cycle *r* + 2.
Aging sees every earlier access and is seen by every later one, in read
phase order. Each cleared way counts as one aged train.

5.5 Requests that meet
----------------------

The cases below are the only ones in which two requests meet on one
resource.

==================================================  ====================================================
Case                                                Outcome
==================================================  ====================================================
two fragments of one set in consecutive slots       the second sees the first's update, as if the
                                                    first had completed
aging and a fragment of one set in consecutive      each sees the other's result in read phase order;
slots                                               a train aged in one slot misses in the next
two accesses claim one read phase (spacing broken)  the later vector is dropped with reason 6, makes no
                                                    lookup and changes no train; ``hit`` and ``way``
                                                    are 0
APB write to a counter in a cycle in which it       the write wins and the event is not counted
counts or saturates
seed commit while vectors are in flight             one vector boundary divides the vectors hashed
                                                    with the old seed from those hashed with the new
                                                    one; the boundary, counted by the cycle in which
                                                    each vector is presented, falls inside the commit
                                                    write's APB transfer
``TIMEOUT`` or ``CTRL`` write while accesses are    a new ``age_enable`` or ``TIMEOUT`` applies to
in flight                                           every aging whose read phase is at or after one
                                                    ``clk`` cycle inside the write's APB transfer, and
                                                    a new ``tick_shift`` to the tick counter from one
                                                    such cycle
APB access during a reset                           section 6
==================================================  ====================================================

Vectors that make no table access (FORWARD, ATOMIC and drops without
access) never meet in the table, whatever their spacing.

6. Resets
=========

Each reset is asserted asynchronously and released synchronously to its
own clock. Every flip-flop is cleared by a synchronous reset from the
domain's reset synchronizer, which adds two further stages after the
two-stage synchronizer so that assertion also reaches the logic on a clock
edge.

6.1 Core reset
--------------

``rst_n`` clears the whole ``clk`` domain: the pipeline, the train table's
valid bits, every register of section 7 (the seed, ``CTRL`` and ``TIMEOUT``
go back to their reset values) and the counters. Table macro contents are
not cleared. They are never read as valid because the valid bits are
flip-flops.

Let edge *k* be the first rising edge of ``clk`` that samples ``rst_n``
high. The first vector accepted is the one presented in cycle *k* + 3, the
cycle that starts at edge *k* + 3. Vectors presented from the cycle in
which ``rst_n`` falls until cycle *k* + 2 are ignored. After ``rst_n``
falls, ``desc_valid`` can still rise at the first two rising edges, each
time with the whole descriptor of an earlier vector. From the third edge it
stays 0 until the descriptor of the first vector accepted after the reset.

``rst_n`` must be held low for at least 64 ``clk`` cycles in the base
grade and 72 in the full-rate grade, with both clocks running. This is at
least six ``pclk`` cycles (60 ns), which the APB side needs to see the core
reset through its own four-stage synchronizer with one cycle of sampling
uncertainty and one of margin.

While the APB side sees the core in reset, every transfer completes with
``apb_pslverr`` = 1 and ``apb_prdata`` = 0 after one wait state, and a
write has no effect. A
transfer already waiting for the core when the core reset is seen is
completed the same way. The APB side sees the core reset from the second
rising edge of ``pclk`` after ``rst_n`` falls. A transfer whose
acknowledge was already on its way back can still complete normally, with
``apb_pready`` sampled high at one of the first three rising edges of
``pclk`` after ``rst_n`` falls. Let edge *j* be the first rising edge of ``pclk`` that
samples ``rst_n`` high. The APB side stops seeing the core reset at edge
*j* + 3, so a transfer whose setup phase starts in cycle *j* + 2 or later
completes normally.

6.2 APB reset
-------------

``presetn`` clears the APB side and the ``clk``-side half of the APB
bridge. It does not touch the train table, the registers or the counters.
The APB side is cleared at the third rising edge of ``pclk`` after
``presetn`` falls, and from then until it leaves reset ``apb_pready``,
``apb_pslverr`` and ``apb_prdata`` are 0. A transfer can still complete
normally, with ``apb_pready`` sampled high at one of the first three rising
edges of ``pclk`` after ``presetn`` falls. A write in flight when ``presetn`` falls either has no
effect or takes full effect, because the ``clk`` side can still carry out a
request that it saw before its own reset arrived.

Let edge *k* be the first rising edge of ``pclk`` that samples ``presetn``
high. The APB side leaves reset at edge *k* + 3. A transfer started
earlier, even in the cycle in which ``presetn`` rises, is held with
``apb_pready`` low until then, and then completes normally. It has at most
six wait states when its setup phase is in cycle *k* or later, and seven
when it is in the cycle in which ``presetn`` rises. ``presetn`` must be held low for at least six ``pclk`` cycles,
which also covers the synchronizer on the ``clk`` side.

6.3 Both resets
---------------

With both resets asserted together, in any order and with any overlap, each
side behaves as above. The block is fully reset once both are released and
the later of sections 6.1 and 6.2 has run its course. A reset may start in
any cycle of an APB transfer.

6.4 Test and memory modes
-------------------------

In ``test_mode`` each domain's reset comes straight from its reset pin, so
that scan can control it. A capture cycle then runs at the 10 ns shift
period, and a reset pin that changes must settle 4 ns before its capture
edge.

``mbist_mode`` has no clock. It enters the ``clk`` domain through a
two-stage synchronizer, which the core reset does not clear, and the core
uses only the synchronized copy. The clock reaches the synchronizer after
its insertion delay, so it samples the pin some time after each rising
edge of ``clk`` at the pin. A change made from 450 ps after a rising edge of
``clk`` at the pin to 100 ps before the next rising edge is taken at that
next edge, which is edge *n*. A change made from 100 ps before a rising
edge to 450 ps after it can be taken at that edge or at the next, and *n*
is then either of them. A level that lasts less than two ``clk`` cycles can
be missed, unless both of its changes fall where only one edge can take
them. The table below gives what follows a rise and a fall.

==============  =======================================  =======================================
Item            ``mbist_mode`` rises                     ``mbist_mode`` falls
==============  =======================================  =======================================
vectors         accepted up to the one presented in      accepted from the one presented in
                cycle *n*, ignored from cycle *n* + 1    cycle *n* + 1
``desc_valid``  0 from edge *n* + 2                      follows the vectors accepted from edge
                                                         *n* + 2
memory test     can be started (section 7.3)             a running test has stopped at edge
                                                         *n* + 2, with ``busy`` at 0
==============  =======================================  =======================================

``desc_valid`` is 0 at every edge from edge *n* + 2 after a rise to edge
*n* + 1 after the next fall. At every other edge it follows the vectors
accepted, and is 1 in cycle *t* + 15 for every vector presented in cycle
*t* and accepted, unless a core reset cuts it off (section 6.1). While the synchronized copy is 1 the table macros take the
memory test's port, so the table accesses of vectors in flight are lost,
and a test overwrites the macros. The core must therefore be reset after
``mbist_mode`` falls and before traffic resumes. Until that reset, the
descriptors of vectors that make a table access are not defined.

7. Registers
============

All registers are 32 bits wide, at word-aligned byte addresses. An access
to an address that is not listed, or not word aligned, completes with
``apb_pslverr`` = 1 and reads 0. A write to a read-only register is ignored
without an error. Bits not listed read 0.

7.1 Map
-------

The register map is given below.

=========  =======================  ====  =========================================  ===================
Address    Name                     Type  Fields                                     Reset
=========  =======================  ====  =========================================  ===================
0x000      ``INFO``                 RO    [7:0] ``WALK_DEPTH``, [15:8] ways (4),     0x0100_0408
                                          [31:16] sets (256)
0x004      ``CTRL``                 RW    [0] ``age_enable``, [11:8] ``tick_shift``  0x0000_0A01
0x008      ``TIMEOUT``              RW    [15:0] timeout in ticks                    0x0000_0400
0x00C      ``SEED_COMMIT``          WO    [0] write 1 to commit the seed             reads 0
0x020      ``SEED0``                RW    seed bits 31:0                             0x6A09_E667
0x024      ``SEED1``                RW    seed bits 63:32                            0xBB67_AE85
0x028      ``SEED2``                RW    seed bits 95:64                            0x3C6E_F372
0x02C      ``SEED3``                RW    seed bits 127:96                           0xA54F_F53A
0x030      ``SEED4``                RW    seed bits 159:128                          0x510E_527F
0x034      ``SEED5``                RW    seed bits 191:160                          0x9B05_688C
0x038      ``SEED6``                RW    seed bits 223:192                          0x1F83_D9AB
0x03C      ``SEED7``                RW    seed bits 255:224                          0x5BE0_CD19
0x040      ``SEED8``                RW    seed bits 287:256                          0xCBBB_9D5D
0x044      ``SEED9``                RW    [7:0] seed bits 295:288                    0x0000_00C1
0x084      ``DROP_INCOMPLETE``      RW0   drops with reason 1                        0
0x088      ``DROP_REPEATED``        RW0   drops with reason 2                        0
0x08C      ``DROP_BAD``             RW0   drops with reason 3                        0
0x090      ``DROP_LONG``            RW0   drops with reason 4                        0
0x094      ``DROP_MALFORMED``       RW0   drops with reason 5                        0
0x098      ``DROP_CONFLICT``        RW0   drops with reason 6                        0
0x09C      ``DROP_BEYOND``          RW0   drops with reason 7                        0
0x0A0      ``VECTORS``              RW0   descriptors sent                           0
0x0A4      ``ACCESSES``             RW0   table accesses (slot conflicts excluded)   0
0x0A8      ``INSERTS``              RW0   trains inserted                            0
0x0AC      ``EVICTIONS``            RW0   valid trains replaced by an insert         0
0x0B0      ``AGED``                 RW0   trains cleared by aging                    0
0x0B4      ``TRAIN_STATE``          RO    [15:0] tick, [29:16] count, [30] first     0
                                          seen, [31] bad
0x0B8      ``DROP_OVERSIZE``        RW0   drops with reason 8                        0
0x0BC      ``DROP_UNALIGNED``       RW0   drops with reason 9                        0
0x100      ``BIST_CTRL``            WO    [0] write 1 to start the memory test       reads 0
0x104      ``BIST_STATUS``          RO    [0] busy, [1] done, [2] fail,              0
                                          [27:16] fail flag of each macro
=========  =======================  ====  =========================================  ===================

``TRAIN_STATE`` holds the state of the train touched by the most recent
table access, as it was written back. It changes in the cycle two after
that access's read phase. Aging and slot conflicts leave it unchanged.

Type RW0 is a 32-bit counter that saturates at 0xFFFF_FFFF and is cleared
by a write of any value. Drop counters and ``VECTORS`` count at the edge
that raises ``desc_valid``. The table counters count in the cycle two after
the access or aging read phase.

7.2 Seed
--------

``SEED0`` to ``SEED9`` write a shadow copy. Writing 1 to bit 0 of
``SEED_COMMIT`` copies the shadow into the active seed, which the hash uses
(section 5.5). Reads of ``SEED0`` to ``SEED9`` return the shadow. A core
reset sets both copies to the reset values. Trains inserted with an old
seed are no longer found after a commit and age out.

7.3 Memory test
---------------

A write of 1 to ``BIST_CTRL`` bit 0 starts a March C- test on all twelve
macros in parallel when ``mbist_mode`` is 1 from the start of the write's
setup phase to its completion. The write is ignored when ``mbist_mode`` is
0 for the whole transfer or a test is running. Starting clears ``done``,
``fail`` and the flags and sets ``busy``. The test ends within 6,000
``clk`` cycles, and then ``busy`` is 0 and ``done`` is 1. ``fail`` is set
when any flag is set. If ``mbist_mode`` falls while ``busy`` is 1, the
engine stops at edge *n* + 2 of section 6.4 and ``busy`` is 0 from that
edge on, or from edge *n* + 3 when a start write meets the fall (below). Let edge *d* be the edge at which ``done`` would have risen had
``mbist_mode`` stayed at 1. If *d* is at most *n* + 2, the test completes
at edge *d* as usual, with ``done`` at 1 and ``fail`` and the flags final.
Otherwise the test is abandoned, ``done`` stays 0, the flags keep what was
found so far, and a later start runs the whole test again. A read of
``BIST_STATUS`` whose setup phase starts after the fall returns the state
that follows edge *n* + 2. After a test has completed, a fall of
``mbist_mode`` leaves ``done``, ``fail`` and the flags as they are.

A start write during whose transfer ``mbist_mode`` falls is either ignored,
with ``done``, ``fail`` and the flags kept, or taken. A start that is taken
clears ``done``, ``fail`` and the flags, and its test is abandoned by edge
*n* + 3 with ``busy`` and ``done`` at 0.

The macro flags are numbered as below.

=====  ===========================================
Flag   Macro
=====  ===========================================
3 w    way *w* source address (256 x 128)
3 w+1  way *w* destination address (256 x 128)
3 w+2  way *w* Identification and state (256 x 64)
=====  ===========================================

7.4 Transfers
-------------

Registers live in the ``clk`` domain. Each transfer crosses to it and back
through a four-phase handshake. The request is raised at the end of the
first cycle of the access phase, so the ``clk`` side acts on a transfer no
earlier than 20 ns after its setup phase starts, and before it completes. With ``clk`` at its functional period,
``apb_pready`` rises in the fifth cycle of the access phase, so every
transfer that completes normally has four wait states, back-to-back
transfers included. Section 6 gives the wait states around a reset. A read
returns the value of the register in one ``clk`` cycle. Every write
completes with ``apb_prdata`` = 0. Transfers complete in the order issued.
APB3 has no outstanding transfers, so no two register accesses ever meet.
