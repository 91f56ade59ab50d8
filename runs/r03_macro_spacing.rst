.. ============================================================================
.. r03_macro_spacing.rst   spacing between abutting macros
.. ============================================================================

==================================
Spacing between abutting macros
==================================

The first detailed route of the full design ended with 8 markers, all Metal
Spacing on M4, and the router set aside 1,756 more among cells and fixed
shapes. Six markers ran the whole height of a macro edge where two macros
stood back to back, and two sat where the stacked state macros meet.

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_table.g_way\[0\].u_way.u_destination.u_macro
           inst:u_table.g_way\[1\].u_way.u_source.u_macro
     bbox = (63.3760, 2.1600) - (63.3960, 86.1600) on Layer M4
   violation type: Metal Spacing
     srcs: net:_013687_ inst:u_table.g_way\[0\].u_way.u_state.u_macro
     bbox = (141.3280, 44.1600) - (141.3520, 44.2080) on Layer M4

The macros' M4 shapes reach their edges, so two macros that abut are 0 um
apart against a 0.024 um rule. The floorplan now keeps ``MACRO_SPACING``
(0.216 um) between columns that stand back to back and between the two
stacked state macros. The gap is far too narrow for rows.

The first try used 0.216 um in both directions. Global routing then stopped
with DRT-0073, because 278 pins of the upper state macros no longer lay on
the M4 tracks. The vertical gap is now rounded up to the M4 pitch
(0.048 um), giving 0.240 um.

The table gives the router's counts before and after.

======================================  ========  ========
Figure                                  Before    After
======================================  ========  ========
Router markers after detailed routing   8         0
Markers set aside among fixed shapes    1,756     0
Way channel width (um)                  27.56     27.56
Central channel width (um)              24.48     24.48
======================================  ========  ========

The channels kept their widths because the core, recomputed from the
netlist until the outline is frozen, came out wider with the later netlist.
With a frozen outline the four gaps (0.864 um) come out of the way channels,
about 0.22 um from each.
