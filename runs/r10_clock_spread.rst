.. ============================================================================
.. r10_clock_spread.rst   padding around clock buffers, taken out
.. ============================================================================

==================================
Padding around the clock buffers
==================================

After the rail-end straps (run record *Power-virus hot spots at the channel
edges*) the worst node of both rails was a clock leaf buffer: a BUFx16f in
the top rows of the north band with four more leaves in the same 10 um
tile (VDD, 4.53 mV), and a BUFx10 at the foot of the way 3 channel (VSS,
5.28 mV). Leaf buffers switch every cycle and draw the most current of any
cell.

The trial kept other cells off the rail segments beside every clock buffer,
by a placement padding of 10 sites (0.54 um) on each side of each of the
653 clock buffers before the detailed placement that follows the tree, in
``flow/cts_repair.tcl``. The layout was rebuilt from the floorplan and
judged with ``signoff run --only power,ir,slack,clocks,routing``, against
the rail-end run as "before".

.. code-block:: text

   before  VDD  Worstcase IR drop: 4.53e-03 V    VSS  5.28e-03 V
   after   VDD  Worstcase IR drop: 4.55e-03 V    VSS  5.15e-03 V

The ten worst VDD tiles before and after are listed below, each by its
south-west corner in um.

====  ========  =====  ====================================================  ========  =====  ====================================================
Rank  Before    mV     What sits there                                       After     mV     What sits there
====  ========  =====  ====================================================  ========  =====  ====================================================
1     210,130   4.53   hold buf 216, logic 93; clock 5                       210,130   4.55   hold buf 237, logic 93; clock 5
2     110,130   4.50   hold buf 317, logic 80; clock 4                       110,130   4.51   hold buf 310, logic 76; clock 4
3     130,120   4.46   logic 124, u_walker 90; clock 3                       190,80    4.45   logic 19, hold buf 18; clock 2; way 2 src edge
4     90,90     4.40   logic 116, hold buf 104; clock 17                     210,80    4.40   hold buf 124, logic 115; clock 5
5     170,130   4.38   hold buf 291, logic 54; clock 3                       160,80    4.39   logic 48, repair buf 42; clock 4; way 3 state edge
6     110,120   4.37   logic 126, hold buf 85; clock 4                       160,90    4.35   hold buf 116, logic 104; clock 5
7     210,80    4.35   hold buf 139, logic 114; clock 5                      200,80    4.32   hold buf 111, logic 94; clock 7; way 2 src edge
8     90,130    4.34   hold buf 278, logic 116; clock 3                      170,130   4.32   hold buf 328, logic 55; clock 3
9     160,90    4.20   hold buf 110, logic 102; clock 5                      180,130   4.28   hold buf 283, logic 83; clock 4
10    160,80    4.19   logic 47, repair buf 41; clock 4; way 3 state edge    90,130    4.26   hold buf 264, logic 116; clock 3
====  ========  =====  ====================================================  ========  =====  ====================================================

The ten worst VSS tiles before and after are listed below.

====  ========  =====  ====================================================  ========  =====  ====================================================
Rank  Before    mV     What sits there                                       After     mV     What sits there
====  ========  =====  ====================================================  ========  =====  ====================================================
1     270,0     5.28   logic 139, way 3 61; clock 4                          270,0     5.15   logic 125, way 3 64; clock 4
2     290,40    5.12   macro node of way 3 dst                               290,40    5.13   macro node of way 3 dst
3     200,0     5.07   logic 95, repair buf 51; clock 2; way 2 src edge      280,0     4.94   logic 83, way 3 26; way 3 dst edge
4     280,0     4.99   logic 82, way 3 28; way 3 dst edge                    220,10    4.88   logic 124, repair buf 51; clock 4; way 2 dst edge
5     220,10    4.83   logic 125, repair buf 50; clock 4; way 2 dst edge     200,0     4.87   logic 107, repair buf 46; clock 2; way 2 src edge
6     260,0     4.82   logic 248, way 3 25; clock 1; way 3 src edge          260,0     4.82   logic 258, way 3 25; clock 1; way 3 src edge
7     200,10    4.72   logic 207, repair buf 31; clock 4; way 2 src edge     260,10    4.72   logic 91, way 3 19; clock 2; way 3 src edge
8     220,0     4.60   logic 89, repair buf 31; clock 1; way 2 dst edge      200,10    4.69   logic 199, repair buf 36; clock 4; way 2 src edge
9     80,0      4.59   logic 125, repair buf 43; clock 1; way 1 src edge     210,10    4.51   logic 164, repair buf 49; clock 2
10    210,10    4.56   logic 168, repair buf 51; clock 2                     280,10    4.40   logic 124, way 3 4; way 3 dst edge
====  ========  =====  ====================================================  ========  =====  ====================================================

The worst nodes stayed on the same clock buffers, at the same places, and
the worst drop of each rail moved by under 0.3 mV (VDD up 0.02 mV, VSS down
0.13 mV). Padding moves the neighbours but not the buffers, whose own
current and the distance to the feed points set the drop there. The leaves
in the north band's top tile belong to five different gated clocks, each
placed at the centre of its registers, so spreading them would need
another clustering of the tree. The change was taken out again.

The figures of the two runs are compared below.

==================================  ============  ============
Figure                              Before        After
==================================  ============  ============
VDD drop at 1.0 / 1.25 x (mV)       4.53 / 5.66   4.55 / 5.69
VSS drop at 1.0 / 1.25 x (mV)       5.28 / 6.60   5.15 / 6.44
Power at TT (mW)                    117.76        117.83
Setup WNS at SS (ps)                +55.6         +35.8
Hold WNS at FF (ps)                 +14.4         +14.5
Register clock skew (ps)            31.4          30.5
Global route edges over capacity    5             4
Router markers                      0             0
==================================  ============  ============

Drops at 1.25 times are scaled from the 1.0 run. With this run and the one
in run record *Via stacks over the way channels*, two justified changes in
a row moved the worst drop by under 0.3 mV, so the hot-spot work on the
grid and the tree stopped there. The worst regions left are the north
band's top rows for VDD and the way channel feet for VSS, which are the
parts of the core farthest from the bumps of their rail (25 to 28 um at a
50 um pitch). Not checked: DRC, LVS and the other sign-off checks.
