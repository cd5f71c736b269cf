# ------------------------------------------------------------------------------
# macro_check.tcl : macros inside the core, apart and fixed
# ------------------------------------------------------------------------------
set block   [ord::get_db_block]
set dbu     [$block getDefUnits]
set core    [$block getCoreArea]
set keepout [expr {round($::env(FLOORPLAN_EDGE_KEEPOUT) * $dbu)}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

set faults {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] + $keepout || [$box xMax] > [$core xMax] - $keepout ||
        [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend faults "$name is outside the core less its side keep-outs"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
}
if {[llength $faults]} {
    error "macro_check: [join $faults {; }]"
}
puts "macro_check: [llength $macros] macros inside the core, apart and fixed"
