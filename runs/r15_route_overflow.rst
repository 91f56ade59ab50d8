.. ============================================================================
.. r15_route_overflow.rst   global route overflow at the macro row
.. ============================================================================

==================================
Global route overflow at the macro
==================================

The run table gave 16 edges of overflow for the closure layout of release
1.0. The figure is the router's count after the repair on global routes
(``flow/grt_repair.tcl``), which reroutes the repaired nets incrementally.
The congestion report of that step (``congestion_post_repair_timing.rpt``)
places every edge, and the router's summary of the step states that the 16
edges exceed the adjusted capacity by one track each and that every one of
them still has free tracks. The lines themselves are kept with the tool
log excerpts in ``tools/``.

1. Where it sits
================

All 16 edges were horizontal edges in the bottom 14 um of the core, in the
macro row. Each carried one route over its adjusted capacity of 6 or 8
tracks (``capacity:6 usage:7`` and ``capacity:8 usage:9`` in the report).
They lay in two kinds of place.

- At the pin faces of the 256x128 macros, where their M4 pins leave the
  macro into a channel: x = 45.6 to 46.2 um at y = 13.1 um (way 0
  destination), 78.7 to 80.4 um at y = 5.1 um (way 1 source), 226.3 to
  227.4 um at y = 4.0 to 6.8 um (way 2 destination) and 259.9 to 260.5 um
  at y = 4.6 um (way 3 source), nine edges in all. The macro's obstruction
  takes the lower layers of these gcells, so their horizontal capacity is
  mostly M6, shared with the pin escapes.
- Over the way 1 destination macro, seven edges in a line from x = 107.2 to
  111.7 um at y = 12.5 um, where only M6 runs horizontally above the macro
  and the dense supply straps of the macro row take part of its tracks.

2. Why it is harmless
=====================

The capacity that global routing works with is the track count derated by
the layer adjustments, so that detailed routing keeps room for vias and
spacing. The router's summary states that each of the overflowed edges
still had free physical tracks. Detailed routing of the same layout ended with no
violation, the ECO route ended with no violation, and sign-off's
``routing`` check found no marker, open or short (run record *Closure
layout and its whole sign-off run*). The overflow therefore costs no wire
that the router could not lay, and no edge was short of real tracks.

3. The layout of release 1.1
============================

The layout of release 1.1 (run record *Clock gates and hold at the ports*)
ends global routing with 3 such edges, against 16 for release 1.0. The full
route of the step left 12, and the repair's incremental route brought them
to 3, each one route over its adjusted capacity and each with free tracks
by the router's summary. They are listed below.

=================  ===============  ============================================
Edge (x, y in um)  Capacity, usage  Place
=================  ===============  ============================================
45.6, 9.7          8, 9             way 0 channel, destination macro pin face
46.2, 9.7          6, 7             way 0 destination macro, at its pins
79.8, 12.0         3, 4             way 1 source macro, at its pins
=================  ===============  ============================================

No attempt was made to clear the last edges, for example by lower layer
adjustments over the macro row, because each would change the routes of the
whole row for an overflow that detailed routing already resolves. The
detailed route of the release 1.1 layout ended with no violation, and
sign-off's ``routing`` check on it is given in run record *Release 1.1*.
