# ------------------------------------------------------------------------------
# channels.tcl : pin channels between macros kept free of cells
# ------------------------------------------------------------------------------
# Where two macros face each other across a narrow channel whose pin edges
# need more than a third of its horizontal tracks, the placer would fill the
# channel with logic and global routing would overflow at its pins and mouth.
# Such a channel gets a soft blockage, so that only repair buffers may stand
# in it.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set widest_channel [expr {round(25.0 * $dbu)}]

# Horizontal tracks per micron on the signal layers
set tracks 0.0
set tech [ord::get_db_tech]
foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks [expr {$tracks + double($dbu) / [$layer getPitch]}]
    }
}
set densest_pins [expr {$tracks / 3}]

# Signal pins of a macro whose shapes touch the given x.
proc edge_pins {inst x} {
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        if {[$box xMin] <= $x && $x <= [$box xMax]} {
            incr count
        }
    }
    return $count
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

foreach left $macros {
    set left_box [$left getBBox]
    foreach right $macros {
        set right_box [$right getBBox]
        set gap [expr {[$right_box xMin] - [$left_box xMax]}]
        if {$gap <= 0 || $gap > $widest_channel} continue
        set y0 [expr {max([$left_box yMin], [$right_box yMin])}]
        set y1 [expr {min([$left_box yMax], [$right_box yMax])}]
        if {$y1 <= $y0} continue
        set pins [expr {[edge_pins $left [$left_box xMax]] + [edge_pins $right [$right_box xMin]]}]
        set density [expr {double($pins) * $dbu / ($y1 - $y0)}]
        if {$density < $densest_pins} continue
        set blockage [odb::dbBlockage_create $block [$left_box xMax] $y0 [$right_box xMin] $y1]
        $blockage setSoft
        puts [format "channels: %s | %s  %.1f um wide, %.1f pins/um, blocked" \
                  [$left getName] [$right getName] [expr {double($gap) / $dbu}] $density]
    }
}
