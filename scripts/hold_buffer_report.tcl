# ------------------------------------------------------------------------------
# hold_buffer_report.tcl : hold buffers by the endpoints they serve
# ------------------------------------------------------------------------------
# Run in openroad once a corner, with CHECK_CORNER, CHECK_DEF, CHECK_SDC and
# CHECK_SPEF set. Hold buffers are named as in the cell mix check
# (CHECK_HOLD_PATTERNS). Each is traced forward through buffers and inverters
# to the first pins that are not their inputs. HOLD_BUFFER_MAX_PCT bounds the
# hold buffer share of standard-cell area.

set check_name hold_buffer_report
source [file join [file dirname [info script]] layout_setup.tcl]

set limit_pct     [expr {[info exists ::env(HOLD_BUFFER_MAX_PCT)] ? $::env(HOLD_BUFFER_MAX_PCT) : 3.0}]
set hold_patterns [expr {[info exists ::env(CHECK_HOLD_PATTERNS)] ? $::env(CHECK_HOLD_PATTERNS) : "hold* eco_hold*"}]
set bin_ps 5.0
if {![string is double -strict $limit_pct] || $limit_pct < 0} {
    check_fail "HOLD_BUFFER_MAX_PCT is not a percentage ($limit_pct)"
}
if {$sdc_file eq ""} {
    check_fail "no constraints given (CHECK_SDC)"
}

# ------------------------------------------------------------------------------
# Cell kinds
# ------------------------------------------------------------------------------
# Kinds come from the Liberty cells: buffer, inverter, register, gate (an
# integrated clock gate), logic, or macro for a block without a Liberty cell.
set kinds       [dict create]
set clock_pins  [dict create]
proc cell_kind {master} {
    global kinds clock_pins
    set name [$master getName]
    if {[dict exists $kinds $name]} {
        return [dict get $kinds $name]
    }
    set kind logic
    if {[$master isBlock]} {
        set kind macro
    } else {
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        if {$cell eq ""} {
            check_fail "no Liberty cell for $name"
        }
        if {[get_property $cell is_buffer]} {
            set kind buffer
        } elseif {[get_property $cell is_inverter]} {
            set kind inverter
        } else {
            foreach pin [get_lib_pins -quiet */$name/*] {
                if {[get_property $pin is_clock]} {
                    dict set clock_pins $name [get_name $pin]
                    set kind [expr {[string match ICG* $name] ? "gate" : "register"}]
                }
            }
        }
    }
    dict set kinds $name $kind
    return $kind
}

proc signal_iterms {net} {
    set iterms {}
    foreach iterm [$net getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

# ------------------------------------------------------------------------------
# Cell census
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set cell_area 0.0
set cells     0
set holds     {}
set hold_area [dict create]
set misnamed  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] \
            || [string match DECAP* $name]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    foreach pattern $hold_patterns {
        if {[string match $pattern [$inst getName]]} {
            if {[regexp {^(BUF|HB)} $name]} {
                lappend holds $inst
                dict set hold_area $inst $area
            } else {
                incr misnamed
            }
            break
        }
    }
}
if {$cells == 0} {
    check_fail "the layout has no standard cells"
}

# Hold repair follows the clock tree, so a built tree without a single match
# means the buffers carry other names.
require_clock_tree
if {![llength $holds]} {
    check_fail "no buffer matches [join $hold_patterns {, }] although the clock tree is built"
}

# ------------------------------------------------------------------------------
# Forward trace
# ------------------------------------------------------------------------------
set class_names {
    scan    "scan input"
    data    "flop data"
    enable  "clock gate enable"
    sram    "SRAM pin"
    port    "output port"
    logic   "logic input"
    clock   "clock pin"
    open    "no load"
}

# Returns the served classes and, for scan inputs, the capturing flops.
set pins_served [dict create]
proc trace_forward {hold} {
    global clock_pins pins_served
    set classes [dict create]
    set captures {}
    set queue   [list [[$hold getFirstOutput] getNet]]
    set visited [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                dict set classes port 1
            }
        }
        foreach iterm [signal_iterms $net] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set pin    [[$iterm getMTerm] getName]
            set kind   [cell_kind $master]
            if {$kind in {register gate}} {
                dict incr pins_served "[$master getName] $pin"
            }
            switch $kind {
                buffer - inverter {
                    set output [$inst getFirstOutput]
                    if {$output ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
                macro {
                    dict set classes sram 1
                }
                register {
                    if {$pin eq [dict get $clock_pins [$master getName]]} {
                        dict set classes clock 1
                    } elseif {$pin eq "SI" && [string match SDFH* [$master getName]]} {
                        dict set classes scan 1
                        lappend captures $inst
                    } else {
                        dict set classes data 1
                    }
                }
                gate {
                    dict set classes [expr {$pin eq [dict get $clock_pins [$master getName]] ? "clock" : "enable"}] 1
                }
                default {
                    dict set classes logic 1
                }
            }
        }
    }
    if {![dict size $classes]} {
        dict set classes open 1
    }
    return [list [dict keys $classes] $captures]
}

# Driver of the buffer's input, through buffers and inverters.
proc trace_back {hold} {
    set inst $hold
    for {set depth 0} {$depth < 1000} {incr depth} {
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
                set input $iterm
                break
            }
        }
        if {$input eq "" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
        set driver ""
        foreach iterm [signal_iterms $net] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[cell_kind [$inst getMaster]] ni {buffer inverter}} {
            return $inst
        }
    }
    return ""
}

set groups  [dict create]
set served  [dict create]
foreach hold $holds {
    lassign [trace_forward $hold] classes captures
    set key {}
    foreach class [dict keys $class_names] {
        if {$class in $classes} {
            lappend key $class
        }
    }
    dict lappend groups $key $hold
    if {$key eq "scan"} {
        dict set served $hold $captures
    }
}

# ------------------------------------------------------------------------------
# Classification table
# ------------------------------------------------------------------------------
set total_area 0.0
foreach hold $holds {
    set total_area [expr {$total_area + [dict get $hold_area $hold]}]
}
set total_pct [expr {100.0 * $total_area / $cell_area}]

proc print_row {label count area} {
    global cell_area
    puts [format "hold_buffer_report:   %-60s %7d %10.1f %7.2f%%" $label $count $area [expr {100.0 * $area / $cell_area}]]
}

puts [format "hold_buffer_report: %d hold buffers (names %s) at the %s corner, standard-cell area %.1f um2" \
    [llength $holds] [join $hold_patterns {, }] $corner $cell_area]
puts [format "hold_buffer_report:   %-60s %7s %10s %8s" class count "area um2" share]
set ordered {}
foreach class [dict keys $class_names] {
    if {[dict exists $groups $class]} {
        lappend ordered $class
    }
}
foreach key [lsort [dict keys $groups]] {
    if {[llength $key] > 1} {
        lappend ordered $key
    }
}
foreach key $ordered {
    set area 0.0
    foreach hold [dict get $groups $key] {
        set area [expr {$area + [dict get $hold_area $hold]}]
    }
    if {[llength $key] == 1} {
        set label [dict get $class_names $key]
    } else {
        set label "mixed ([join [lmap class $key {dict get $class_names $class}] {, }])"
    }
    print_row $label [llength [dict get $groups $key]] $area
}
print_row total [llength $holds] $total_area
set pin_counts [dict create]
dict for {cell_pin count} $pins_served {
    lassign $cell_pin cell pin
    regsub {x[0-9p]+(_ASAP7_.*)?$} $cell {} family
    dict incr pin_counts $family/$pin $count
}
set pin_list {}
foreach key [lsort [dict keys $pin_counts]] {
    lappend pin_list "$key [dict get $pin_counts $key]"
}
puts "hold_buffer_report: note flop and clock gate pins reached, once per buffer: [join $pin_list {, }]"
if {$misnamed} {
    puts "hold_buffer_report: note $misnamed cells match the names but are no buffers, so they are left out"
}

# ------------------------------------------------------------------------------
# Scan input paths
# ------------------------------------------------------------------------------
# Clock arrivals are the late rising arrivals at the CLK pins, as the clock
# check takes them, with extracted parasitics.
load_parasitics
if {$parasitics eq "none"} {
    check_fail "no parasitics given (CHECK_SPEF)"
}

proc clock_net {inst} {
    global clock_pins
    set iterm [$inst findITerm [dict get $clock_pins [[$inst getMaster] getName]]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return ""
    }
    return [[$iterm getNet] getName]
}

proc clock_arrival {inst} {
    global clock_pins
    set pin [sta::find_pin "[$inst getName]/[dict get $clock_pins [[$inst getMaster] getName]]"]
    if {$pin eq "NULL" || $pin eq ""} {
        return ""
    }
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e9} {
        return ""
    }
    return $value
}

set paths [dict create]
set path_buffers [dict create]
set other_paths [dict create]
set other_buffers 0
dict for {hold captures} $served {
    set launch [trace_back $hold]
    if {$launch eq "" || [cell_kind [$launch getMaster]] ne "register"} {
        foreach capture $captures {
            dict set other_paths [$capture getName] 1
        }
        incr other_buffers
        continue
    }
    foreach capture $captures {
        set path "[$launch getName] [$capture getName]"
        dict set paths $path [list $launch $capture]
        dict lappend path_buffers $path $hold
    }
}

set same_paths 0
set same_buffers {}
set unclocked 0
set bins [dict create]
set differences {}
dict for {path flops} $paths {
    lassign $flops launch capture
    set buffers [dict get $path_buffers $path]
    set launch_net [clock_net $launch]
    if {$launch_net ne "" && $launch_net eq [clock_net $capture]} {
        incr same_paths
        lappend same_buffers {*}$buffers
        continue
    }
    set launch_arrival  [clock_arrival $launch]
    set capture_arrival [clock_arrival $capture]
    if {$launch_arrival eq "" || $capture_arrival eq ""} {
        incr unclocked
        continue
    }
    set difference [expr {$capture_arrival - $launch_arrival}]
    lappend differences $difference
    set bin [expr {int(floor($difference / $bin_ps))}]
    if {![dict exists $bins $bin]} {
        dict set bins $bin [list 0 {}]
    }
    lassign [dict get $bins $bin] count members
    dict set bins $bin [list [incr count] [concat $members $buffers]]
}
set different_paths [llength $differences]
set different_buffers {}
dict for {bin entry} $bins {
    lappend different_buffers {*}[lindex $entry 1]
}

set scan_count [expr {[dict exists $groups scan] ? [llength [dict get $groups scan]] : 0}]
puts "hold_buffer_report: scan paths served by the $scan_count scan input buffers (mixed ones left out) at the $corner corner, $parasitics parasitics"
puts [format "hold_buffer_report:   %-60s %7s %10s" launch paths buffers]
puts [format "hold_buffer_report:   %-60s %7d %10d" "same clock net" $same_paths [llength [lsort -unique $same_buffers]]]
puts [format "hold_buffer_report:   %-60s %7d %10d" "different clock nets" $different_paths [llength [lsort -unique $different_buffers]]]
if {$unclocked} {
    puts [format "hold_buffer_report:   %-60s %7d" "different clock nets, no clock arrival" $unclocked]
}
if {$other_buffers} {
    puts [format "hold_buffer_report:   %-60s %7d %10d" "launched by a port or logic" [dict size $other_paths] $other_buffers]
}
if {[llength $differences]} {
    puts "hold_buffer_report: capture minus launch clock arrival on different clock nets, bins of [format %.0f $bin_ps] ps"
    puts [format "hold_buffer_report:   %-60s %7s %10s" "bin ps" paths buffers]
    foreach bin [lsort -integer [dict keys $bins]] {
        lassign [dict get $bins $bin] count members
        set label [format "%.0f to %.0f" [expr {$bin * $bin_ps}] [expr {($bin + 1) * $bin_ps}]]
        puts [format "hold_buffer_report:   %-60s %7d %10d" $label $count [llength [lsort -unique $members]]]
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
set figure [format "hold buffers %d cells %.1f um2, %.2f%% of standard-cell area (limit %.2f%%)" \
    [llength $holds] $total_area $total_pct $limit_pct]
if {$total_pct > $limit_pct} {
    puts "hold_buffer_report: FAIL $figure"
    exit 1
}
puts "hold_buffer_report: PASS $figure"
exit 0
