.. ============================================================================
.. r05_eco.rst   ECO repair on the routed database
.. ============================================================================

=================================
ECO repair on the routed database
=================================

The layout was rebuilt with the hold margin of 15 ps from r04 and the ECO
stage was added after it. ``eco/eco.tcl`` reads the final database, extracts
it, and repairs only where a figure is under its margin (setup 5 ps, hold
12 ps) or a slew or capacitance limit is broken. On this layout hold at the
fast corner had come out at 9.7 ps after routing.

.. code-block:: text

   ECO before: setup 21.6 / 318.1 ps, hold 22.8 / 9.7 ps (slow / fast), 0 slew and 0 capacitance violations
   [INFO RSZ-0046] Found 3 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1737 hold buffers.
   ECO: 4251 nets touched, 777 wires removed
   ECO after: setup 21.5 / 318.0 ps, hold 31.9 / 15.7 ps (slow / fast), 0 slew and 0 capacitance violations

The repair pads every endpoint under the margin, not only the three that
missed it, so 1,737 buffers went in. Only the nets whose pins changed or
whose cells moved lost their wires, and the incremental detailed route
closed from 59 markers to none in five rounds. The table compares the
routed design before and after the ECO. The sign-off columns come from
``signoff run --only slack,electrical,routing,placement,macros,grid`` on the
ECO's DEF, all of which passed.

==============================  ===========  ===========  ==========
Figure                          Before ECO   After ECO    Sign-off,
                                (flow)       (flow)       after ECO
==============================  ===========  ===========  ==========
Setup WNS func, SS (ps)         +21.6        +21.5        +29.6
Setup WNS shift, SS (ps)        +72.1        +46.9        +57.3
Setup WNS mbist, SS (ps)        +25.6        +25.6        +32.8
Hold WNS, FF (ps)               +9.7         +15.7        +14.3
Hold WNS, SS (ps)               +22.8        +31.9        +31.6
Skew, SS / FF (ps)              35.9 / 27.0  36.0 / 27.0  n/a
Cells                           61,418       63,155       n/a
Cell area (um2)                 9,155.3      9,294.4      9,294.4
Utilization (%)                 56.0         56.3         n/a
SLVT share (%)                  1.3          1.2          n/a
Router markers                  0            0            0
==============================  ===========  ===========  ==========

Not checked in this run: the sign-off checks ``clocks``, ``drc``, ``lvs``,
``antenna``, ``equiv`` and ``rtl`` on the ECO's files.
