# ------------------------------------------------------------------------------
# scan_order.tcl : scan chains stitched again on the built clock tree
# ------------------------------------------------------------------------------
# The chains of the placement stage followed location only, so neighbours in
# a chain often hung on clock branches whose arrivals differ by up to the skew,
# and each such shift path needed hold buffers. Here every chain is cut out of
# a serpentine path through the placed flops and then, segment by segment,
# ordered from later to earlier clock arrival. A shift path then launches no
# earlier than it captures, except where one segment hands over to the next.
# Within one arrival step the flops follow the nearest neighbour.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set chain_count   32
set band_height   [expr {$::env(SCAN_BAND_HEIGHT) * $dbu}]
set segment_flops $::env(SCAN_SEGMENT_FLOPS)
set arrival_step  $::env(SCAN_ARRIVAL_STEP)

# ------------------------------------------------------------------------------
# Scan flops by clock, with place and clock arrival
# ------------------------------------------------------------------------------
# {x y arrival name} of every scan flop clocked by a clock.
proc scan_flops {clock} {
    set block [ord::get_db_block]
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set name [get_full_name $cell]
        set inst [$block findInst $name]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        set clock_pin [get_pins $name/CLK]
        lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                            [expr {([$box yMin] + [$box yMax]) / 2}] \
                            [get_property $clock_pin arrival_max_rise] $name]
    }
    return $flops
}

set core_flops [scan_flops clk]
set port_flops [scan_flops reg_clk]

set scanned 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scanned
    }
}
if {$scanned != [llength $core_flops] + [llength $port_flops]} {
    error "scan_order: $scanned scan flops, but [llength $core_flops] on clk and [llength $port_flops] on reg_clk"
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------
# Bands of equal height from south to north, east-bound in even bands and
# west-bound in odd ones.
proc serpentine {flops band_height} {
    set keyed {}
    foreach flop $flops {
        lassign $flop x y
        set band [expr {int($y / $band_height)}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $flop]
    }
    set ordered [lsort -integer -index 1 $keyed]
    return [lmap entry [lsort -integer -index 0 $ordered] {lindex $entry 2}]
}

# Later arrival steps first; within a step, the nearest flop next.
proc segment_order {flops step from_x from_y} {
    set by_step [dict create]
    foreach flop $flops {
        dict lappend by_step [expr {int(floor([lindex $flop 2] / $step))}] $flop
    }
    set order {}
    foreach key [lsort -integer -decreasing [dict keys $by_step]] {
        set left [dict get $by_step $key]
        while {[llength $left]} {
            set best 0
            set best_distance Inf
            set index 0
            foreach flop $left {
                set distance [expr {abs([lindex $flop 0] - $from_x) + abs([lindex $flop 1] - $from_y)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            set flop [lindex $left $best]
            set left [lreplace $left $best $best]
            lappend order $flop
            lassign $flop from_x from_y
        }
    }
    return $order
}

# One chain of a run of flops, cut into segments of about segment_flops.
proc chain_order {flops segment_flops step} {
    set count [llength $flops]
    set segments [expr {max(1, round(double($count) / $segment_flops))}]
    lassign [lindex $flops 0] from_x from_y
    set order {}
    for {set segment 0} {$segment < $segments} {incr segment} {
        set first [expr {$segment * $count / $segments}]
        set last  [expr {($segment + 1) * $count / $segments - 1}]
        set part [segment_order [lrange $flops $first $last] $step $from_x $from_y]
        lappend order {*}$part
        lassign [lindex $part end] from_x from_y
    }
    return $order
}

set chains {}
set path [serpentine $core_flops $band_height]
set total [llength $path]
for {set chain 0} {$chain < $chain_count - 1} {incr chain} {
    set first [expr {$chain * $total / ($chain_count - 1)}]
    set last  [expr {($chain + 1) * $total / ($chain_count - 1) - 1}]
    lappend chains [chain_order [lrange $path $first $last] $segment_flops $arrival_step]
}
lappend chains [chain_order [serpentine $port_flops $band_height] $segment_flops $arrival_step]

# ------------------------------------------------------------------------------
# Old chains off
# ------------------------------------------------------------------------------
# Every scan input is disconnected. Buffers that placement repair put on the
# old chain nets then drive nothing and are removed.
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
    }
}

proc dead_buffers {} {
    set block [ord::get_db_block]
    set dead {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
        set cell [get_cells [$inst getName]]
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend dead $inst
            } elseif {[$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] == 0 &&
                      [llength [$net getITerms]] == 1} {
                lappend dead $inst
            }
        }
    }
    return $dead
}

set removed 0
while {[llength [set dead [dead_buffers]]]} {
    foreach inst $dead {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
        incr removed
    }
}
puts "scan_order: $removed buffers of the old chain nets removed"

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------
proc flop_output {name} {
    set iterm [[[ord::get_db_block] findInst $name] findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "${name}_scan_qn"]
        $iterm connect $net
    }
    return $net
}

proc location {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set total_length 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lmap flop [lindex $chains $chain] {lindex $flop 3}]
    if {![llength $flops]} {
        error "scan_order: chain $chain has no flops"
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    set length 0.0
    set previous {}
    foreach name $flops {
        [[$block findInst $name] findITerm SI] connect $net
        set net [flop_output $name]
        set here [location $name]
        if {[llength $previous]} {
            set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0]) +
                                        abs([lindex $here 1] - [lindex $previous 1])}]
        }
        set previous $here
    }

    # The scan output buffer of the placement stage takes the new last flop.
    set buffer_name "[string map {\[ _ \] {}} scan_out\[$chain\]]_buffer"
    set buffer [$block findInst $buffer_name]
    if {$buffer eq "NULL"} {
        error "scan_order: no $buffer_name"
    }
    [$buffer findITerm A] connect $net

    set length [expr {$length / $dbu}]
    set total_length [expr {$total_length + $length}]
    puts [format "scan_order: chain %2d  %5d flops  %8.1f um flop to flop" $chain [llength $flops] $length]
}
puts [format "scan_order: %d chains, %.1f um flop to flop" $chain_count $total_length]
