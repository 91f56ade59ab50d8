# ============================================================================
# pdn.tcl   power grid
# ============================================================================

source $::env(FLOW_DIR)/geometry.tcl
set geometry [macro_row_geometry]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails on M1 and M2 along the rows; straps on M5, M6 and M7 up to M8 and M9,
# which carry power alone and end in pins on M9 for the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

set core_x0  [dict get $geometry core_x0]
foreach channel [dict get $geometry channels] {
    if {[dict get $channel name] eq "state"} { set central $channel }
}
set state_x0 [dict get [lindex [dict get $geometry columns] 4] x]
set state_x1 [expr {[dict get [lindex [dict get $geometry columns] 5] x] + [dict get $geometry width]}]

# M5 at the stock pitch, over the central channel twice as dense, since its
# merge and clock root draw most. The north pins' routes use under a tenth of
# M5 in the north band. Over the macros the macro grids add their own.
set m5_pitch 5.4
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 1.0
set dense 2.7
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $dense \
    -offset [expr {[dict get $central x0] - $core_x0 + $dense / 2}] \
    -number_of_straps [expr {int(([dict get $central x1] - [dict get $central x0]) / $dense)}]

# Rail ends at the channel edges
# The rows in each channel stop at the macros' halos, and where the global M5
# pitch leaves the last strap pair several microns inside, the cells at the
# rail ends are fed through that length of 18 nm rail. A pair just inside
# each row end feeds them directly. The central channel's dense straps
# already reach its row ends.
set row_halo $::env(MACRO_ROWS_HALO_X)
set pair [expr {2 * 0.12 + 0.072}]
set reach 1.5
foreach channel [dict get $geometry channels] {
    if {[dict get $channel name] eq "state"} continue
    set row_x0 [expr {[dict get $channel x0] + $row_halo}]
    set row_x1 [expr {[dict get $channel x1] - $row_halo}]
    set first [expr {ceil(($row_x0 - $core_x0 - 1.0) / $m5_pitch) * $m5_pitch + $core_x0 + 1.0}]
    set last  [expr {floor(($row_x1 - $pair - $core_x0 - 1.0) / $m5_pitch) * $m5_pitch + $core_x0 + 1.0 + $pair}]
    if {$first - $row_x0 > $reach} {
        add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch \
            -offset [expr {$row_x0 + 0.1 - $core_x0}] -number_of_straps 1
    }
    if {$row_x1 - $last > $reach} {
        add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch \
            -offset [expr {$row_x1 - 0.1 - $pair - $core_x0}] -number_of_straps 1
    }
}

# M6 at one pitch over the macro row and the north band. The north band's top
# rows lie farthest from the bumps and dropped most at twice this pitch.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.0

# M7 twice as dense over the state columns and the central channel
set m7_pitch 10.8
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.2 -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.2 -pitch [expr {$m7_pitch / 2}] \
    -offset [expr {$state_x0 - $core_x0 + $m7_pitch / 4}] \
    -number_of_straps [expr {int(($state_x1 - $state_x0) / ($m7_pitch / 2))}]

# M8 and M9 for the bumps, three or four straps of each net under a 16 um
# bump. M9 is thin, so the pitch rather than the width carries the current.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.0

# Vias. Cut pitches on V6 and V8 keep the kit's via spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# The macros' supply pins are M4 bars across their width. M5 straps over each
# macro join them to the core grid's M6; the state macros draw the most power
# for their area, so theirs are twice as dense. The straps keep 1 um from
# both sides, so that the signal pins' edge stays open.
define_pdn_grid -name address_macros -voltage_domains CORE -macro -cells {fakeram_256x128} -halo {0 0 0 0}
add_pdn_stripe -grid address_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0 -number_of_straps 7
add_pdn_connect -grid address_macros -layers {M4 M5}
add_pdn_connect -grid address_macros -layers {M5 M6}

define_pdn_grid -name state_macros -voltage_domains CORE -macro -cells {fakeram_256x64} -halo {0 0 0 0}
add_pdn_stripe -grid state_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 1.0 -number_of_straps 14
add_pdn_connect -grid state_macros -layers {M4 M5}
add_pdn_connect -grid state_macros -layers {M5 M6}
