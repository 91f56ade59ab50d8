.. ============================================================================
.. r01_walker_depth.rst   walker depth from trial synthesis
.. ============================================================================

===================================
Walker depth from trial synthesis
===================================

The first synthesis of the full RTL was run at walker depths 4, 6 and 8,
with the project's synthesis script and ``constraints/flow.sdc``, on the SS
libraries of all three thresholds, before scan. Only the top's
``WALK_DEPTH`` default differed between the runs.

The synthesis summaries gave the figures below.

=====  =======  =========  ===============  ==============================
Depth  Cells    Registers  Area (um2)       Slack by the layout estimate
=====  =======  =========  ===============  ==============================
4      37,567   10,606     19,236.6         +2 ps
6      40,404   12,230     19,820.7         +3 ps
8      43,758   13,590     20,355.2         +2 ps
=====  =======  =========  ===============  ==============================

Each step of depth adds a walker stage and two stages to the descriptor
delay line, about 1,700 cells. The registers exceed the plan's 10,500 at
every depth, because the fixed latency forces a delay line of about 270 bits
for every stage.

Depth 8 was chosen. It comes nearest the planned 48,000 cells without
padding, inspects the longest chains, and its latency of 15 cycles meets the
bound exactly. The latest path at depth 8 ran from the table's held timeout
into the ``fg_regs`` counters, which the next RTL change pipelines.
