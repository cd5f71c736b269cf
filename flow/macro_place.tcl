# ------------------------------------------------------------------------------
# macro_place.tcl : SRAM placement by role
# ------------------------------------------------------------------------------
# The remap ways stand in a row on the south edge, each tag macro mirrored
# against its entry macro across the way's compare channel, with the clock and
# register port entry in the gap at the centre. Neighbouring ways abut on
# their sides without pins. The heat counter banks form a 2 x 2 cluster in the
# north-west and the page buffer one north of centre toward the east. No macro
# comes within FLOORPLAN_EDGE_KEEPOUT of the west or east edge, which belong
# to the port registers. Every macro pin is on the left edge of its LEF view,
# so a mirrored (MY) macro faces right.
#
# In the heat and buffer clusters all four pin edges face one way, so each
# pin edge has a channel of its own: facing edges put two pins on most M4
# tracks of a shared channel, and the routed trial left 762 pin-access
# violations there. The buffer macros face west. The heat banks are mirrored
# and face east, because their pins then lie between M5 tracks: with the pins
# on the tracks (R0 at this placement grid) the router left 1,345 violations
# at their edges, all of them within 0.1 um of the pins.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set keepout      $::env(FLOORPLAN_EDGE_KEEPOUT)
set way_channel  $::env(FLOORPLAN_WAY_CHANNEL)
set heat_channel $::env(FLOORPLAN_HEAT_CHANNEL)
set buf_channel  $::env(FLOORPLAN_BUFFER_CHANNEL)
set pair_gap     0.0
set ::macro_centre [expr {($core_x0 + $core_x1) / 2}]
set row_gap      2.16

# Macro instance whose path matches, with its size in um.
proc find_macro {master_name path} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $path [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro_place: [llength $found] instances of $master_name match $path"
    }
    return [lindex $found 0]
}

proc macro_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[ord::get_db_block] getDefUnits]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Lower-left corner snapped to 0.432 um in x, away from the nearer side edge,
# and down to 2.16 um in y.
proc put_macro {inst x y orient} {
    upvar #0 macro_centre centre
    if {$x < $centre} {
        set x [expr {0.432 * ceil($x / 0.432 - 1e-6)}]
    } else {
        set x [expr {0.432 * floor($x / 0.432 + 1e-6)}]
    }
    set y [expr {2.16 * floor($y / 2.16 + 1e-6)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# ------------------------------------------------------------------------------
# Remap ways, south edge
# ------------------------------------------------------------------------------
lassign [macro_size fakeram7_256x34] tag_w tag_h
lassign [macro_size fakeram_256x64] entry_w entry_h
set way_w      [expr {$tag_w + $way_channel + $entry_w}]
set centre     [expr {($core_x0 + $core_x1) / 2}]
set centre_gap [expr {$core_x1 - $core_x0 - 2 * $keepout - 4 * $way_w - 2 * $pair_gap}]
if {$centre_gap < $::env(FLOORPLAN_ENTRY_WIDTH) + 2 * $::env(MACRO_ROWS_HALO_X)} {
    error "macro_place: the remap row leaves only $centre_gap um for the clock and register entry"
}

set way_x [list \
    [expr {$core_x0 + $keepout}] \
    [expr {$core_x0 + $keepout + $way_w + $pair_gap}] \
    [expr {$centre + $centre_gap / 2}] \
    [expr {$centre + $centre_gap / 2 + $way_w + $pair_gap}]]
for {set way 0} {$way < 4} {incr way} {
    set x [lindex $way_x $way]
    put_macro [find_macro fakeram7_256x34 *tag_way$way*] $x $core_y0 MY
    put_macro [find_macro fakeram_256x64 *entry_way$way*] [expr {$x + $tag_w + $way_channel}] $core_y0 R0
}

# ------------------------------------------------------------------------------
# Heat counter banks, north-west
# ------------------------------------------------------------------------------
lassign [macro_size fakeregfile_128x64] heat_w heat_h
set left  [expr {$core_x0 + $keepout}]
set right [expr {$left + $heat_w + $heat_channel}]
set upper [expr {$core_y1 - $heat_h}]
set lower [expr {$upper - $heat_h - $row_gap}]
put_macro [find_macro fakeregfile_128x64 *bank0*] $left  $upper MY
put_macro [find_macro fakeregfile_128x64 *bank1*] $right $upper MY
put_macro [find_macro fakeregfile_128x64 *bank2*] $left  $lower MY
put_macro [find_macro fakeregfile_128x64 *bank3*] $right $lower MY

# ------------------------------------------------------------------------------
# Page buffer, north of centre toward the east
# ------------------------------------------------------------------------------
# Page A is the upper row and page B the lower, low halves on the left.
# The buffer pins fill every M4 track of their edge. Each pin edge is set
# just inside the east end of a global routing gcell, on the site grid, so
# that the gcell holding the pins lies almost wholly outside the macro: with
# the edge near the west end the router found no M4 room in that gcell and
# reached the pins over the macro on M6, which overflowed (run 10).
proc gcell_edge {x} {
    set gcell $::env(FLOORPLAN_GCELL)
    set site  [expr {0.432 * floor($x / 0.432 + 1e-6)}]
    for {set step 0} {$step < 40} {incr step} {
        set edge [expr {$site - $step * 0.432}]
        if {$edge - $gcell * floor($edge / $gcell + 1e-6) >= $gcell - 0.13} {
            return $edge
        }
    }
    error "macro_place: no site near $x puts the pin edge at the end of a gcell"
}

lassign [macro_size fakeram7_64x256] buf_w buf_h
set right [gcell_edge [expr {$core_x1 - $keepout - $buf_w}]]
set left  [gcell_edge [expr {$right - $buf_channel - $buf_w}]]
set upper [expr {$core_y1 - $buf_h}]
set lower [expr {$upper - $buf_h - $row_gap}]
put_macro [find_macro fakeram7_64x256 *buf_a_lo*] $left  $upper R0
put_macro [find_macro fakeram7_64x256 *buf_a_hi*] $right $upper R0
put_macro [find_macro fakeram7_64x256 *buf_b_lo*] $left  $lower R0
put_macro [find_macro fakeram7_64x256 *buf_b_hi*] $right $lower R0

# Cells stay out of a strip in front of each buffer pin edge, so that the
# 520 pin wires of an edge can leave it on M2 to M4 before they meet cell
# pins. With cells up to the row halo the router took them over the macro
# on M6 instead (run 10).
set escape [expr {round($::env(FLOORPLAN_PIN_ESCAPE) * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    set box [$inst getBBox]
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $escape}] [$box yMin] \
                      [$box xMin] [$box yMax]]
    # Soft, because the row-end and tap cells already stand in it.
    $blockage setSoft
}

# ------------------------------------------------------------------------------
# Every macro placed and fixed
# ------------------------------------------------------------------------------
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

