.. ============================================================================
.. r13_release.rst   release 1.0 from a clean clone
.. ============================================================================

===========
Release 1.0
===========

Release 1.0 is commit ``3a666c3``. It was cloned afresh, with an empty build
folder and an empty home folder, and the commands below ran one after the
other on 8 threads.

==========================================================  ========  ===========================
Command                                                     Time (s)  Verdict
==========================================================  ========  ===========================
``make ci``                                                 249       passed
``make signoff``                                            1,322     SIGNOFF PASS, 30 checks;
                                                                      project checks passed
``make handoff``                                            0         up to date
``signoff run signoff/cedrela_fg.toml --release``           1,152     SIGNOFF PASS, 30 checks
==========================================================  ========  ===========================

``make signoff`` rebuilt the block from synthesis to GDS, ECO and hand-off
views, and its whole sign-off run also compared the committed LEF and
Liberty views with the rebuilt ones (``rebuilt``) and the main figures with
``runs/signoff.csv`` (``record``, 21 of 21 within 2 %). ``make handoff``
had nothing left to do, because ``make layout`` builds the hand-off too.
The release run applied the release bars to the same layout.

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cedrela_fg: 30 passed; not applicable: frozen, antenna, levels, faults
   ---- view-check: 8 s
   project-checks passed

The figures of the clean clone equal those of the recorded run on commit
``69f75db`` (run record *Closure layout and its whole sign-off run*) to the
last digit printed, and the final DEF has the same SHA-256
(``9779cd75...``) in both builds, so the README's table holds for the
release. Nothing differed between the two builds.

Two review draws ran on the same layout, each with its own output folder,
as ``signoff run signoff/cedrela_fg.toml --seed N --only mutants,drc``.
Their results are listed below with the recorded run's.

=================  ==============  ==============  ===========  ===========
Draw               Mutants caught  Control         DRC windows  DRC markers
=================  ==============  ==============  ===========  ===========
recorded run       28 of 30        19 of 20        93           0
``--seed 2``       29 of 30        19 of 20        93           0
``--seed 3``       26 of 30        18 of 20        93           0
=================  ==============  ==============  ===========  ===========

Every draw passed its bars (26 of 30 and 14 of 20). The survivors of the
three draws, ten distinct mutants, were each worked through against the
interface specification,
and none can be shown by a test that stays within it. *cedrela_fg design
review*, section 2, gives the reason for each, and two of them (a valid bit
and the aging pointer) were run with the drawn mutant on and gave the
reference model's results. The three draws checked 191 distinct windows of
the die's 465, by the centres of the windows' layout. The other 274
windows were not checked by DRC.

Not checked in the release: LVS beyond the metal traced to the cells' pins
(ASAP7 has no LVS deck), current density, and DRC in the windows named
above.
