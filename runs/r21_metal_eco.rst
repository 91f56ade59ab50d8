.. ============================================================================
.. r21_metal_eco.rst   release 1.4 metal-only change on spare cells
.. ============================================================================

=================================
Release 1.4 metal-only change
=================================

Release 1.4 stops the walk at a Hop-by-Hop Options header after the first
header. The change was made on each grade's base-layer database (run
record *Spare cells and base-layer databases*) from spare cells and metal
alone. This record gives the attempts, the cause of each miss, the patch
that was kept and its sign-off.

1. Attempts
===========

The table below gives each attempt's patch size and setup at SS in func
mode from the ECO stage's own extraction, which reads a few ps below
sign-off. Attempt 1 ran on the release 1.3 full-rate layout with spares
added after routing, as a trial of the method; every other attempt ran on
the signed-off base-layer databases.

==  =======================================================  =============  ==================  ==================
#   Patch                                                    Spares used    Base (941 ps)       Full rate (840 ps)
==  =======================================================  =============  ==================  ==================
1   every changed data pin of steps 2 to 8 (105 pins)        210            --                  -522.1
2   consume select of each step, OR terms on the stop code   83 / 79        -47.4               --
3   as 2, gates driving most start pins take spares first    83 / 79        -23.4               -61.6
4   odd-AH point of each step, 11-bit condition              58 / 54        -71.0               --
5   as 4, condition cut to the bits the start needs          27 / 18        +23.8               -115.4
6   as 5, synthesis for delay, not power                     28 / 18        +23.3               -110.2
7   as 6, condition gates placed by their registers          28 / 18        +26.3               -90.1
8   as 7, each point's gate a cell of its own                29 / 19        +39.1               +42.8
==  =======================================================  =============  ==================  ==================

The start read +88.9 ps (base) and +48.3 ps (full rate) in the same stage.
Attempt 1 took three times the AND2, AO22 and INV spares that the
clusters round the walker hold, so most cells went 40 to 160 um away and
the worst path crossed eight clusters. Attempt 2 still took 19 OR2 cells,
two for each step's stop code, and the stop terms sat after the late stop
data. Attempt 4 held all 17 bits of each step with one gate, but the
11-input condition became a five-gate tree across four clusters on the
path from the step before. Attempt 5 cut the condition to type bits 0
and 2 in most steps: the start already stops at every type that is not an
extension header, and those two bits tell 0 from 43, 44, 51 and 60.
Synthesis then merged the condition into an AND-OR-invert gate with the
point, whose place between the point and the registers of the step before
put 60 um of wire on the point (attempts 5 and 6) or on a walker register
(attempt 7). In attempt 8 each point's gate is an instance of its own in
the patch logic, the condition gates stand by the registers that feed
them, and the point gains one gate and a short detour.

2. Patch kept
=============

``eco/find_points.py`` simulates the start and golden netlists from
shared register outputs (4,096 patterns, with the types of every step
drawn as 0, the other extension headers, types one or two bits from 0 and
any value), tries each net behind the five position data pins of a step,
held or forced by the rule's condition, and keeps the one nearest the data
that gives the golden data of the step. It then drops condition bits while
the step stays right. The points found are listed below.

====  ==========================  ======  ==========================  ======  ==========
Step  Base grade point            Action  Full-rate point             Action  Condition
====  ==========================  ======  ==========================  ======  ==========
2     ``_059591_/Y`` (OA21x2)     hold    ``_059931_/Y`` (OA332x1)    hold    see below
3     ``_058270_/Y`` (AO32x1)     hold    ``remap8304/Y`` (AO31x2)    hold    see below
4     ``_057057_/Y`` (AO21x1)     hold    ``_057445_/Y`` (AO21x1)     hold    see below
5     ``_055969_/Y`` (OA332x1)    hold    ``_056365_/Y`` (NOR2x1)     force   bits 0, 2
6     ``_054965_/Y`` (AOI21x1)    force   ``remap8280/Y`` (AOI21x1)   force   bits 0, 2
7     ``_054072_/Y`` (OA332x1)    hold    ``_054457_/Y`` (INVx1)      force   bits 0, 2
8     ``_053488_/Y`` (OA332x1)    hold    ``_053878_/Y`` (OA332x1)    hold    bits 0, 2
====  ==========================  ======  ==========================  ======  ==========

The condition of step 2 in the base grade keeps all type bits and stop
bits 0 and 2, and its point leaves the stop code, which takes two OR terms
at the stop register. Step 3 in the base grade and step 4 in the full-rate
grade keep all eight type bits. Every other step reads type bits 0 and 2
of the step before. ABC's ``cec`` proved each patched start equal to the
synthesis of the release 1.4 RTL over 15,539 endpoints, and the map with
one condition bit taken from the step's own register instead of the step
before fails the same proof (``make eco14-patch-case``).

Attempts 2 to 7 ran on working versions of the ECO scripts, which the
committed ones replace, so only attempt 8 rebuilds from the repository.

3. Layout and sign-off
======================

The stage rewired 29 spares and 16 start pins in the base grade and 19
spares and 14 start pins in the full-rate grade, routed 76 and 52 nets
incrementally, and found every cell and fill cell unchanged (318,734 and
325,095 instances). Its pictures show the clusters and the spares taken.

.. image:: r21_spares_base.png
   :alt: base grade: 29 spares used in eight clusters of the north band

.. image:: r21_spares_full_rate.png
   :alt: full-rate grade: 19 spares used in six clusters of the north band

The whole sign-off runs with ``--record`` on commit ``f0c7cb0`` gave
SIGNOFF PASS with 30 checks passed in each grade (goals 16 of 16 and 13 of
13). Their figures beside the base-layer databases' are listed below.

======================================  =====================  =====================
Figure                                  Base grade             Full-rate grade
======================================  =====================  =====================
Setup SS func / shift / mbist (ps)      +62.3 / +666.1 /       +55.2 / +581.7 /
                                        +62.3 (+96.4 before)   +55.2 (+55.2)
Setup TT / FF func (ps)                 +258.2 / +331.5        +181.1 / +242.7
Hold FF func / shift / mbist (ps)       +11.5 / +11.5 / +11.5  +10.35 / +10.35 /
                                                               +12.5
Hold SS / TT func (ps)                  +27.7 / +20.9          +32.3 / +24.0
Clock skew, port skew (ps)              31.5, 16.4             42.3, 19.5
Frozen: cells added, removed, moved,    0, 0, 0, 0             0, 0, 0, 0
resized
Frozen: nets rerouted                   76                     52
Equivalence with the new RTL's          passed (equiv, rtl)    passed (equiv, rtl)
synthesis and with the RTL
Power, virus                            115.15 mW              128.91 mW
Drop VDD / VSS                          4.87 / 5.29 mV         5.27 / 5.76 mV
Synthesized cells (new RTL)             44,654                 44,971
Mutants, coverage                       27/30, 19/20; 100 %    27/30, 19/20; 100 %
DEF SHA-256                             ``51f2ebbf...``        ``d13e9a73...``
======================================  =====================  =====================

The base grade's worst setup path is walker step 7 to step 8 through the
point gate of step 8 (+112.1 ps before the change), and the full-rate
grade's is unchanged, in the table's aging (``u_table.cycle_count`` to
``u_table.stored_age``), with walker step 2 at +56.7 ps beside it. The
stage's own extraction read +39.1 and +42.8 ps for the same layouts.

The project's checks passed on both layouts (scan shift through 16
chains, four-state reset, counter saturation, SLVT share 1.38 % and
2.45 %, clock skew 57.5 and 47.0 ps at SS with the macros, outline and
pins against release 1.2's, spare reach 18.9 and 18.7 um), but for the
full-rate grade's view check. Its timing view reads the desc output slack
42.8 ps below the flat timing at SS, over the check's 30 ps: the output
arcs hold the descriptor registers' late latency, which flat timing
credits back by up to the reference register's early-to-late spread of
57.5 ps on this layout. The row stands in ``signoff/pending`` (design
review P9).

4. DRC windows
==============

The deck runs on 93 of the die's 465 windows in each draw, and the
windows depend on the seed alone. Each window is counted by the cell of a
31 x 15 grid over the die that holds the centre of its clipped layout. The
windows of the recorded run and of seeds 2 to 50 were listed by starting
each draw and stopping it once its clips were written, before its deck
ran; together they reach 363 windows (78.1 %). The windows that hold a
used spare or a wire of a net whose routing changed were found from the
ECO's DEF against the base-layer DEF: 38 in the base grade and 31 in the
full-rate grade, all in the north band. The draws that cover them ran
first, then those that add most windows, each as ``signoff run ... --seed
N --only drc`` with its own output folder and three threads. Every draw
below passed with no marker that the deck judges.

Base grade (38 windows hold a used spare or a rerouted wire):

=================  ===========  ============  ============  ===========  ===========
Draw               Windows      New           Together      ECO windows  Judged markers
=================  ===========  ============  ============  ===========  ===========
recorded run       93           93            93            19           0
``--seed 5``       93           58            151           32           0
``--seed 43``      93           41            192           36           0
``--seed 28``      93           22            214           38           0
``--seed 50``      93           20            234           38           0
``--seed 12``      93           17            251           38           0
``--seed 25``      93           15            266           38           0
=================  ===========  ============  ============  ===========  ===========

Full-rate grade (31 windows hold a used spare or a rerouted wire):

=================  ===========  ============  ============  ===========  ===========
Draw               Windows      New           Together      ECO windows  Judged markers
=================  ===========  ============  ============  ===========  ===========
recorded run       93           93            93            16           0
``--seed 5``       93           58            151           28           0
``--seed 12``      93           48            199           31           0
``--seed 19``      93           31            230           31           0
``--seed 25``      93           23            253           31           0
``--seed 13``      93           16            269           31           0
``--seed 3``       93           13            282           31           0
``--seed 44``      93           9             291           31           0
``--seed 22``      93           8             299           31           0
=================  ===========  ============  ============  ===========  ===========

Together the draws checked 266 of the base grade's windows (57.2 %) and
299 of the full-rate grade's (64.3 %), every window with ECO wiring among
them. The others were not checked on these layouts. Seeds 2 to 50 and the
recorded run reach 363 windows, so 90 % (419) is out of reach of those
seeds. Seeds beyond 50 were not listed and no deck ran on them. Two
further draws (base grade seed 13, full-rate grade seed 15) stopped with
an error when the machine's disk filled, and three queued base grade draws
(seeds 19, 44 and 22) did not start; none of them counts above.
