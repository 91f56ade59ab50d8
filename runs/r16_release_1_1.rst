.. ============================================================================
.. r16_release_1_1.rst   release 1.1 sign-off, clean clone and DRC draws
.. ============================================================================

===========
Release 1.1
===========

Release 1.1 is the layout of run record *Clock gates and hold at the
ports*, built by commit ``0fe0553``. Its whole sign-off run and the release
build from a clean clone are recorded here, with the review draws of the
DRC deck.

1. Whole sign-off run
=====================

A first whole run, on commit ``4760702`` with the ingress gate a full tree
stage early, failed one check.

.. code-block:: text

   FAIL  clocks       22 of 24 items passed, 1445 s
           fail port_skew/func/SS/clk: 0.048165 ns (at most 0.04705), u_ingress.frag_idents[58]$_DFF_P_/CLK at 0.3101, mean 0.3582; 49 of 1315 port registers over

The buffer ahead of the ingress gate and the flow's hold allowance on the
header inputs followed (commit ``0fe0553``). The whole run with
``--record`` on that layout gave the result below, and
``runs/signoff.csv`` was written from it.

.. code-block:: text

   PASS  clocks       24 of 24 items passed, 1229 s
   PASS  goals        12 of 12 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cedrela_fg: 29 passed; not applicable: frozen, antenna, levels, faults, record

``make project-checks`` passed on the same layout: scan shift through the
16 chains, the four-state reset run, SLVT share 7.69 %, clock skew with the
macros 44.9 ps at SS and 43.1 ps at FF, outline and floorplan, and the view
check within 18.9 ps at SS and 11.1 ps at FF.

Slack by mode and corner is given below in ps, release 1.0 (recorded run on
commit ``69f75db``) first and release 1.1 second. The mbist mode reads as
func in both.

=======  =================  =================  =================  =================  =================  =================
Mode     Setup SS           Setup TT           Setup FF           Hold SS            Hold TT            Hold FF
=======  =================  =================  =================  =================  =================  =================
func     +87.3 / +74.7      +272.7 / +264.4    +340.7 / +334.4    +33.3 / +24.9      +18.4 / +17.9      +6.3 / +11.5
shift    +67.7 / +62.6      +313.6 / +307.9    +443.1 / +439.6    +23.2 / +24.9      +18.0 / +17.9      +6.3 / +11.5
=======  =================  =================  =================  =================  =================  =================

The other figures of the two releases are compared below.

==================================  ==============  ==============
Figure                              Release 1.0     Release 1.1
==================================  ==============  ==============
Clock skew, sign-off (ps)           31.1            40.5
Port skew, worst mode (ps)          12.5            17.5
Clock pin slew at TT (ps)           32.6            32.0
Clock skew with macros, SS / FF     57.1 / 33.6     44.9 / 43.1
SLVT share                          6.13 %          7.69 %
Placed cells                        54,241          53,976
Cell area (um2)                     8,508.2         8,501.3
Hold buffers                        3,893           3,583
Hold buffer area (um2)              268.7           251.2
Power under the virus (mW)          115.06          115.03
Worst drop, VDD / VSS (mV)          4.35 / 5.31     4.65 / 5.76
Signal wire length (um)             589,812         590,712
Global route overflow (edges)       16              3
Router markers, DRC markers         0, 0            0, 0
Mutants caught                      28/30, 19/20    28/30, 19/20
==================================  ==============  ==============

Skew and port skew grew, since the ingress registers are now clocked early
on purpose, and both stay within their limits (80 ps and 47.05 ps). Power
moved by 0.03 mW, since the 310 hold buffers saved carry a very small
share of the power.

2. Release build
================

Release 1.1 is commit ``ff973c1``, the commit after ``0fe0553`` that adds
the recorded figures. It was cloned afresh, with an empty build folder and
an empty home folder, and the commands below ran one after the other on 8
threads.

==========================================================  ========  ===========================
Command                                                     Time (s)  Verdict
==========================================================  ========  ===========================
``make ci``                                                 298       passed
``make signoff``                                            1,705     SIGNOFF PASS, 30 checks;
                                                                      project checks passed
``make handoff``                                            0         up to date
``signoff run signoff/cedrela_fg.toml --release``           1,463     SIGNOFF PASS, 30 checks
==========================================================  ========  ===========================

``make signoff`` rebuilt the block from synthesis to GDS, ECO and hand-off
views, and its whole run compared the committed views with the rebuilt ones
(``rebuilt``) and the main figures with ``runs/signoff.csv`` (``record``,
21 of 21 within 2 %). The final DEF has the same SHA-256 as in the recorded
build (``f09de150...``), the manifest of the hand-off names commit
``ff973c1``, and every figure of the clean build's report equals the
recorded run's, the bench's run time aside.

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cedrela_fg: 30 passed; not applicable: frozen, antenna, levels, faults
   project-checks passed

3. DRC windows
==============

The deck runs on 93 of the die's 465 windows in each draw, and the
windows depend on the draw's seed alone: seed 2 cut the same 93 windows
from the layouts of commits ``69f75db`` and ``4760702``. The recorded run
and twelve review draws ran in full on the release 1.1 layout, each as
``signoff run signoff/cedrela_fg.toml --seed N --only drc`` with its own
output folder and three threads. Every draw passed with no marker. The
windows that each draw added, counted by the centre of its layout, are
listed below. The release run drew the same windows as the recorded run.

=================  ===========  ============  ============  ===========
Draw               Windows      New           Together      Markers
=================  ===========  ============  ============  ===========
recorded run       93           93            93            0
``--seed 18``      93           64            157           0
``--seed 19``      93           41            198           0
``--seed 21``      93           31            229           0
``--seed 33``      93           21            250           0
``--seed 25``      93           16            266           0
``--seed 27``      93           11            277           0
``--seed 12``      93           9             286           0
``--seed 13``      93           8             294           0
``--seed 11``      93           1             295           0
``--seed 22``      93           5             300           0
``--seed 23``      93           5             305           0
``--seed 28``      93           4             309           0
=================  ===========  ============  ============  ===========

Together the draws checked 309 of the 465 windows (66.5 %). The other 156
windows were not checked.

The seeds were chosen in that order because they added most to the windows
already drawn. Their windows were known before the deck ran: 36 seeds were
started, and each run that was not wanted in full was stopped once it had
cut its windows and before its deck ran. Those 36 seeds together reach 348
windows. The remaining 117 windows never came up, and 91 of them lie more
than half over the macros, which the deck takes as black boxes. After the
ninth draw each further draw added five windows or fewer, so 90 % of the
windows (419) is out of reach of the draws, and the draws stopped at 309.
Seeds 2, 4 and 5 also ran in full on the layout of commit ``4760702``, with
no marker, and are not counted.

4. Not checked
==============

Not checked in the release: LVS beyond the metal traced to the cells' pins
(ASAP7 has no LVS deck), current density, dynamic drop, and DRC in the
windows that section 3 leaves out.
