.. ============================================================================
.. r24_mbist_mode_sync.rst   release 1.6 memory test mode synchronizer
.. ============================================================================

==============================================
Release 1.6 memory test mode synchronizer
==============================================

``mbist_mode`` has no clock, and the chip's test controller changes it
with ``clk`` running. Up to release 1.5 it fed ``clk`` flip-flops with no
synchronizer. Release 1.6 passes it through one two-flop synchronizer and
lays out both grades again. This record gives the cause, the layouts and
the sign-off of the layouts that were kept.

1. Cause
========

The mode-sync check on the release 1.5 synthesized netlist (``make
GRADE=base RELEASE=1.5 synth``, then the check's script on it) found the
pin in the input cone of 1,760 endpoints: the BIST engine's sequencer and
compare pipeline, the input valid and descriptor valid flip-flops, the
drop counters, the aging read, the BIST start and the 1,400 inputs of the
memory test multiplexers. The func and mbist constraints held the pin by
case analysis, so none of these paths was timed, and the flow's constraint
gave it a bound of one shift cycle.

.. code-block:: text

   Mode sync: mbist_mode reaches 1760 endpoints in build/base_1_5/synth/cedrela_fg.v
   FAIL mode-sync: mbist_mode reaches u_desc.desc_valid$_SDFF_PP0_/D
   FAIL mode-sync: mbist_mode reaches u_mbist.compare_due$_SDFF_PP0_/D
   FAIL mode-sync: 0 synchronizer first stages in the fanout, not 1

A fall that the sequencer and ``bist_check`` take one edge before
``compare_due`` loads ``done`` with no ``fail``, so an abandoned test can
read as a clean pass (design review S1).

2. Change
=========

The top level instantiates ``fg_bit_sync`` as ``u_mbist_mode_sync``, not
cleared by the core reset, and every user takes its output. The func mode
leaves the pin free as an asynchronous input with a bound of one core
cycle and no hold check, and the crossing is listed in both sign-off
configurations. The mbist and shift modes still hold the pin at 1 and 0.
The constraints of release 1.5 are kept in ``constraints/release_1_5`` for
the rebuilds of releases 1.2 to 1.5. The bench's ``test=mbist`` run checks
the edges of the interface document, section 6.4, and fails on the
release 1.5 RTL with 26 errors (descriptors missing, ``desc_valid`` while
the mode holds it at 0).

3. Layouts
==========

Three layouts of each grade were made, each judged by the flow's figures
and the project checks before sign-off.

========  ==================================  ==============  ==============  ======================
Layout    Change                              Setup SS base   Skew SS base    View check
                                              / full (ps)     / full (ps)     base / full
========  ==================================  ==============  ==============  ======================
1.5       release 1.5, rebuilt                +65.6 / +12.1   45.0 / 53.3     passed / passed
A         synchronizer                        +64.9 / +42.7   69.5 / 52.6     failed / failed
B         A, root buffer beside the clk pin   +105.4 / +42.7  71.9 / 52.6     passed / failed
C         B, input port buffers beside pins   +51.3 / +49.8   41.0 / 51.4     passed / passed
========  ==================================  ==============  ==============  ======================

The setup and skew figures are the flow's own on the final database
(release 1.5's sign-off read +70.3 and +28.4 ps of setup on the same
layouts). The full-rate layout B is layout A, whose root stood at the pin.

Layout A of the base grade came out of the tree builder with its root
buffer 66.5 um into the core, driving five branches, where every earlier
layout had it at the clk pin driving one trunk buffer. The clock port's
net then ran 66.5 um. A timing view holds that net as a lumped pin load,
and the view read every ``clk``-launched scan output 6.7 ps (SS) and
6.2 ps (FF) below the routed block, over the view check's 5 ps:

.. code-block:: text

   FAIL view-check SS: scan output setup differs by -6.7 ps, over 5 ps (flat 196.6, view 189.9)
   FAIL view-check FF: scan output setup differs by -6.2 ps, over 5 ps (flat 567.7, view 561.5)

Every ``clk`` scan output differed by 6.0 to 7.0 ps, the ``pclk`` one by
2.6 ps. Layout B moves a root that stands more than 10 um from the pin
beside it after the tree is built, which put the long wire behind the root.
The base view then matched within 2.4 ps. The roots of every earlier
release stand within 2.4 um of the pin, so they are left in place.

The full-rate view of layout A and B read two header vector inputs 5.4
and 6.6 ps more hold slack than the routed block (``hv_data[940]`` and
``hv_data[997]``). Their port buffers stood 84 and 85 um from their pins,
with 22.6 fF on the port net: timing-driven placement pulls about 40 of
the 1,026 input port buffers 20 to 97 um toward their loads in every
layout, release 1.5's included. Layout C moves each input port's buffer
beside its pin after global placement, from release 1.6 on. Both views
then matched within 2.2 ps, and the header vector inputs within 0.1 ps.
In layout C the base grade's tree builder put its root at the pin again,
and the full-rate grade's root was moved from 68.2 um away.

4. Sign-off
===========

Layout C of each grade was signed off with a whole run with ``--record``
on the build inputs of commit ``aadbb4b``. Both gave SIGNOFF PASS with 29
checks passed. The first base run stopped on the design check, because a
separate bench run made 13 runs against sign-off's 12; the mode edge
checks then moved to the end of the ``test=mbist`` run and the run was
repeated.

.. code-block:: text

   FAIL  design       13 of 14 items passed, 38 s
           fail bench/runs: 13 runs (at most 12)
   SIGNOFF PASS cedrela_fg: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS cedrela_fg_full_rate: 29 passed; not applicable: frozen, antenna, levels, faults, record

``signoff run --release`` with its own output folder on the same build
inputs then gave SIGNOFF PASS for each grade, with 30 checks passed and
the record's 21 figures within 2 %. The figures are given below against
release 1.5's recorded runs.

=================================  ===============  ===============  ===============  ===============
Figure                             Base 1.5         Base 1.6         Full 1.5         Full 1.6
=================================  ===============  ===============  ===============  ===============
Power (mW)                         100.76           100.69           112.59           112.76
Setup SS, func and mbist (ps)      +70.3            +58.4            +28.4            +39.2
Setup SS, shift (ps)               +659.6           +686.3           +526.7           +541.5
Hold FF, every mode (ps)           +11.7            +10.5            +12.3            +12.4
Clock skew, sign-off (ps)          34.2             37.5             39.7             39.6
Port skew (ps)                     16.2             22.2             12.6             11.9
Worst drop at 1.0x (%)             0.75 (VDD)       0.68 (VSS)       0.77 (VSS)       0.83 (VSS)
Synthesized cells                  44,702           45,190           45,086           45,177
Placed cells                       55,408           56,235           55,609           55,989
Cell area (um2)                    8,666.5          8,716.9          8,680.8          8,720.4
SLVT share, own check              1.07 %           0.82 %           1.89 %           1.79 %
=================================  ===============  ===============  ===============  ===============

The synchronized mode net fans out to the 1,400 multiplexer selects and is
now timed as a single-cycle path, which added about 490 cells at
synthesis. ``make project-checks`` passed on both layouts, the mode-sync
and mode-sync-timing checks included. The mutant draws kept the
survivors of release 1.5 (27 of 30 and 19 of 20, design review, section
2).

5. Earlier releases
===================

Releases 1.2 to 1.5 are rebuilt with the constraints of
``constraints/release_1_5`` and the same flow scripts, whose root and
port buffer moves leave them in place. ``make releases`` rebuilt all six
earlier layouts to their signed-off DEFs on this machine, and again in a
clean clone of commit ``cb4b5aa`` with an empty build folder and an empty
HOME, in which ``make layout`` also rebuilt the base grade's release 1.6
layout to the DEF of the recorded run.

6. Not checked
==============

DRC ran on the default draw of 93 of 465 windows in each recorded run,
and no further draws were made. The engine's stop at edge *n* + 2 is seen
only through APB reads (design review S11). The base grade's hold slack
at FF is 0.5 ps over its goal.
