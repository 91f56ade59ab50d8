.. ============================================================================
.. r07_full_signoff.rst   first whole sign-off run and RTL freeze
.. ============================================================================

==========================================
Whole sign-off run and RTL freeze
==========================================

With the outline frozen in ``flow/config.mk``, ``make signoff`` rebuilt the
layout from the committed scripts (synthesis, floorplan, placement, clock
tree, routing, ECO, views and bump feed points) and ran the whole sign-off
configuration and the project's own checks, on 8 threads in 29 minutes.
Every check of the command passed, in the func, shift and mbist modes at
SS, TT and FF, except ``record``, which found no row in
``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 475 s
   PASS  clocks       24 of 24 items passed, 1510 s
   PASS  ir           2 of 2 items passed, 1030 s
   PASS  gatesim      22 of 22 items passed, 1101 s
   PASS  drc          3 of 3 items passed, 1303 s
           note: the deck ran on 93 of the die's 465 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1361 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for cedrela_fg: run once with --record, and commit it
   SIGNOFF FAIL cedrela_fg (not signed off): 28 passed; failed: record

The run was then repeated with ``--record`` on the same layout, which wrote
``runs/signoff.csv`` in 22 minutes and gave the verdict below.

.. code-block:: text

   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cedrela_fg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures of the first run are listed below.

==================================  ======================
Figure                              Value
==================================  ======================
Setup slack, SS (func/shift/mbist)  +31.4 / +68.5 / +32.3 ps
Hold slack, FF (every mode)         +14.2 ps
Clock skew (sign-off)               27.1 ps
Port skew                           10.7 ps
Synthesized cells                   44,234
Placed cells                        63,555
Utilization, placed                 56.5 %
Power, TT, virus workload           117.7 mW (68.2 mW macros)
Static drop                         1.12 % (7.8 mV)
Router markers                      0
==================================  ======================

The project's own checks all passed on the same layout: scan shift through
all 16 chains, the four-state reset run, SLVT share 1.07 %, clock skew at
most 32.6 ps at SS and 28.7 ps at FF in every mode, starting utilization
51.98 % at an aspect of 2.200:1, and the floorplan check.

Not checked: the DRC windows that the deck did not sample, devices in LVS
(ASAP7 has no LVS deck), and the macros' own power, which rests on the
specification's estimates.

The RTL is frozen at this run. Later RTL changes need a reason from a
report, a review finding or a failing test.

A second ``make signoff`` ran in a fresh clone of commit ``4791f58`` with an
empty build folder and an empty home, in 29 minutes. It rebuilt everything
from synthesis on and gave the same verdict, with every recorded figure
within its 2 % (``lock`` was not applicable there, because the clone has no
locked copy beside it):

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cedrela_fg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   project-checks passed
