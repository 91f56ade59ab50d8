.. ============================================================================
.. r02_clock_tree.rst   macro clocks on the register tree
.. ============================================================================

=================================
Macro clocks on the register tree
=================================

The clock tree was built on the placed design with ``-max_skew 50``, clock
wires estimated on M5, and the twelve macro clock pins taken off the clock
net before the tree and joined to it afterwards. Skew is the spread of the
``clk`` arrival over all rising registers and macros at one corner, each
arrival taken midway between early and late, with clock gates left out.

In the first run each macro clock pin joined the register leaf net nearest
to it. The macros came out latest at both corners.

.. code-block:: text

   Clock clk at slow: 13544 sinks, arrival 339.0 to 418.0 ps
     (u_desc.g_walk[4].addresses_q[175]$_DFF_P_/CLK to
      u_table.g_way[2].u_way.u_source.u_macro/clk)

A macro clock pin is 25 fF, as much as about 40 flop clock pins, so a leaf
that already drove up to 64 flops was slowed for all its loads. The way 2
source macro also sat 24 um from its leaf.

Each macro now gets a leaf buffer of its own, a copy of the nearest register
leaf, placed at the macro pin and driven from that leaf's parent net. The
second run still showed the way 2 source macro latest, because the parent
had been sized down to BUFx2 for its light load. The parent is now sized up
to the leaf's cell where it is weaker.

The figures below are from ``flow/stage_figures.tcl`` on the tree database,
placement parasitics, flow constraints.

===============================  ========  ========  ========
Figure                           Shared    Own leaf  Parent
                                 leaf                sized up
===============================  ========  ========  ========
Skew, slow corner (ps)           79.1      71.7      50.4
Skew, fast corner (ps)           50.6      40.9      34.3
Setup WNS, slow corner (ps)      27.3      25.9      41.7
Hold WNS, fast corner (ps)       1.6       1.5       10.0
===============================  ========  ========  ========

With later netlists the same tree gives 32 to 36 ps at the slow corner after
the tree and 36 ps after routing. The tree builder reported its own skew as
27 ps and kept 31 ps back for routing.

Repair after the tree ran on the constraints read again with the tree in
place. Setup went from -198.6 ps (1,435 endpoints) to +27.3 ps, and hold
repair inserted 5,685 buffers for 3,665 endpoints, most of them on the scan
paths between neighbouring flops and on the macro inputs.

Not checked here: clock pin slew at every corner (the sign-off ``clocks``
check was stopped after 15 minutes on a later layout, before it reported).
