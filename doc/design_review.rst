.. ============================================================================
.. design_review.rst   plan review findings and their coverage
.. ============================================================================

=========================
cedrela_fg design review
=========================

1. Findings
===========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. A second set of cases came later from a reading
of the plan and the requirements, a third (C1 to C5) from the closure
work on the signed-off layout, a fourth (C6 to C10) from the work on
release 1.1, a fifth (E1 to E6) from a review of the release 1.2
specification and ECO plan by a reviewer who had no part in them, E7 from
the ECO's layout, E8 and E9 from a review of that layout's patch and reset
constraints, and E10 to E14 from a second reviewer's reading of the new
patch plan and reset constraints side by side, before their layout. F1
to F3 and F9 come from the full-rate grade's plan and layout, and F4 to
F8 from a reviewer who had no part in that plan and read it with the trial
layout at 840 ps, before the layout that was signed off. G1 to G7 come
from the release 1.4 walker rule and its bench. P1 to P3 come from a
reviewer who had no part in the spare plan and read it with the ECO
method and trial layouts before the base-layer layouts, and P4 to P10 from
the spare cells' design, layouts and sign-off. Q1 to Q9 come from a
reviewer who had no part in the release 1.5 power plan and read it with
the RTL change and the clock tree scripts before any layout, and Q10 to
Q15 from the power recovery's layouts and sign-off. S1 comes from the
memory test mode input of release 1.5, S2 to S10 from two reviewers who
had no part in the release 1.6 change and read its plan and port text
before the layouts were signed off, and S11 and S12 from the bench and
the build. Each finding below gives the failing case, its
severity, the fix and the test or run that covers it. Bench runs are
named by their plusargs (``test=rules`` and so on), and layout runs by the
titles of their run records.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A fragment in a write phase waits a cycle, and a separate assembly
       stage made the latency 8 + *D*, 16 at depth 8.
     - serious
     - Descriptor assembled straight into the output register, latency
       *D* + 7 for every vector.
     - Latency asserted on every vector of every run; ``test=table`` sends
       fragments in both slot phases; ``latency_cycles`` goal.
   * - R2
     - A 7-bit next-offset add wrapped at 128, so a 192-byte Hop-by-Hop
       header pointed back inside the vector.
     - serious
     - Offsets at full width; a header at 128 or beyond leaves the vector.
     - ``test=rules``: Hop-by-Hop lengths 15, 23 and 255, headers ending at
       bytes 127 and 128, first fragments and non-fragments.
   * - R3
     - A Fragment Header at byte 124 placed the Identification outside the
       packet bytes.
     - serious
     - Headers on 8-byte boundaries, odd AH length malformed, a Fragment
       Header ends by byte 127.
     - ``test=rules``: odd AH length, Fragment Header at 120 and at 128;
       ``test=xprop`` four-state run, macro address never X with ``ce_in``
       high (the SRAM models corrupt the array on an X address).
   * - R4
     - A one-way bypass cannot cover aging that expires several ways of a
       set read by the next slot.
     - serious
     - Valid bits in flip-flops, aging clears them and writes no macro.
     - ``test=table``: short timeout, several ways of one set expire while a
       fragment of one of those trains takes the next slot.
   * - R5
     - A table clear counter under synchronous reset stays at set 0 for the
       whole reset.
     - serious
     - Valid flip-flops clear in one cycle, no macro clear.
     - ``test=reset_core``: trains from before a mid-traffic core reset all
       miss after it.
   * - R6
     - An APB transfer during a core reset hangs or completes into a reset
       core.
     - serious
     - APB half reset by ``presetn`` alone, answers with ``apb_pslverr``
       from a synchronized core-in-reset flag; core half also reset by
       synchronized ``presetn``.
     - ``test=reset_core`` (``rst_n`` in each cycle of a transfer, access in
       the first cycle after the reset), ``test=reset_apb`` (``presetn`` in
       mid-transfer, both together).
   * - R7
     - A seed word landing while a vector is in flight gives a set from
       neither seed.
     - minor
     - Shadow seed applied by a commit bit, each vector hashed wholly with
       one seed.
     - ``test=apb``: commit in mid-traffic, every set checked, one boundary.
   * - R8
     - Throughput counted from reset falls short of the goal.
     - minor
     - Rates counted from the first to the last vector of the virus phase.
     - ``test=workload`` figures against the goals.
   * - R9
     - Way channels of 12 um had no well taps.
     - serious
     - Channels of at least 18 um with taps placed and checked.
     - Floorplan check in CI and the early sign-off run on the placed
       design (tap rule).
   * - R10
     - Dense straps were planned over the wrong region, and one feed point
       per bump already fails the drop limit.
     - serious
     - Bumps feed the M9 straps under a 16 um footprint, densest straps over
       the macro row and central channel.
     - IR runs on the power-virus activity, recorded in the run records.
   * - R11
     - The cell limit allowed three times the planned size.
     - serious
     - Limit set to 64,000, so at most 96,000 synthesized cells.
     - Lock and size checks of every sign-off run.
   * - R12
     - The area estimate left out hold buffers and undersized the flops.
     - minor
     - Core sized from about 7,400 um\ :sup:`2` of cells until synthesis
       replaces it.
     - First synthesis and the floorplan utilization check in CI.
   * - S1
     - A Fragment Header beyond byte 127 escapes every fragment rule: an
       88-byte Hop-by-Hop header puts it at byte 128, and the vector passes
       as a plain packet.
     - serious
     - A walk that leaves the vector at an unread extension header drops
       the vector (reason EXT_BEYOND), unless it is a first fragment, which
       drops as incomplete.
     - ``test=rules``: 88-byte Hop-by-Hop before a Fragment Header, and an
       AH before one.
   * - S2
     - An asynchronous reset assertion reaches some of the 353 output
       flip-flops before a clock edge and others after it, so a descriptor
       can leave half cleared.
     - serious
     - Two further stages without reset after each reset synchronizer, so
       assertion reaches the logic on a clock edge; minimum reset lengths
       count them.
     - ``test=reset_core``: descriptors seen after ``rst_n`` falls are whole
       and match the model; reset synchronizer structure in the crossings
       check.
   * - S3
     - Nothing said which drops mark a train bad, or under which
       Identification, for a first fragment with two Fragment Headers.
     - serious
     - Every first fragment dropped by a rule accesses the table with its
       first Fragment Header's Identification and marks that train bad.
     - ``test=rules``: the first Identification's later fragment drops as
       TRAIN_BAD, the second Identification's train is untouched.
   * - S4
     - A Fragment Header cut off by the packet length supplied a false
       Identification.
     - serious
     - An extension header whose first 8 bytes are not all inside the
       packet ends the walk as malformed, with no table access.
     - ``test=rules``: 44-byte packet with a Fragment Header at byte 40.
   * - C1
     - The grid pass that first fed the supplies at the bumps changed
       straps only. The worst point of each rail stayed at a row end in a
       way channel (VDD 6.12 mV, VSS 7.83 mV), where the first M5 pair
       stood up to 4.9 um inside the rows.
     - minor
     - An M5 pair just inside each row end of the way channels. Extra via
       stacks over the channels and padding around the clock buffers each
       moved the worst drop by under 0.3 mV and were taken out.
     - *Power-virus hot spots at the channel edges*, *Via stacks over the
       way channels*, *Padding around the clock buffers*; the sign-off
       ``ir`` check and ``make ir-map`` on the final layout.
   * - C2
     - 13,400 hold buffers, one for each register, for three endpoints
       under zero. Scan links crossed clock leaves, the delay cells were
       barred, and repair padded ends that already met the margin.
     - minor
     - Chains reordered by clock leaf after the tree, the HB delay cells
       freed for hold repair alone, and only ends under the margin padded,
       with the margins kept (15 ps in the flow, 12 ps in the ECO).
     - *Hold buffers traced to their causes*; ``make hold-buffers``; the
       sign-off ``slack`` check at FF.
   * - C3
     - The DRC deck runs on 93 of the die's 465 windows of 10 um in one
       draw, so one sign-off run leaves four fifths of the die unchecked.
     - minor
     - Two review draws with other seeds. Together with the recorded run
       they checked 191 of the 465 windows, with no marker. The other 274
       windows were not checked.
     - The recorded sign-off run on commit ``69f75db`` and the runs
       ``--seed 2`` and ``--seed 3`` on the same layout (run record
       *Release 1.0*).
   * - C4
     - Sign-off counts each macro at its Liberty power plus the
       specification's estimate (about 6.1 and 4.9 mW against 3.0 and
       1.8 mW), so the macros weigh about twice their estimate in power
       and drop.
     - minor
     - None in the design. The drop still passes, and the IR report and
       the README mark the power and every drop figure as estimates that
       count the macros about twice.
     - *cedrela_fg power-virus IR report*, section 3.
   * - C5
     - The placer puts part of way 0's compare logic in the way 1 channel
       and part of way 3's in the way 2 channel, where the plan gives each
       way its own channel.
     - minor
     - None. Timing and routing close with it, and the outline and macro
       row are frozen.
     - The placement picture in the specification, section 9.4; the
       sign-off ``slack`` check.
   * - C6
     - The ingress registers sat behind one clock gate and three tree
       levels and were clocked at the mean arrival, so each of the 962
       header vector inputs, one port buffer long, needed a delay cell
       (1,442 hold buffers), and hold at FF was +6.3 ps, leaving no margin
       for flat chip timing.
     - minor
     - The ingress gate takes its clock one tree stage ahead of the walker
       gates through a small buffer, so the ingress registers are clocked
       about 11 ps before the mean at FF (a full stage would break the port
       skew limit at SS), and the flow repairs the inputs against a least
       delay 10 ps lower (C8). Hold at FF reads +11.5 ps, and the inputs
       are not among the ten worst paths.
     - *Clock gates and hold at the ports*; ``make clock-groups``,
       ``make hold-buffers``; the sign-off ``slack`` check at FF.
   * - C7
     - Pipeline stages under different clock gates whose gates hung on
       different branches of the tree paid the early and late derates of
       both branches on every copy. Step 2 to step 3 of the walker took
       382 hold buffers, and the stage-to-stage copies 1,413 in all.
     - minor
     - The walker's gates, the descriptor's walk stage gates, and its wait
       and output stage gates each sit behind a clock buffer of their
       own, placed before the tree is built. Those copies take 1,088.
     - *Clock gates and hold at the ports*; ``make hold-buffers``; the
       sign-off ``clocks`` check for skew.
   * - C8
     - The ECO read the worst input path 6.2 ps better than sign-off, and
       register paths up to 3.1 ps better, so its 12 ps margin gave
       +6.3 ps at sign-off.
     - minor
     - The ECO's margin is the goal of +10 ps plus the largest measured
       register-path difference, 14 ps, and the flow repairs the header
       inputs against a least delay 10 ps lower than the mode constraints,
       from their measured difference of 6.2 to 9.0 ps. Via resistance and
       corner RC were ruled out as causes; the difference lies in the two
       extractors and in the reference register that each timer picks.
     - *Clock gates and hold at the ports*, section 5; the sign-off
       ``slack`` check and the hold goals.
   * - C9
     - The run table gave 16 edges of global route overflow for the
       closure layout, where detailed routing should start from none.
     - minor
     - None. Each edge is one route over the derated capacity at a macro
       pin face or over a macro, with free physical tracks, and detailed
       routing resolved every one. Release 1.1 ends with 3.
     - *Global route overflow at the macro*; the sign-off ``routing``
       check.
   * - C10
     - The DRC deck checks 93 of the die's 465 windows in one draw, and
       release 1.0 checked 191 of them over three draws.
     - minor
     - Twelve review draws with further seeds on the release 1.1 layout.
       With the recorded run they checked 309 of the 465 windows, with no
       marker; the other 156 were not checked. The windows of 36 seeds
       reach 348, and 91 of the 117 windows that never come up lie mostly
       over the macros, so 90 % is out of reach of the draws.
     - *Release 1.1*, section 3.
   * - E1
     - The ECO plan let new registers join the nearest chains with lengths
       within one of each other. The counters lie at the south-west beside
       the APB logic, where the nearest chain is chain 15 of the ``pclk``
       domain, and no balance within one holds with chain 15 at 80 flops.
     - serious
     - New registers join chains 0 to 14 alone, each into the shortest
       chain at the link that it lengthens least, so those chains stay
       within one of each other and chain 15 keeps ``pclk`` alone.
     - ``make scan-shift`` on the ECO layout; the chain lengths in run
       record *Release 1.2 functional ECO*.
   * - E2
     - The patch was found by random simulation alone. The all-ones detect
       of a new 32-bit counter is 0 on every random word, so a cut at a
       start net that is also always 0 (a tie cell, another counter's
       detect) would make the counter wrap instead of saturate, unseen.
     - serious
     - Nets that are constant on every word are never taken as cuts. The
       patched start is proved equal to the golden netlist by an
       equivalence checker, each counterexample feeds the simulation and
       the patch is derived again until the proof passes. The final
       netlist is compared with the golden netlist and the RTL by
       sign-off.
     - The proof in the ECO stage; the sign-off ``equiv`` and ``rtl``
       checks; ``test=size`` and the random runs on the final netlist.
   * - E3
     - The 32 registers of a new counter would each take the leaf of the
       nearest start register, loading one or two leaf buffers with up to
       32 new sinks, and the plan re-read only the new paths.
     - serious
     - At most four new sinks on one leaf net. Timing, clock slew and skew
       are read in every mode at SS and FF by sign-off.
     - The sign-off ``slack``, ``electrical`` and ``clocks`` checks on the
       ECO layout.
   * - E4
     - The list of changed registers left out ``descriptor_q`` reason bit
       1: a later fragment with reason 8 on a bad train gave 3 (0011) in
       release 1.1 and gives 8 (1000) now. The rules stage's reason bit 3
       was listed as changed, though it is new.
     - minor
     - The plan no longer lists registers by hand. The patch derives the
       changed endpoints, and the run record lists them.
     - Run record *Release 1.2 functional ECO*, section 2.
   * - E5
     - The plan said that the size checks do not lengthen the rules stage,
       but they rank after the walk reasons, so the verdict, reason and
       mark-bad registers gain a gate level behind the compare.
     - minor
     - The specification says so (section 4.1), and the run record gives
       the slack of those registers before and after.
     - Run record *Release 1.2 patch at its rectification points*,
       section 4.
   * - E6
     - The interface's list of rule drops that access the table named
       reason 7, which only ever drops a vector without a usable Fragment
       Header or an atomic fragment, and the specification's "the flag
       was also the first-fragment flag" read as if the table took
       first-seen from mark-bad.
     - minor
     - Reason 7 taken out of that list; the specification says that the
       table takes first-seen from its own first-fragment input, which is
       unchanged.
     - ``test=size`` (a later fragment that inserts a bad train reads
       first-seen 0 in ``TRAIN_STATE``).
   * - E7
     - The patch copies the golden cones of every drop counter and of the
       read data register. The golden synthesis puts the reason compare at
       the carry input of each counter's increment and the test-mode reset
       ahead of the read decode, so these paths run 20 or more gates deep,
       where release 1.1's ran about 10, and the new cells cannot be placed
       among the locked start cells as a placer would place them.
     - serious
     - The copied patch is replaced by the patch at the rectification
       points (E8), and the shift miss came from the reset bound (E9).
       The copied patch stays available as the first attempt.
     - Run record *Release 1.2 functional ECO*, section 4, for the copied
       patch; run record *Release 1.2 patch at its rectification points*
       for the patch that replaced it.
   * - E8
     - The patch replaced the whole logic of the 224 old drop counter bits
       and the 32 read data bits with golden cones (1,467 cells added,
       1,268 removed), though each of those endpoints changes at one
       input. The seven old counters differ only when the reason's top bit
       is set (reason 9 reads as 1 on three bits), and the read data gain
       two words.
     - serious
     - The patch enters the start at its rectification points. A patch
       module joined to named start nets by a map adds the size checks,
       one gate on each use of the top bit, one mask on the event that the
       seven counters share, the two new counters and an OR at the read
       data pin. It is synthesized against the start's arrival and
       required times and proved equal to the golden netlist.
     - Run record *Release 1.2 patch at its rectification points*; the
       patch's proof; sign-off ``equiv``, ``frozen``, ``slack`` and the
       setup goals.
   * - E9
     - ``set_max_delay 941 -from`` the reset pins bounded every path from
       them. In shift it ran through the test-mode gates into the
       synchronous reset term of every functional flip-flop, where nothing
       is captured with ``scan_en`` at 1, and set the shift figure. The
       worst shift path of release 1.1 was of that class (``rst_n`` to
       ``access_rdata[9]``, +44.1 ps in the flow's extraction).
     - serious
     - Bounds by mode (specification, section 6.4). Func and mbist keep
       941 ps, which reaches only the synchronizer clears there. Shift
       bounds the reset pins as scan inputs, the 10 ns period less the
       4 ns scan input budget. The flow keeps the old bound, so the release
       1.1 layout rebuilds to its fingerprint.
     - ``scripts/reset_paths.tcl`` by mode before and after (run record
       *Release 1.2 patch at its rectification points*); sign-off
       ``constrained``, ``exceptions`` and ``slack``.
   * - E10
     - The read data budget in the ECO plan counted the functional paths
       only. The flow still bounds ``rst_n`` through the test-mode reset to
       the read data register at one core cycle (about +45 ps in release
       1.1), so the ECO's repair would work on a path that sign-off no
       longer bounds at that value.
     - minor
     - The ECO's repair reads ``constraints/eco.sdc``, which gives the
       paths through the test-mode gates the shift bound. The plan states
       the flow's reading.
     - Run record *Release 1.2 patch at its rectification points*,
       section 3.
   * - E11
     - The reset bounds were tighter than written. The input delay counts
       from the mean clock arrival and ``-ignore_clock_latency`` drops only
       the capture latency, so 941 ps leaves about 590 ps after the mean
       arrival, and the shift bound was not the budget of ``scan_in``.
     - minor
     - The specification says how the functional bound counts. The shift
       bound counts clock latency at both ends, as ``scan_in`` does.
     - ``scripts/reset_paths.tcl`` required times by mode.
   * - E12
     - The shift bound holds only if every capture cycle with
       ``test_mode`` at 1 runs at 10 ns and a reset pin settles 4 ns before
       the capture edge. No document told the integrator. An at-speed
       capture that changes a reset pin would miss at ``access_rdata``.
     - minor
     - The integration notes (section 8.1) and the interface
       (section 6.4) state both conditions, and that an at-speed capture
       that changes a reset pin is not covered by sign-off.
     - Documents only; no run covers a capture at 941 ps.
   * - E13
     - The plan's budget named only the size compare, but the new logic
       adds 8 x offset to the length first, from the walker's last stage,
       and the start's reason bits 0 and 1 sit behind hold buffers, which
       new gates would follow.
     - minor
     - The budget names the add and compare. The patch takes reason bits 0
       and 1 ahead of their hold buffers, and its synthesis reads the
       start's arrival at each input.
     - Run record *Release 1.2 patch at its rectification points*,
       section 4 (slack of the rules stage's registers).
   * - E14
     - The record of the copied patch said that the build uses it, while
       the build now makes the patch at the rectification points, and no
       record gave the new patch's slack.
     - minor
     - The copied patch's record says that it was the first attempt, and
       a new record covers the patch that replaced it.
     - Run records *Release 1.2 functional ECO* and *Release 1.2 patch at
       its rectification points*.
   * - F1
     - Timed at 840 ps, the release 1.2 layout misses setup on 80
       endpoints (WNS -42.3 ps, TNS -994 ps): the table's victim choice
       from the stored ages and its aging from the tick counter, the drop
       counters from the reason's top bit, their own increment, and two
       rules-stage endpoints.
     - serious
     - The full-rate grade is a layout of its own, synthesized and
       repaired at 840 ps, not the base layout at a faster clock.
     - Run record *Full-rate grade at 840 ps*, section 1
       (``scripts/path_classes.tcl``).
   * - F2
     - Each class of F1 could need an RTL change within the same stage
       count and latency.
     - --
     - None was needed. The fresh layout at 840 ps reads at least +60 ps
       on every class of F1 (victim choice -42.3 to +104.0 ps, aging -34.1
       to +67.2 ps, drop counters -26.3 to +81.5 ps, rules stage -14.0 to
       +60.5 ps), so both grades share the RTL.
     - Run record *Full-rate grade at 840 ps*, section 2, before and after
       by class.
   * - F3
     - Either grade must fit the same slot, so every pin must keep its
       layer, shape and place.
     - serious
     - The floorplan check compares the PINS section of the grade's final
       DEF with the base grade's, pin by pin, and a pin moved in a copy of
       the DEF fails it.
     - ``make GRADE=full_rate outline`` (1,564 of 1,564 pins equal) and
       ``outline-case``.
   * - F4
     - ``presetn`` drove the reset synchronizers' clears and test-mode
       gates with no buffer in the first full-rate layout, which fails the
       port buffer rule.
     - serious
     - The repair on the routed database buffers every input that meets
       logic directly. It finds none in the base grade, whose layouts
       rebuild unchanged.
     - Whole sign-off run of the full-rate grade (``electrical``); base
       grade fingerprint and DEF SHA-256 after the change.
   * - F5
     - The base grade keeps setup at 5 % of the period as its own goal,
       and the same share at 840 ps (42 ps) is missed: +37.9 ps on the
       header valid input into the early-clocked ingress gate.
     - minor
     - None. The grade's setup goal is the locked clock with full
       uncertainty and OCV, and the margin is recorded. A 45 ps repair
       margin gained 3 ps for 584 rerouted nets and was not kept.
     - Run record *Full-rate grade at 840 ps*, sections 3 and 4.
   * - F6
     - The flow checks' equivalence target read release 1.1's RTL and
       synthesis stages in the full-rate grade, whose layout is the
       current RTL.
     - minor
     - The target takes the RTL and stages that the grade's layout was
       synthesized from.
     - ``make GRADE=full_rate equivalence``.
   * - F7
     - ``rst_n`` held for 64 ``clk`` cycles lasts 53.8 ns at 840 ps, under
       the six ``pclk`` cycles (60 ns) that the APB side needs, and the
       documents gave the length in cycles only.
     - minor
     - The specification (sections 6.3 and 13.3) and the interface
       (section 6.1) give 72 cycles for the full-rate grade.
     - Every bench run of the full-rate grade from release 1.4, which
       holds ``rst_n`` for 72 cycles (G3). Release 1.3's bench held 64.
   * - F8
     - The full-rate hand-off carries the base grade's mode files, which
       run at 941 ps, named only by mode in the manifest.
     - minor
     - The manifest names them as the base grade's files that the
       full-rate files source. The floorplan picture is named by level.
     - ``make GRADE=full_rate handoff`` (``MANIFEST.rst``).
   * - F9
     - DRC runs on 93 of the die's 465 windows in each draw, so one run
       leaves most of the full-rate layout unchecked.
     - minor
     - Twelve review draws with the seeds that add most windows. They
       check 315 windows with no marker; seeds 2 to 50 reach 356, so 90 %
       is out of reach, and 113 of the 150 windows left lie mostly over
       the black-box macros.
     - Run record *Full-rate grade at 840 ps*, section 5.
   * - G1
     - A Hop-by-Hop Options header anywhere but right after the base
       header was walked as an ordinary extension header, so such a
       chain could pass or make a fragment, though RFC 8200, section 4.1,
       allows the header only immediately after the base header.
     - serious
     - Walk rule 6 ends the walk as MISPLACED_HBH at a Hop-by-Hop Options
       header once a header has been consumed. It is classified as ODD_AH
       in every column (DROP 5, counted in ``DROP_MALFORMED``, a first
       fragment accesses the table and marks its train bad). Rules 2 to 5
       keep their precedence (interface, sections 4.2 and 4.4).
     - ``test=rules``: a misplaced header at every step from 2 to
       ``WALK_DEPTH`` in plain vectors, behind an atomic and behind a
       first Fragment Header (the next fragment of that train drops with
       reason 3), on a fresh and on a good train, with ``end_type`` and
       ``end_offset``, ``DROP_MALFORMED``, ``ACCESSES`` and
       ``TRAIN_STATE``; TOO_LONG, LEAVING and TRUNCATED against it, a
       repeated Fragment Header and an odd AH on either side of it, a
       Hop-by-Hop header first and again later, a later fragment that ends
       before one. ``test=random`` draws misplaced headers in every class
       (487 and 570 walks end there in seeds 1 and 2), and the deep chains
       put Hop-by-Hop seventh and eighth.
   * - G2
     - Counter saturation and the write that wins over an event were never
       run, since 2^32 events are beyond any simulation. The mutant "bit 23
       of ``EVICTIONS`` stuck at 0 on the register read" survived.
     - minor
     - ``test=counters`` runs under its own testbench top, which loads the
       counter flops. Every counter is loaded with 0xFFFF_FFF0 and must
       read 0xFFFF_FFF5 after five events, then 0xFFFF_FFFC and must hold
       0xFFFF_FFFF after three and after four more events, and is written
       while saturated under a stream of its events. ``AGED`` is also
       taken past the top by four ways aged in one read phase.
     - ``make counter-saturation`` (``test=counters`` with the counter
       testbench top) for both grades, in CI and in ``make signoff``. It
       fails with the ``EVICTIONS`` read mutant, with saturation removed
       and with a write that loses to an event in its cycle, and on the
       portable top (``counter-saturation-case``).
   * - G3
     - ``rst_n`` was held for 64 ``clk`` cycles at both periods, 53.8 ns at
       840 ps, under the 60 ns that the specification asks for (F7).
     - minor
     - The bench takes the core reset length from the period, at least
       60 ns and never fewer than 64 cycles (64 at 941 ps, 72 at 840 ps),
       prints it, and checks that every reset of the minimum length holds
       ``rst_n`` low for at least 60 ns.
     - Every bench run of both grades, for example ``test=reset_core``
       (``core reset 72 clk cycles, 60.48 ns at a period of 0.840 ns``).
   * - G4
     - The saturation test cannot run inside sign-off. A bench that loads a
       counter flop fails the design check (``bench/inside``), and the
       mutant check builds every bench, extra benches included, against a
       flattened netlist with generated names, where the counter flops
       cannot be named.
     - minor
     - The test has its own testbench top outside the portable bench. The
       ``EVICTIONS`` survivor keeps its row in section 2, with the run that
       shows it.
     - ``make counter-saturation``, outside sign-off, in CI and in the
       project checks of ``make signoff``.
   * - G5
     - TRUNCATED and MISPLACED_HBH give the same descriptor at a cut-off
       Hop-by-Hop header (reason 5, ``end_type`` 0, the same
       ``end_offset``, the same table access), so the precedence of
       TRUNCATED cannot be seen at the ports.
     - --
     - None. The interface states the precedence.
     - ``test=rules``: Hop-by-Hop headers cut off by lengths 56 and 63 and
       behind a first Fragment Header at length 53, outcome only.
   * - G6
     - The stimulus drew Hop-by-Hop as any header of a chain: the option
       builders, the deep chains, the workload's vectors and rule cases
       such as seven Hop-by-Hop headers ahead of a later fragment. Under
       the new rule those walks end early, so the cases lose what they
       were written for and the workload's fragments would drop.
     - minor
     - The builders draw Hop-by-Hop only as the first header, the rule
       cases that need a later options header use Destination Options or
       Routing, and misplaced headers are drawn on purpose.
     - Every bench run; the workload's rates are unchanged (531.36 and
       595.25 M/s).
   * - G7
     - Reasons 1, 3, 6, 8 and 9 and the four table counters count at most
       every other cycle, so a write to one of them lands in an event
       cycle only by chance. A write that clears and still counts the
       event of its own cycle reads one high, which the model's window
       allows.
     - minor
     - Four saturated writes for each such counter. Reasons 2, 4, 5 and 7
       and ``VECTORS`` count in every cycle of the write's transfer, so one
       write suffices there.
     - ``make counter-saturation``.
   * - P1
     - The patch planned on the 105 data pins of walker steps 2 to 8
       needed about 126 AND2, 35 AO22 and 56 INV spares, against 24, 12
       and 18 in the six clusters round the steps' registers, so most of
       it would come from clusters 60 to 100 um away.
     - serious
     - The change enters each step at the net that the odd-AH rule
       drives, found on the start, with the condition cut to the bits the
       start needs: 29 spares in the base grade and 19 in the full-rate
       grade. The cluster mix holds five AND2 and three AO22.
     - Run record *Release 1.4 metal-only change* (the data-pin patch of
       210 spares missed setup by 522 ps on a trial layout);
       ``make spare-usage``.
   * - P2
     - Release 1.2's rule of a buffer beside each start register that
       feeds the patch needs 112 buffers, more than the block's 111, and a
       spare never stands beside a register.
     - minor
     - The patch loads the start registers directly (specification,
       section 14.3), and the gates fed by them alone stand by them.
     - Setup and hold of every mode in the ECO's sign-off run.
   * - P3
     - The only repair on a routed database, the flow's resizer, adds and
       resizes cells, which a metal-only change may not.
     - minor
     - The stage runs no resizer. It compares every cell, its master,
       place and orientation, and the fill before and after, and stops
       on a difference.
     - ``make eco-1-4`` (0 cells changed in both grades); sign-off's
       ``frozen`` check.
   * - P4
     - Neither grade had a spare cell, so the known late change to the
       walker would need new cells and new base layers.
     - serious
     - 37 clusters of 31 spares and a tie cell on a grid over the north
       band and the five macro channels (specification, section 14),
       placed and fixed before global placement.
     - ``make spare-reach`` (worst register 18.9 um from a cluster
       centre, limit 20 um) and ``spare-reach-case``.
   * - P5
     - The first placement of the spares kept one row piece for each row
       height, so channel clusters landed at the east end of their rows
       and registers lay up to 99.9 um from a cluster.
     - serious
     - Every row piece is kept with its own origin, and a line of a
       cluster goes only within 6 um of its centre.
     - ``make spare-reach`` on each base-layer database.
   * - P6
     - Synthesis merged a step's condition into the point's gate, so the
       gate, placed at the point, loaded a walker register 110 um away
       and cost 90 ps at 840 ps.
     - serious
     - The point's gate is a cell of its own in the patch logic. Gates fed
       only by the step before stand by its registers, the others by the
       point.
     - Run record *Release 1.4 metal-only change*, section 2.
   * - P7
     - Each grade's base-layer database must pass sign-off before a
       metal-only change is made on it.
     - serious
     - Whole sign-off runs with ``--record`` on commit ``2d33988`` (release
       1.3 RTL and bench): SIGNOFF PASS with 29 passed in each grade. The
       DEF SHA-256 of each is recorded, and the ECO checks its start
       against it.
     - Run record *Spare cells and base-layer databases*, section 2.
   * - P8
     - Each grade's metal-only change must hold the base layers, ports,
       pins, pin order, outline and clock tree of its base-layer database,
       and its result must equal the new RTL.
     - serious
     - Sign-off's ``[frozen]`` table keeps ``base_layers``, ``placement``,
       ``clock_tree``, ``ports``, ``pins``, ``pin_order`` and ``outline``
       against the base-layer DEF, with goals of no cell added, removed,
       moved or resized, and ``files.synth`` is the new RTL's synthesis.
     - Whole sign-off runs with ``--record``: base grade on commit
       ``f0c7cb0`` (SIGNOFF PASS, 30 passed, 76 nets rerouted, 29
       spares), full-rate grade on the same commit (SIGNOFF PASS, 30
       passed, 52 nets rerouted, 19 spares); equiv and rtl passed in both;
       ``make spare-usage``.
   * - P9
     - The full-rate ECO layout's timing view read the desc output slack
       42.8 ps (setup) and 46.8 ps (hold) below the flat timing at SS, over
       the view check's 30 ps. The view's output arcs hold the descriptor
       registers' late latency in full, which flat timing credits back by
       up to the reference register's early-to-late spread, 57.5 ps here.
     - minor
     - The view check times the flat side again without the reconvergence
       credit, which a view cannot hold, holds the view to that within
       5 ps, and reports the credit as the view's pessimism at each output
       group (integration notes, section 5.4). Slack then agrees within
       2.1 ps at SS and 1.7 ps at FF on both grades; the credit reaches
       46.8 ps at the full-rate desc outputs at SS.
     - ``make view-check`` and ``make GRADE=full_rate view-check`` on
       commit ``2f45f8f`` (pass); ``make view-check-case`` (the SS view at
       FF fails on every insertion and slack figure).
   * - P10
     - DRC runs on 93 of the die's 465 windows in each draw, so a single
       run leaves most of each ECO layout, and part of its ECO wiring,
       unchecked.
     - minor
     - Review draws chosen first to cover every window that holds a used
       spare or a rerouted wire (38 base, 31 full rate), then by the
       windows they add among seeds 1 to 333, listed before their
       decks ran: 421 and 421 windows checked (90.5 % and
       90.5 %), no marker judged, over the goal of 90 % (419). The
       last draws added 2 windows each.
     - Run records *Release 1.4 metal-only change*, section 4, and *View
       credit and further DRC windows*, section 2.
   * - Q1
     - The macro clock gate is the wrapper's ``ICGx1``, the weakest gate
       of the kit, driving a macro clock pin of 25 fF: at SS it delays the
       macro clock by about 213 ps with a 427 ps slew, 140 ps later than
       release 1.4's leaf copy and past the 320 ps slew limit, which breaks
       the macro read paths at SS and the macro input hold at FF.
     - serious
     - After the tree, each macro gate takes the strength of the leaf copy
       that it replaces (``ICGx5`` to ``ICGx8DC``) and is kept from repair.
     - Layout logs of both grades (gate master per macro); ``make
       macro-gate-timing``: macro clock arrival at SS 372.2 to 397.8 ps
       (base) and 369.5 to 402.5 ps (full rate); sign-off ``electrical``
       and ``slack`` of both release 1.5 layouts (run record *Release 1.5
       power recovery*).
   * - Q2
     - The gate's clock pin hangs on the leaf's parent, a stage earlier
       than a macro pin, and its enable needs more setup than the macro's
       chip enable, so the enable from the lookup valid and slot flags
       might not meet the gate's setup at SS.
     - minor
     - Enable kept as the macro's own chip enable, a few gates from flip-flops; slack measured on each layout.
     - ``make macro-gate-timing``: worst enable setup at SS +140.2 ps (base) and +104.6 ps (full rate), hold at FF +125.0 and +136.2 ps.
   * - Q3
     - Gates on the key, request and entry registers launch copies from
       other branches of the tree than the descriptor's fields register
       and the macros, which costs hold buffers on those copies and at the
       macro address and write data pins, whose FF hold was 10 to 14 ps.
     - serious
     - The request and entry registers keep their load enables. The key
       gates joined the descriptor's wait group in a first layout.
     - First base layout with key gates: hold buffers 0.46 mW against
       0.44 mW in release 1.4; the key gates were then left out for the
       view reason of Q10 (run record *Release 1.5 power recovery*).
   * - Q4
     - The leaf nearest a macro can lie far from its pin once registers
       move behind new gates, leaving a long wire from the parent net to
       the gate.
     - minor
     - Each macro's leaf, its distance and the gate's master are written
       to the clock tree log.
     - Layout logs: leaves 4.7 to 24.0 um from their macro pins; skew at
       sign-off within the 80 ps goal in both grades.
   * - Q5
     - A name pattern such as ``*u_gate*`` would also take the ten seed
       shadow gates of ``fg_regs`` off the clock net.
     - minor
     - The flow finds each macro gate as the driver of its macro's clock
       net and checks that it drives nothing else.
     - Layout logs: 12 macro clock gates held off the tree, 0 macro pins;
       ``make macro-gate-timing`` fails unless it finds exactly 12 gates.
   * - Q6
     - In shift the gates are open, so the macros are clocked with
       scan-driven chip enables and addresses, as in release 1.4, and
       their input hold checks stay live in shift.
     - note
     - None needed.
     - Sign-off hold in shift of both layouts; ``make scan-shift`` through
       all 16 chains on both layouts.
   * - Q7
     - A macro that is not clocked keeps its read data instead of going
       unknown, so the four-state runs no longer catch logic that reads
       macro data outside the cycle after a read.
     - note
     - Open. The bench is locked; the current RTL qualifies every read
       (``compare``, ``compare_lookup``, ``merge_lookup``, ``merge_aging``,
       ``bist_check``).
     - Not covered by a test. Listed as a weakness.
   * - Q8
     - The gate-open check compares the gate with the macro's own chip
       enable, so it finds wiring faults only, and it skips the cycles
       around reset, when the state macros' gates open in every cycle for
       aging.
     - note
     - The check fails on an unknown enable after reset and on a gate
       enable a cycle late.
     - ``make gate-open`` and ``make gate-open-case``. The reset runs are
       not covered; listed as a weakness.
   * - Q9
     - No proof ties the release 1.5 RTL to release 1.4's function; the
       equivalence check compares each layout with its own RTL.
     - note
     - Open. The locked bench, its coverage and both mutant draws pass on
       the release 1.5 RTL in both grades.
     - Sign-off ``bench``, ``coverage`` and ``mutants``; no sequential
       equivalence between the releases was run.
   * - Q10
     - Levers were to be judged by the sign-off power report before any
       was taken.
     - minor
     - Power split by group and unit (``make power-split``); each lever
       laid out and measured with sign-off's power check.
     - IR report section 3; base grade with macro and key gates 98.61 mW,
       macro gates alone 100.76 mW; the key gates' views gave the scan
       outputs 7.5 ps (SS) and 8.0 ps (full rate) less slack than the flat
       timing, so only the macro gates were taken (run record *Release 1.5
       power recovery*).
   * - Q11
     - A gate closed in a cycle that reads or writes its macro would lose
       the access silently.
     - serious
     - Gate enable is the macro's own chip enable; the gate-open check
       follows every macro's clock pin.
     - ``make gate-open``: 0 missed of 332,380 (base) and 332,652 (full
       rate) workload accesses and 853,483 and 868,911 in the memory test
       run with its mode edge checks (release 1.6 layouts); 38.7 % and
       38.8 % of the macros' clock edges gated under the workload. ``make gate-open-case`` fails with 1,797 missed accesses.
   * - Q12
     - MBIST or shift with a gate closed.
     - serious
     - The engine's chip enable opens the gate; ``scan_en`` opens it in
       shift.
     - Bench run ``test=mbist`` (locked bench) and ``make gate-open`` over
       it; ``make scan-shift`` on both layouts; sign-off ``gatesim`` on
       both layouts' netlists.

   * - Q13
     - Each grade must meet its power goal (103.6 and 116.0 mW) and every
       timing goal in a whole sign-off run.
     - serious
     - Macro clock gates; the goals in each grade's sign-off
       configuration.
     - Whole sign-off runs with ``--record`` on commit ``704ddf8``:
       SIGNOFF PASS, 100.76 and 112.59 mW, setup at SS +70.3 and +28.4
       ps, hold at FF +11.7 and +12.3 ps, skew 34.2 and 39.7 ps;
       ``--release`` runs with their own output folders (README, section
       2).
   * - Q14
     - The earlier releases must still rebuild from committed files once
       the flow scripts change for the macro gates.
     - serious
     - The clock tree scripts take the old path where a macro has no gate
       of its own; ``make releases`` checks each DEF's SHA-256.
     - ``make release-1-2``, ``release-1-3`` and ``release-1-4`` on this
       machine and in a clean clone of ``704ddf8``: every DEF equal to
       the signed-off one (README, section 3).
   * - Q15
     - DRC runs on 93 of the die's 465 windows in each draw, so a single
       run leaves most of each new layout unchecked.
     - minor
     - Review draws by the seeds that added most windows in the release
       1.4 listing, each draw's windows recorded from its deck reports.
     - Recorded runs and review draws, each passed with no judged
       marker: 341 of 465 windows (base, 15 draws) and 345 (full rate,
       16 draws), under the goal of 90 %, which stays open (run
       record *Release 1.5 power recovery*, section 6).
   * - S1
     - ``mbist_mode`` has no clock but fed about 1,760 ``clk`` endpoints
       with no synchronizer. A fall 240 ps before an edge, taken by the
       sequencer and ``bist_check`` at that edge and by ``compare_due`` one
       edge later, loads ``done`` with no ``fail``: an abandoned test
       reads as a clean pass of all twelve macros. A rise inside the
       window of the ``desc_valid`` flip-flop can leave it metastable.
       The func constraints held the pin by case analysis, so no check
       timed these paths.
     - serious
     - One two-flop synchronizer, not cleared by the core reset, and
       every ``clk`` user on its copy; func mode leaves the pin free as
       an asynchronous input; the crossing is listed in both sign-off
       configurations.
     - ``make mode-sync`` (release 1.5 netlist: 1,760 endpoints, fails;
       release 1.6 netlist and layouts: the first stage alone); sign-off
       ``crossings`` (``mbist_mode`` to ``u_mbist_mode_sync.sync_stage1``,
       scheme synchroniser, func mode); bench run ``test=mbist``,
       which fails on the release 1.5 RTL.
   * - S2
     - A fall that lands as the test's last read is compared sets
       ``done`` at edge *n* + 2, although the text said ``done`` was 0
       after every fall while ``busy`` was 1.
     - minor
     - Text: the test completes when ``done`` was due by edge *n* + 2,
       and is abandoned otherwise (interface document, section 7.3).
     - ``test=mbist``: falls with ``done`` due at edges *n*,
       *n* + 1 and *n* + 2 read 0x2, one at *n* + 3 reads 0x0; a shift
       of one edge either way fails the run.
   * - S3
     - Edge *n* was counted from the pin without the clock's insertion
       delay at the synchronizer, and a simulation without that delay
       samples at the edge, so either reading could contradict the text.
     - serious
     - Text gives the range from 100 ps before to 450 ps after an edge
       as the one where either edge can take a change; the measured
       sampling point is held inside it by a project check.
     - ``make mode-sync-timing`` (143.2 to 383.5 ps base, 161.4 to
       380.0 ps full rate, over SS and FF) and ``make
       mode-sync-timing-case`` (clock 500 ps late, fails); the bench
       places every change 460 ps after an edge to 110 ps before the
       next and fails a change outside that.
   * - S4
     - "Cycle *t*" was not defined at the ports, and the counts shift by
       one with the reading.
     - minor
     - Interface document, section 1, defines the cycle and the edges at
       which inputs are sampled and outputs change.
     - ``test=mbist`` counts from that definition in both grades.
   * - S5
     - The ``desc_valid`` rule of section 6.4 left out the core reset, so
       a bench written from it fails on a good design around a reset.
     - minor
     - Text names the core reset; the synchronizer is not reset, so the
       rules of sections 6.1 and 6.4 combine.
     - ``test=mbist`` reset cases: the mode held through a core
       reset, and rises at offsets around the reset's release.
   * - S6
     - A check that only counts the pin's endpoints passes a design that
       taps the first stage, a synchronizer with a reset gate, or any
       design when read under a mode's case analysis.
     - serious
     - The check reads no SDC, follows every delay arc, and requires the
       first stage to take the pin alone, the second stage the first
       alone, and the first to feed the second alone.
     - ``make mode-sync-case``: the pin into the input valid register,
       and a synchronizer cleared by the core reset, both fail.
   * - S7
     - The bench had no reset cases around a mode change, so a
       synchronizer cleared by the core reset would pass it.
     - serious
     - Reset cases added to ``test=mbist``.
     - ``test=mbist`` in both grades (run record *Release 1.6
       memory test mode synchronizer*).
   * - S8
     - A start write taken in the last cycle before the fall is seen by
       the engine at edge *n* + 2 together with the clear; the start wins,
       clears the earlier result and holds ``busy`` to edge *n* + 3.
     - minor
     - Text states both outcomes of a start write that meets a fall.
     - ``test=mbist``: a sweep of the fall across a start write's
       transfer, each outcome one of the two the text allows.
   * - S9
     - The rules on APB reads after a fall depend on when the ``clk``
       side acts on a transfer, which the text did not state.
     - minor
     - Interface document, section 7.4: no earlier than 20 ns after the
       setup phase starts.
     - ``test=mbist`` reads ``BIST_STATUS`` at the first chance
       after each fall.
   * - S10
     - No minimum level length was given, so a pulse taken by ambiguous
       edges could give an empty span.
     - minor
     - Text: a level shorter than two ``clk`` cycles can be missed unless
       both changes fall where only one edge can take them.
     - ``test=mbist`` pulses of 1 to 40 cycles with every change in
       the unambiguous part of the cycle.
   * - S11
     - The engine's stop at edge *n* + 2 and the start condition are seen
       only through APB reads, whose ``clk`` sampling edge is not
       observable, so an engine that stopped a few edges late would pass.
     - note
     - Open; no port shows the engine's state edge by edge.
     - Not covered by a test. Listed as a weakness.
   * - S12
     - The flow constraints changed for the new input, so releases 1.2 to
       1.5 would no longer rebuild to their signed-off DEFs.
     - serious
     - The constraints of release 1.5 are kept in
       ``constraints/release_1_5`` and used for those releases.
     - ``make releases`` (README, section 3).

2. Surviving mutants
====================

The default draw of the mutant check on the closure layout's RTL and the
review draws with seeds 2 and 3 leave the survivors below. Each one changes nothing that the port and
register interface lets a testbench check, so no test was added for it.
On the release 1.5 RTL the default draws of both grades leave four of
them, the ``start`` and ``raise`` conditions, address bit 5 and
``EVICTIONS`` bit 23, and none in the macro clock gates.

=============================  ==============================================  ==========================================================
Place                          Change                                          Reason no test shows it
=============================  ==============================================  ==========================================================
``fg_apb.sv`` line 144         ``start`` inverted as the load condition of     The word is then loaded in every ``clk`` cycle but the
                               ``access_wdata``                                start cycle. ``req_wdata`` is loaded at least two cycles
                                                                               before the start and holds until the acknowledge, so the
                                                                               access sees the same word.
``fg_apb.sv`` line 109         ``raise`` inverted or stuck at 1 as the load    The request word then follows ``apb_paddr`` and
                               condition of ``req_write`` or ``req_addr``      ``apb_pwrite`` one ``pclk`` cycle late. An APB master
                                                                               holds them stable from the setup phase to the end of the
                                                                               transfer, so the word is the same when ``clk`` loads it.
``fg_apb.sv`` line 109         ``req_wdata`` bit 28 stuck at 1 while it is     The bit changes at the ``pclk`` edge after the raise. The
                               not loaded                                      ``clk`` side has loaded the word within four cycles
                                                                               (3.8 ns) of the raise and does not read it again in that
                                                                               transfer.
``fg_sram_256x128.sv`` line    address bit 5 of way 0's destination macro      Every functional access of the macro sees the same
32 (30 before release 1.5)     inverted on the functional side of the          inversion, so each set still has a row of its own. The
                               memory test multiplexer                         memory test takes the other input.
``fg_reset_sync.sv`` line 49   bridge's ``clk``-side reset never asserted      The ``clk`` side then completes every request it has
                               by ``presetn`` in functional mode               seen. The interface allows a write in flight when
                                                                               ``presetn`` falls either outcome, and the minimum
                                                                               ``presetn`` length lets the acknowledge fall before the
                                                                               APB side leaves reset.
``fg_bit_sync.sv`` line 16     acknowledge synchronizer not cleared by the     The ``clk`` side clears ``ack`` a few cycles after
                               APB reset                                       ``presetn`` falls, so the synchronizer holds 0 long before
                                                                               the APB side leaves reset. Both agree for every
                                                                               ``presetn`` pulse of the minimum length.
``fg_reset_sync.sv`` line 41   bridge's ``clk``-side reset taken through the   Assertion comes two ``clk`` cycles later and release four
                               synchronizer in ``test_mode``                   cycles later than from the pin. The interface gives no
                                                                               wait states for ``test_mode`` and allows either outcome
                                                                               for a write in flight, so the shift cannot be checked.
``fg_table.sv`` line 132       aging pointer bit 1 inverted in every cycle     The inversion cancels over each two-cycle slot, and the
                               outside reset                                   pointer is only used in read phases, where it holds the
                                                                               right set. It differs only from a start without a core
                                                                               reset, which the interface does not allow.
``fg_table.sv`` line 370       valid bit of set 164, way 0, inverted at its    The flop's hold path takes the inverted output too, so
                               flop output                                     the stored bit toggles in every cycle that does not write
                                                                               it. It is only read in the compare cycle of a slot, which
                                                                               always falls in the same phase, and there the two
                                                                               inversions cancel.
``fg_regs.sv`` line 265        bit 23 of ``EVICTIONS`` stuck at 0 on the       Found by the default draw on the release 1.2 RTL, whose
                               register read                                   read decode line changed. The bit first reads 1 after
                                                                               8,388,608 evictions, beyond any portable bench run. The
                                                                               ``test=counters`` run loads the counter flops from its
                                                                               own testbench top and fails with this mutant (FF7F_FFF5
                                                                               where FFFF_FFF5 is due). Sign-off's mutant check builds
                                                                               every bench against a renamed netlist, in which no
                                                                               counter flop can be loaded, so the draw still counts it.
=============================  ==============================================  ==========================================================

The table run passes with either of the last two mutants on. With the
valid bit mutant on, the inserts, hits and evictions of set 164 in that run
give the same ways as the reference model, and the stored bit toggles as
described. The same run fails when only the read of that valid bit is
inverted.
