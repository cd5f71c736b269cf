# ------------------------------------------------------------------------------
# cell_mix_check.tcl : hold buffer area, SLVT share, utilization
# ------------------------------------------------------------------------------
# Run in openroad with CHECK_DEF and CHECK_SDC set. Hold buffers are the
# buffers whose instance name matches one of CHECK_HOLD_PATTERNS: by default
# hold*, the name that the resizer's hold repair gives every buffer it
# inserts, and eco_hold*, the buffers of the flow's timing ECO.

set check_name cell_mix_check
source [file join [file dirname [info script]] layout_setup.tcl]

set hold_limit_pct 10.0
set slvt_limit_pct 25.0
set hold_patterns [expr {[info exists ::env(CHECK_HOLD_PATTERNS)] ? $::env(CHECK_HOLD_PATTERNS) : "hold* eco_hold*"}]

# ------------------------------------------------------------------------------
# Cell census
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set hold_area  0.0
set cells 0
set slvt  0
set holds 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match TAPCELL* $name]} {
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
    if {[regexp {^(BUF|HB)} $name]} {
        foreach pattern $hold_patterns {
            if {[string match $pattern [$inst getName]]} {
                incr holds
                set hold_area [expr {$hold_area + $area}]
                break
            }
        }
    }
}
if {$cells == 0} {
    check_fail "the layout has no standard cells"
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
    check_fail "the layout has no core area"
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
set slvt_pct [expr {100.0 * $slvt / $cells}]
set utilization_pct [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

set hold_ok [expr {$hold_pct < $hold_limit_pct}]
set slvt_ok [expr {$slvt_pct <= $slvt_limit_pct}]
puts [format "cell_mix_check: %-4s hold buffers  %6d cells %9.1f um2  %5.2f%% of cell area (limit under %.0f%%, names %s)" \
    [expr {$hold_ok ? "pass" : "FAIL"}] $holds $hold_area $hold_pct $hold_limit_pct [join $hold_patterns {, }]]
puts [format "cell_mix_check: %-4s SLVT cells    %6d of %d  %5.2f%% of cells (limit %.0f%%)" \
    [expr {$slvt_ok ? "pass" : "FAIL"}] $slvt $cells $slvt_pct $slvt_limit_pct]
puts [format "cell_mix_check: note utilization %.1f%% (cells %.1f, taps %.1f, macros %.1f um2 in a core of %.1f um2)" \
    $utilization_pct $cell_area $tap_area $macro_area $core_area]

# Hold repair follows the clock tree, so an earlier layout cannot be judged.
set missing [missing_clock_tree]
if {$missing ne ""} {
    puts "cell_mix_check: FAIL $missing, so hold repair has not run"
    exit 1
}

set figure [format "hold buffers %.2f%% of cell area, SLVT %.2f%% of cells, utilization %.1f%%" \
    $hold_pct $slvt_pct $utilization_pct]
if {!$hold_ok || !$slvt_ok} {
    puts "cell_mix_check: FAIL $figure"
    exit 1
}
puts "cell_mix_check: PASS $figure"
exit 0
