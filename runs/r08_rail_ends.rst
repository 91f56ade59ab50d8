.. ============================================================================
.. r08_rail_ends.rst   power-virus hot spots at the channel row ends
.. ============================================================================

==========================================
Power-virus hot spots at the channel edges
==========================================

The drop map of the whole sign-off run on commit ``f253605`` (run record
*Whole sign-off run and RTL freeze*) was drawn with ``make ir-map`` in
tiles of 10 um. Both rails had their worst points at the ends of the rows
in the way channels, beside the macros: VDD at 6.12 mV by the west edge of
way 1's destination macro, and VSS at 7.83 mV by the east edge of way 3's
source macro, at the foot of the channel. Seven of the ten worst VDD tiles
and eight of the ten worst VSS tiles touched a macro edge.

The grid explained it. The rows in a channel start 2.16 um from the macro,
after its halo, and the core's M5 straps keep their global pitch of
5.4 um. In the way 3 channel the first pair inside the rows stood 4.85 um
from the west row end, and in the way 1 channel 3.7 um from the east end.
The cells there are fed over that length of the 18 nm M1 and M2 rails,
about 46 ohm/um on M2 alone, against at most 2.7 um in the middle of a
channel. The worst VDD node sat beside a clock leaf buffer (BUFx24) at
such a row end.

``flow/pdn.tcl`` now adds an M5 pair just inside each row end of the four
way channels wherever the global pitch leaves more than 1.5 um of rail
before its first pair. The central channel's straps at 2.7 um already
reach its row ends, and so does the global pitch in the way 2 channel.
Six pairs were added, at both ends of ways 0, 1 and 3, each the full core
height, which takes two M5 tracks at each of those channel edges out of
about 340. The
layout was rebuilt from the floorplan and judged with
``signoff run --only power,ir,slack,clocks,routing``.

.. code-block:: text

   before  VDD  Worstcase IR drop: 6.12e-03 V   Percentage drop : 0.87 %
           VSS  Worstcase IR drop: 7.83e-03 V   Percentage drop : 1.12 %
   after   VDD  Worstcase IR drop: 4.53e-03 V   Percentage drop : 0.65 %
           VSS  Worstcase IR drop: 5.28e-03 V   Percentage drop : 0.75 %

The ten worst VDD tiles before and after are listed below, each by its
south-west corner in um. "logic" counts synthesized cells without a
hierarchical name, and "clock" counts clock buffers.

====  ========  =====  ====================================================  ========  =====  ====================================================
Rank  Before    mV     What sits there                                       After     mV     What sits there
====  ========  =====  ====================================================  ========  =====  ====================================================
1     100,70    6.12   slew buf 1, repair buf 1; clock 1; way 1 dst edge     210,130   4.53   hold buf 216, logic 93; clock 5
2     100,30    6.11   logic 113, repair buf 22; clock 1; way 1 dst edge     110,130   4.50   hold buf 317, logic 80; clock 4
3     260,80    5.86   logic 198, u_table 40; clock 2; way 3 src edge        130,120   4.46   logic 124, u_walker 90; clock 3
4     260,0     5.35   logic 265, way 3 28; clock 1; way 3 src edge          90,90     4.40   logic 116, hold buf 104; clock 17
5     210,130   5.17   hold buf 193, logic 91; clock 5                       170,130   4.38   hold buf 291, logic 54; clock 3
6     20,80     5.01   logic 71, u_regs 21; clock 1; way 0 src edge          110,120   4.37   logic 126, hold buf 85; clock 4
7     110,130   4.92   hold buf 306, logic 73; clock 3                       210,80    4.35   hold buf 139, logic 114; clock 5
8     100,130   4.66   hold buf 273, logic 82; clock 3                       90,130    4.34   hold buf 278, logic 116; clock 3
9     80,30     4.51   logic 144, way 1 32; clock 2; way 1 src edge          160,90    4.20   hold buf 110, logic 102; clock 5
10    100,0     4.49   logic 75, repair buf 70; way 1 dst edge               160,80    4.19   logic 47, repair buf 41; clock 4; way 3 state edge
====  ========  =====  ====================================================  ========  =====  ====================================================

The ten worst VSS tiles before and after are listed below in the same way.

====  ========  =====  ====================================================  ========  =====  ====================================================
Rank  Before    mV     What sits there                                       After     mV     What sits there
====  ========  =====  ====================================================  ========  =====  ====================================================
1     260,0     7.83   logic 260, way 3 26; clock 1; way 3 src edge          270,0     5.28   logic 139, way 3 61; clock 4
2     100,0     7.06   logic 70, repair buf 70; way 1 dst edge               290,40    5.12   macro node of way 3 dst
3     100,70    6.25   slew buf 1, repair buf 1; clock 2; way 1 dst edge     200,0     5.07   logic 95, repair buf 51; clock 2; way 2 src edge
4     100,30    5.56   logic 115, repair buf 23; clock 1; way 1 dst edge     280,0     4.99   logic 82, way 3 28; way 3 dst edge
5     260,80    5.56   logic 188, u_table 38; clock 2; way 3 src edge        220,10    4.83   logic 125, repair buf 50; clock 4; way 2 dst edge
6     280,0     5.47   logic 84, way 3 26; clock 1; way 3 dst edge           260,0     4.82   logic 248, way 3 25; clock 1; way 3 src edge
7     270,10    5.33   logic 103, way 3 19; clock 3                          200,10    4.72   logic 207, repair buf 31; clock 4; way 2 src edge
8     270,0     5.31   logic 120, way 3 62; clock 1                          220,0     4.60   logic 89, repair buf 31; clock 1; way 2 dst edge
9     180,90    5.31   hold buf 136, logic 107; clock 7                      80,0      4.59   logic 125, repair buf 43; clock 1; way 1 src edge
10    260,10    5.29   logic 95, way 3 21; way 3 src edge                    210,10    4.56   logic 168, repair buf 51; clock 2
====  ========  =====  ====================================================  ========  =====  ====================================================

No tile at a channel row end is left among the worst VDD tiles. The worst
VDD tiles now lie in the top rows of the north band, farthest from the VDD
bumps (26 to 28 um), where the header and input registers carry most of
the hold buffers and the gated clocks put several leaf buffers in one
tile. The worst VSS tiles still lie at the channel feet, 23 to 28 um from
the nearest VSS feed point, but no longer at a row end.

The figures of the run are compared below. Drops at 1.25 times the virus
power are scaled from the 1.0 run, since the analysis is a linear
resistive network fed at a fixed voltage.

==================================  ================  ================
Figure                              Before            After
==================================  ================  ================
VDD drop at 1.0 / 1.25 x (mV)       6.12 / 7.65       4.53 / 5.66
VSS drop at 1.0 / 1.25 x (mV)       7.83 / 9.79       5.28 / 6.60
Worst rail at 1.25 x (% of 0.7 V)   1.40              0.94
Power at TT (mW)                    117.69            117.76
Setup WNS at SS (ps)                +31.4             +55.6 (shift)
Hold WNS at FF (ps)                 +14.2             +14.4
Register clock skew (ps)            27.1              31.4
Global route edges over capacity    3                 5
Router markers                      0                 0
==================================  ================  ================

The global route's overflow counts edges over the adjusted capacity, all
of which still had free tracks. The "before" column is the whole sign-off run on commit ``f253605``; the
"after" column is the partial run named above on the layout rebuilt with
this grid (``flow/pdn.tcl`` of commit ``b25657f``). Setup moved by more
than the grid can explain, since every stage from placement on was
redone and the ECO started from another routed design. Not checked in
this run: DRC, LVS and the remaining sign-off checks, which the whole run
on the final layout covers.
