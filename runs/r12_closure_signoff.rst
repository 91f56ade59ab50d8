.. ============================================================================
.. r12_closure_signoff.rst   closure layout and its whole sign-off run
.. ============================================================================

===========================================
Closure layout and its whole sign-off run
===========================================

The closure layout joins the rail-end straps (run record *Power-virus hot
spots at the channel edges*) and the hold repair at its cause (run record
*Hold buffers traced to their causes*). It was built by ``make layout`` on
commit ``998e56e`` from the floorplan on, and the whole
``signoff run signoff/cedrela_fg.toml --record`` ran on it at commit
``69f75db``, whose only further change is the renewed Liberty views. It
gave SIGNOFF PASS with 29 checks passed in 18.6 minutes on 8 threads, and
``runs/signoff.csv`` holds its figures. ``make project-checks`` passed on
the same layout.

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   figures: ... power_mw=115.06 period_ns=0.941 setup_slack_ns=0.067669 hold_slack_ns=0.006272
   SIGNOFF PASS cedrela_fg: 29 passed; not applicable: frozen, antenna, levels, faults, record

The whole run on commit ``e65e613`` (run record *Whole sign-off run and RTL
freeze*) is compared with this one below.

===================================  ====================  ====================
Figure                               Before (``e65e613``)  After (``69f75db``)
===================================  ====================  ====================
Setup WNS at SS, func (ps)           +31.4                 +87.3
Setup WNS at SS, shift / mbist (ps)  +68.5 / +32.3         +67.7 / +87.3
Hold WNS at FF, every mode (ps)      +14.2                 +6.3
Hold WNS at SS (ps)                  +31.7                 +23.2
Register clock skew (ps)             27.1                  31.1
Own skew check, SS / FF (ps)         32.6 / 28.7           57.1 / 33.6
Hold buffers                         13,400                3,893
Placed cells                         63,555                54,241
Cell area (um2)                      9,362.2               8,508.2
Utilization (%)                      56.3                  54.4
SLVT share (%)                       1.07                  6.13
Power at TT (mW)                     117.69                115.06
VDD drop at 1.0 / 1.25 x (mV)        6.12 / 7.65           4.35 / 5.44
VSS drop at 1.0 / 1.25 x (mV)        7.83 / 9.79           5.31 / 6.64
Worst rail at 1.25 x (%)             1.40                  0.95
Global route edges over capacity     3                     16
Router markers, DRC                  0, 0                  0, 0
===================================  ====================  ====================

The drops at 1.25 times are scaled from the 1.0 run. The global route's
count is of edges over the adjusted capacity, all with free tracks. The
own skew check counts the macro clock pins, which came out about 50 ps
behind the first register at SS in this tree, and the sign-off figure
counts registers only. Both are within the specification's 80 ps.

Hold at FF fell from +14.2 to +6.3 ps, on the input ports of the header
vector. The worst path runs from ``hv_data[929]`` through its input buffer
and one HB2 delay cell to ``u_ingress.frag_idents[289]``, whose register
is clocked behind the ingress clock gate, 32 ps after the reference
register of the port budget. The ECO, which pads to 12 ps, read this path
at +13.9 ps with the flow's own extraction and the same SDC, and sign-off,
which extracts the layout again, reads +6.3 ps. With fewer hold buffers
the ports' paths are padded more closely to the margin, so that
difference now sets the figure. It is a pass, but it leaves little for the
chip's flat timing (*cedrela_fg integration notes*, section 5.3).

The ten worst drop tiles of each rail, before the hot-spot work and on this
layout, are listed below. Both sides count cells by name class ("logic"
for synthesized cells without a hierarchical name).

====  ========  =====  ====================================================  ========  =====  ====================================================
Rank  Before    mV     What sits there                                       After     mV     What sits there
====  ========  =====  ====================================================  ========  =====  ====================================================
1     100,70    6.12   slew buf 1, repair buf 1; clock 1; way 1 dst edge     210,130   4.35   logic 93, hold buf 91; clock 5
2     100,30    6.11   logic 113, repair buf 22; clock 1; way 1 dst edge     110,120   4.31   logic 130, u_walker 75; clock 4
3     260,80    5.86   logic 198, u_table 40; clock 2; way 3 src edge        210,80    4.27   logic 116, u_desc 100; clock 5
4     260,0     5.35   logic 265, way 3 28; clock 1; way 3 src edge          110,130   4.25   hold buf 110, logic 77; clock 4
5     210,130   5.17   hold buf 193, logic 91; clock 5                       160,80    4.22   logic 46, repair buf 32; clock 4; way 3 state edge
6     20,80     5.01   logic 71, u_regs 21; clock 1; way 0 src edge          160,90    4.21   logic 103, u_desc 68; clock 5
7     110,130   4.92   hold buf 306, logic 73; clock 3                       120,100   4.18   logic 116, u_walker 69; clock 5
8     100,130   4.66   hold buf 273, logic 82; clock 3                       90,130    4.13   hold buf 124, logic 116; clock 3
9     80,30     4.51   logic 144, way 1 32; clock 2; way 1 src edge          130,120   4.13   logic 127, u_walker 90; clock 3
10    100,0     4.49   logic 75, repair buf 70; way 1 dst edge               90,90     4.06   logic 115, u_hash 64; clock 17
====  ========  =====  ====================================================  ========  =====  ====================================================

The ten worst VSS tiles are listed below in the same way.

====  ========  =====  ====================================================  ========  =====  ====================================================
Rank  Before    mV     What sits there                                       After     mV     What sits there
====  ========  =====  ====================================================  ========  =====  ====================================================
1     260,0     7.83   logic 260, way 3 26; clock 1; way 3 src edge          270,0     5.31   logic 172, way 3 63; clock 4
2     100,0     7.06   logic 70, repair buf 70; way 1 dst edge               220,10    5.19   logic 120, repair buf 39; clock 4; way 2 dst edge
3     100,70    6.25   slew buf 1, repair buf 1; clock 2; way 1 dst edge     290,40    5.12   macro node of way 3 dst
4     100,30    5.56   logic 115, repair buf 23; clock 1; way 1 dst edge     260,0     5.11   logic 192, way 3 26; clock 1; way 3 src edge
5     260,80    5.56   logic 188, u_table 38; clock 2; way 3 src edge        280,0     4.97   logic 104, way 3 25; way 3 dst edge
6     280,0     5.47   logic 84, way 3 26; clock 1; way 3 dst edge           200,10    4.70   logic 191, repair buf 43; clock 4; way 2 src edge
7     270,10    5.33   logic 103, way 3 19; clock 3                          200,0     4.60   logic 107, repair buf 56; clock 2; way 2 src edge
8     270,0     5.31   logic 120, way 3 62; clock 1                          210,10    4.53   logic 171, repair buf 44; clock 2
9     180,90    5.31   hold buf 136, logic 107; clock 7                      260,10    4.50   logic 89, way 3 19; clock 2; way 3 src edge
10    260,10    5.29   logic 95, way 3 21; way 3 src edge                    210,0     4.50   logic 156, way 3 35
====  ========  =====  ====================================================  ========  =====  ====================================================

Nine of the ten worst VDD tiles have a clock buffer as their worst node, in
the north band, where the header and walker registers sit under several
gated clocks. The worst VSS tiles lie at the feet of the ways 2 and 3
channels, the part of the core farthest from the VSS bumps.

Not checked in this run: LVS beyond the metal traced to the cells' pins
(ASAP7 has no LVS deck), the DRC windows other than the 93 that the run
drew, and current density.
