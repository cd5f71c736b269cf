# ------------------------------------------------------------------------------
# outline.tcl : core and die size from the synthesized netlist
# ------------------------------------------------------------------------------
# The core holds the standard cells at their scan size and the SRAM macros at
# FLOORPLAN_UTILIZATION, and is FLOORPLAN_ASPECT times as tall as wide. The
# core's corners lie on a grid of 0.432 um (sites and M5 tracks) by 2.16 um
# (rows and M4 tracks), so that macros flush with its edges sit on both.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Area of the netlist
# ------------------------------------------------------------------------------
# Every flop is counted as the scan twin that replaces it after the floorplan.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
set utilization $::env(FLOORPLAN_UTILIZATION)
set aspect      $::env(FLOORPLAN_ASPECT)
set margin      $::env(FLOORPLAN_MARGIN)
set step_x      0.432
set step_y      2.16

set core_area [expr {($cell_area + $macro_area) / $utilization}]
# Of the nearby grid sizes within 0.5% of the aspect ratio, the one nearest
# the target area.
set height 0
set width  0
set rows   [expr {round(sqrt($core_area * $aspect) / $step_y)}]
set sites  [expr {round(sqrt($core_area / $aspect) / $step_x)}]
for {set tall [expr {$rows - 2}]} {$tall <= $rows + 2} {incr tall} {
    for {set wide [expr {$sites - 4}]} {$wide <= $sites + 4} {incr wide} {
        set h [expr {$tall * $step_y}]
        set w [expr {$wide * $step_x}]
        if {abs($h / $w / $aspect - 1) > 0.005} continue
        if {!$height || abs($h * $w - $core_area) < abs($height * $width - $core_area)} {
            set height $h
            set width  $w
        }
    }
}

# The outline is frozen: FLOORPLAN_CORE_SIZE holds the core of the RTL
# freeze, and the size derived above from the netlist of this build is only
# reported beside it. A later netlist must not move pins or macros.
set derived_width  $width
set derived_height $height
if {[info exists ::env(FLOORPLAN_CORE_SIZE)]} {
    lassign $::env(FLOORPLAN_CORE_SIZE) width height
    puts [format "outline: derived core %.3f x %.3f um, frozen core %.3f x %.3f um used" \
              $derived_width $derived_height $width $height]
}

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                          [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA)  [format "%.3f %.3f %.3f %.3f" 0 0 \
                          [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

puts [format "outline: cells %.1f um2 with scan flops, macros %.1f um2" $cell_area $macro_area]
puts [format "outline: core %.3f x %.3f um, aspect %.4f, utilization %.4f" \
          $width $height [expr {$height / $width}] \
          [expr {($cell_area + $macro_area) / $width / $height}]]
