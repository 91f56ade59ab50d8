.. ============================================================================
.. r09_channel_stacks.rst   more via stacks over the way channels, taken out
.. ============================================================================

======================================
Via stacks over the way channels
======================================

After the rail-end straps (run record *Power-virus hot spots at the channel
edges*) the worst VSS tiles all lay at the feet of the way channels, 23 to
28 um south of the nearest VSS feed point. Their current reaches the rows
down the M9 and M7 straps and then through the M6-M7-M8 via stacks, of
which the global M7 pitch of 10.8 um gives each way channel only two or
three of each net in a row. The via arrays at each crossing are already
full (2 bar cuts on V5, 4 x 7 cuts on V6 at the deck's 78 nm pitch,
21 x 7 on V7, 14 x 14 on V8), so more stacks need more crossings.

The trial added a second M7 set over each way channel, halfway between the
global straps, which doubled the M6-M7-M8 stacks there (eleven pairs over
the four channels). The layout was rebuilt from the floorplan and judged
with ``signoff run --only power,ir,slack,clocks,routing``, against the
rail-end run as "before".

.. code-block:: text

   before  VDD  Worstcase IR drop: 4.53e-03 V    VSS  5.28e-03 V
   after   VDD  Worstcase IR drop: 4.77e-03 V    VSS  5.14e-03 V

The ten worst VDD tiles before and after are listed below, each by its
south-west corner in um.

====  ========  =====  ====================================================  ========  =====  ====================================================
Rank  Before    mV     What sits there                                       After     mV     What sits there
====  ========  =====  ====================================================  ========  =====  ====================================================
1     210,130   4.53   hold buf 216, logic 93; clock 5                       110,130   4.77   hold buf 323, logic 78; clock 3
2     110,130   4.50   hold buf 317, logic 80; clock 4                       190,80    4.76   hold buf 28, logic 20; clock 2; way 2 src edge
3     130,120   4.46   logic 124, u_walker 90; clock 3                       210,120   4.73   logic 162, u_walker 87; clock 3
4     90,90     4.40   logic 116, hold buf 104; clock 17                     210,80    4.68   hold buf 154, logic 110; clock 6
5     170,130   4.38   hold buf 291, logic 54; clock 3                       200,130   4.52   hold buf 212, logic 88; clock 4
6     110,120   4.37   logic 126, hold buf 85; clock 4                       180,130   4.49   hold buf 301, logic 83; clock 3
7     210,80    4.35   hold buf 139, logic 114; clock 5                      170,130   4.46   hold buf 314, logic 57; clock 4
8     90,130    4.34   hold buf 278, logic 116; clock 3                      120,130   4.26   hold buf 322, logic 55; clock 3
9     160,90    4.20   hold buf 110, logic 102; clock 5                      160,90    4.23   hold buf 118, logic 100; clock 5
10    160,80    4.19   logic 47, repair buf 41; clock 4; way 3 state edge    210,130   4.19   hold buf 228, logic 91; clock 3
====  ========  =====  ====================================================  ========  =====  ====================================================

The ten worst VSS tiles before and after are listed below.

====  ========  =====  ====================================================  ========  =====  ====================================================
Rank  Before    mV     What sits there                                       After     mV     What sits there
====  ========  =====  ====================================================  ========  =====  ====================================================
1     270,0     5.28   logic 139, way 3 61; clock 4                          270,0     5.13   logic 170, way 3 61; clock 6
2     290,40    5.12   macro node of way 3 dst                               280,0     5.05   logic 105, way 3 26; clock 1; way 3 dst edge
3     200,0     5.07   logic 95, repair buf 51; clock 2; way 2 src edge      290,40    4.94   macro node of way 3 dst
4     280,0     4.99   logic 82, way 3 28; way 3 dst edge                    200,10    4.71   logic 190, repair buf 33; clock 6; way 2 src edge
5     220,10    4.83   logic 125, repair buf 50; clock 4; way 2 dst edge     260,0     4.65   logic 196, way 3 26; clock 1; way 3 src edge
6     260,0     4.82   logic 248, way 3 25; clock 1; way 3 src edge          220,10    4.36   logic 118, repair buf 58; clock 1; way 2 dst edge
7     200,10    4.72   logic 207, repair buf 31; clock 4; way 2 src edge     210,0     4.33   logic 157, repair buf 36; clock 1
8     220,0     4.60   logic 89, repair buf 31; clock 1; way 2 dst edge      220,0     4.32   logic 85, repair buf 25; clock 1; way 2 dst edge
9     80,0      4.59   logic 125, repair buf 43; clock 1; way 1 src edge     210,10    4.21   logic 176, repair buf 52; clock 2
10    210,10    4.56   logic 168, repair buf 51; clock 2                     200,0     4.19   logic 101, repair buf 71; clock 1; way 2 src edge
====  ========  =====  ====================================================  ========  =====  ====================================================

In the channels the change did what it was meant to do: the worst VSS tile
at a channel foot fell from 5.28 to 5.13 mV, the mean of the channel-foot
tiles' worst drops from 4.07 to 3.90 mV, and the worst VDD tile inside a
channel from 3.85 to 3.23 mV. But the worst drop of each rail moved by
less than 0.3 mV (VSS down 0.14 mV, VDD up 0.24 mV in the north band,
which the change did not touch and where only the rebuilt placement
differs). Run-to-run differences of that size come from placement alone,
so the change was taken out again.

The figures of the two runs are compared below.

==================================  ============  ============
Figure                              Before        After
==================================  ============  ============
VDD drop at 1.0 / 1.25 x (mV)       4.53 / 5.66   4.77 / 5.96
VSS drop at 1.0 / 1.25 x (mV)       5.28 / 6.60   5.14 / 6.42
Power at TT (mW)                    117.76        117.72
Setup WNS at SS (ps)                +55.6         +68.4
Hold WNS at FF (ps)                 +14.4         +14.3
Register clock skew (ps)            31.4          35.2
Global route edges over capacity    5             2
Router markers                      0             0
==================================  ============  ============

Drops at 1.25 times are scaled from the 1.0 run. Global route overflow
counts edges over the adjusted capacity, all of which had free tracks. The
flow's own skew figure, which includes the macro clock pins, read 84 ps at
SS on this layout against 57 ps before, because the macro leaves came out
later in the rebuilt tree. Sign-off's register skew stayed at 35.2 ps. Not
checked: DRC, LVS and the other sign-off checks.
