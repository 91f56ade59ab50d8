# ============================================================================
# macros.tcl   SRAM macro placement
# ============================================================================

source $::env(FLOW_DIR)/geometry.tcl

set block    [ord::get_db_block]
set geometry [macro_row_geometry]

# Macros by way, from the instance path (u_way2, g_way[2] and the like)
set address_macros {}
set state_macros   {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {fakeram_256x128 fakeram_256x64}} continue
    set name [$inst getName]
    if {![regexp {way\D{0,3}([0-9]+)} $name -> way]} {
        error "macro $name sits in no way"
    }
    if {$master eq "fakeram_256x128"} {
        dict lappend address_macros $way $name
    } else {
        dict lappend state_macros $way $name
    }
}

# Each way has two address macros and one state macro
foreach way {0 1 2 3} {
    if {![dict exists $address_macros $way] || [llength [dict get $address_macros $way]] != 2} {
        error "way $way needs two fakeram_256x128 macros"
    }
    if {![dict exists $state_macros $way] || [llength [dict get $state_macros $way]] != 1} {
        error "way $way needs one fakeram_256x64 macro"
    }
}

proc fix_macro {name x y orient} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Address macros: the source address to the west of the channel where the
# names tell it, else the first by name
set y [dict get $geometry core_y0]
set taken {}
foreach column [dict get $geometry columns] {
    dict with column {}
    if {$kind eq "way"} {
        set pair [lsort -dictionary [dict get $address_macros $index]]
        if {[regexp -nocase {src|source} [lindex $pair 1]] && ![regexp -nocase {src|source} [lindex $pair 0]]} {
            set pair [lreverse $pair]
        }
        set name [lindex $pair [expr {$orient eq "MY" ? 0 : 1}]]
        fix_macro $name $x $y $orient
    } else {
        # Ways 0 and 1 in the west column, 2 and 3 in the east, lower way at the bottom
        foreach way [expr {$index == 0 ? {0 1} : {2 3}}] level {0 1} {
            set level_y [expr {$y + $level * ([dict get $geometry state_height] + [dict get $geometry stack_spacing])}]
            fix_macro [lindex [dict get $state_macros $way] 0] $x $level_y $orient
        }
    }
}

foreach channel [dict get $geometry channels] {
    puts [format "Channel %-5s %8.3f to %8.3f um, %6.3f um wide" [dict get $channel name] \
        [dict get $channel x0] [dict get $channel x1] [expr {[dict get $channel x1] - [dict get $channel x0]}]]
}
