.. ============================================================================
.. r04_first_layout.rst   first layout to GDS and its sign-off timing
.. ============================================================================

===========================================
First layout to GDS and its sign-off timing
===========================================

The flow ran from the scan netlist through the tree, global and detailed
routing, fill, the final report and the GDS merge, with a hold margin of
10 ps in every repair. The table gives the flow's own figures at each stage,
at both corners under the flow constraints, and at the end under each mode's
constraints on extracted wires.

==========================  =======  =======  ========  ========
Figure                      Placed   Tree     Global    Routed
                                              route
==========================  =======  =======  ========  ========
Setup WNS, slow (ps)        -40.5    +16.3    +19.7     +23.2
Hold WNS, fast (ps)         n/a      +10.0    +10.2     +6.3
Global route overflow       n/a      n/a      0         n/a
Router markers              n/a      n/a      n/a       0
Skew, slow / fast (ps)      n/a      35 / 29  41 / 36   36 / 25
Cells                       49,165   57,575   59,559    59,559
SLVT share (%)              1.9      2.3      1.1       1.1
==========================  =======  =======  ========  ========

The placed worst path, the way 0 key copy into the 256-bit address compare,
started the tree's repair at -198.6 ps with the port delays taken from the
built tree. Sizing alone brought it to -60.8 ps and buffering to +28 ps, so
no RTL change was needed. At global route it read -119 ps again before
repair and +40 ps after.

.. code-block:: text

   0 | ... | -119.108 | -124.1 | 1 | u_table.g_way\[0\].u_way.address_match$_SDFF_PP0_/D
   1s| ... |   12.527 |   -0.0 | 1 | u_regs.access_rdata\[12\]$_SDFF_PP0_/D

The sign-off timing checks alone (``--only slack,electrical``) were run on
this layout and passed. Their worst slacks were read from the reports.

=============  ==============  ==============  ================
Mode           Setup, SS (ps)  Hold, FF (ps)   Flow's own, SS/FF
=============  ==============  ==============  ================
func           +34.3           +5.6            +23.2 / +6.3
shift          +79.6           +5.6            +72.9 / +6.3
mbist          +34.3           +5.6            +23.2 / +6.3
=============  ==============  ==============  ================

Sign-off read setup 11 ps better and hold 0.7 ps worse than the flow. The
worst hold path ran from ``hv_data[386]`` into ``u_ingress.header_types[10]``
with its input delay counted from the mean register arrival. A block that is
timed flat at the chip level loses a few more picoseconds of hold, so the
hold margin of the tree and global route repairs was raised to 15 ps and the
ECO's to 12 ps.

Not checked: the sign-off ``clocks`` check, which had not finished after 15
minutes and was stopped, and every layout check.
