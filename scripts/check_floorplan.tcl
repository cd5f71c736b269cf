# ------------------------------------------------------------------------------
# check_floorplan.tcl : floorplan and scan targets on the laid-out block
# ------------------------------------------------------------------------------
# Run in openroad with FLOORPLAN_DEF (the floorplan's DEF), PLACED_DEF (a DEF
# from placement on) and FLOW_CONFIG (the flow's settings). Prints one line a
# check and exits 1 if any fails.

# ------------------------------------------------------------------------------
# Targets of the specification
# ------------------------------------------------------------------------------
set target_utilization 0.54
set utilization_slack  0.01
set target_aspect      1.25
set aspect_slack       0.01
set edge_keepout       15.0
set top_layer          M7
set chain_count        32
set port_chain         31
set unscanned_patterns {*stage1_q* *stage2_q*}

# Edge and pin layers of each interface, by port name.
set pin_plan {
    {host_*     west  {M4 M6}}
    {mem_*      east  {M4 M6}}
    {cmp_*      north {M5 M7}}
    {*          south {M5}}
}

# Orientation of each macro, by master and instance path.
set macro_plan {
    {fakeram7_256x34    *tag_way*  MY}
    {fakeram_256x64     *entry_way* R0}
    {fakeregfile_128x64 *bank*     MY}
    {fakeram7_64x256    *buf_*     R0}
}

set failures 0
proc result {name ok detail} {
    global failures
    if {$ok} {
        puts [format "pass  %-22s %s" $name $detail]
    } else {
        puts [format "FAIL  %-22s %s" $name $detail]
        incr failures
    }
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------
set settings {}
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config

proc setting {name} {
    upvar #0 settings settings
    if {[dict exists $settings $name]} {
        return [dict get $settings $name]
    }
    return "(unset)"
}

result setting_utilization [expr {[setting FLOORPLAN_UTILIZATION] eq $target_utilization}] \
    "FLOORPLAN_UTILIZATION [setting FLOORPLAN_UTILIZATION], target $target_utilization"
result setting_aspect [expr {[setting FLOORPLAN_ASPECT] eq $target_aspect}] \
    "FLOORPLAN_ASPECT [setting FLOORPLAN_ASPECT], target $target_aspect"
set keepout_setting [setting FLOORPLAN_EDGE_KEEPOUT]
result setting_keepout [expr {[string is double -strict $keepout_setting] && $keepout_setting >= $edge_keepout}] \
    "FLOORPLAN_EDGE_KEEPOUT $keepout_setting, at least $edge_keepout"
result setting_top_layer [expr {[setting MAX_ROUTING_LAYER] eq $top_layer}] \
    "MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER], target $top_layer"

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro {fakeram7_256x34 fakeram_256x64 fakeregfile_128x64 fakeram7_64x256} {
    read_lef $lef_dir/$macro.lef
}

# ------------------------------------------------------------------------------
# Floorplan: utilization and outline
# ------------------------------------------------------------------------------
read_def $::env(FLOORPLAN_DEF)
set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# Spare cells fill free area after the outline is set, so they are counted
# apart from the utilization target.
set used 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    } else {
        set used [expr {$used + $area}]
    }
}
set core_w [um [expr {[$core xMax] - [$core xMin]}]]
set core_h [um [expr {[$core yMax] - [$core yMin]}]]
set die_w  [um [expr {[$die xMax] - [$die xMin]}]]
set die_h  [um [expr {[$die yMax] - [$die yMin]}]]
set utilization [expr {$used / $core_w / $core_h}]

result utilization [expr {abs($utilization - $target_utilization) <= $utilization_slack}] \
    [format "%.4f of the core at the floorplan, target %.2f +- %.2f, spare cells %.1f um2 besides" \
         $utilization $target_utilization $utilization_slack $spare_area]
result core_aspect [expr {abs($core_h / $core_w - $target_aspect) <= $aspect_slack}] \
    [format "core %.3f x %.3f um, height/width %.4f" $core_w $core_h [expr {$core_h / $core_w}]]
result die_aspect [expr {abs($die_h / $die_w - $target_aspect) <= $aspect_slack}] \
    [format "die %.3f x %.3f um, height/width %.4f" $die_w $die_h [expr {$die_h / $die_w}]]

# ------------------------------------------------------------------------------
# Placed design
# ------------------------------------------------------------------------------
if {$::env(PLACED_DEF) ne $::env(FLOORPLAN_DEF)} {
    odb::dbChip_destroy [[ord::get_db] getChip]
    read_def $::env(PLACED_DEF)
}
set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# Macros: keep-outs and orientation
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
result macro_count [expr {[llength $macros] == 16}] "[llength $macros] macros, 16 planned"

set close {}
set turned {}
foreach inst $macros {
    set box [$inst getBBox]
    set west [um [expr {[$box xMin] - [$core xMin]}]]
    set east [um [expr {[$core xMax] - [$box xMax]}]]
    if {min($west, $east) < $edge_keepout} {
        lappend close [format "%s (%.2f um)" [$inst getName] [expr {min($west, $east)}]]
    }
    set planned ""
    foreach entry $macro_plan {
        lassign $entry master path orient
        if {[[$inst getMaster] getName] eq $master && [string match $path [$inst getName]]} {
            set planned $orient
        }
    }
    if {[$inst getOrient] ne $planned} {
        lappend turned "[$inst getName] [$inst getOrient] (planned [expr {$planned eq {} ? {none} : $planned}])"
    }
}
result macro_keepout [expr {![llength $close]}] \
    [expr {[llength $close] ? "within $edge_keepout um of a side edge: [join $close {, }]" : "every macro $edge_keepout um or more from the west and east edges"}]
result macro_orientation [expr {![llength $turned]}] \
    [expr {[llength $turned] ? [join $turned {, }] : "every macro as planned, pin edges facing its channel"}]

# Pins: edge and layer
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    foreach entry $pin_plan {
        lassign $entry pattern edge layers
        if {[string match $pattern $name]} break
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            incr pin_count
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set sides [list [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]] \
                            [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]
            set side [lindex [lsort -integer -index 1 $sides] 0 0]
            if {$side ne $edge || $layer ni $layers} {
                lappend misplaced "$name on $side $layer (planned $edge [join $layers /])"
            }
        }
    }
}
result pin_sides [expr {$pin_count && ![llength $misplaced]}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] pins off plan, such as [lindex $misplaced 0]" : "$pin_count pins on their planned edges and layers"}]

# Routing layers: nothing above the top layer
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend above "pin [$bterm getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[$shape isVia]} continue
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
                lappend above "net [$net getName]"
                break
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend above "supply [$net getName]"
                break
            }
        }
    }
}
result routing_layers [expr {![llength $above]}] \
    [expr {[llength $above] ? "above $top_layer: [lindex $above 0]" : "no pin or wire above $top_layer"}]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Instance that a flop's clock comes from: the clock port, through buffers,
# inverters and clock gates.
# Clock nets are large, so each net's answer is kept.
set clock_of_net {}
proc clock_source {inst} {
    upvar #0 clock_of_net known
    set net [[$inst findITerm CLK] getNet]
    set first [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {[dict exists $known $first]} {
        return [dict get $known $first]
    }
    set source ""
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set source [[lindex $bterms 0] getName]
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} break
        set driver [$driver getInst]
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    dict set known $first $source
    return $source
}

# The scan input pins and scan output ports that a net reaches, through
# buffers and inverters.
proc scan_sinks {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop [$inst getName]]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

set scan_flops {}
set unscanned {}
set spare_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        dict set scan_flops [$inst getName] 0
    } elseif {[string match DFF* $master] && [string match spare_* [$inst getName]]} {
        incr spare_flops
    } elseif {[string match DFF* $master]} {
        set allowed 0
        foreach pattern $unscanned_patterns {
            if {[string match $pattern [$inst getName]]} {
                set allowed 1
            }
        }
        if {!$allowed} {
            lappend unscanned [$inst getName]
        }
    }
}
result unscanned_flops [expr {![llength $unscanned]}] \
    [expr {[llength $unscanned] ? "[llength $unscanned] flops outside scan that are no synchronizer stages, such as [lindex $unscanned 0]" : "only synchronizer stages and $spare_flops spare flops are plain flops"}]

set chain_faults {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
        lappend chain_faults "no port scan_in\[$chain\]"
        continue
    }
    set expected [expr {$chain == $port_chain ? "reg_clk" : "clk"}]
    set net [$bterm getNet]
    set length 0
    set last ""
    set ended ""
    while {1} {
        set sinks [scan_sinks $net]
        if {[llength $sinks] != 1} {
            lappend chain_faults "chain $chain meets [llength $sinks] scan sinks after [expr {$last eq {} ? {its input} : $last}]"
            break
        }
        lassign [lindex $sinks 0] kind name
        if {$kind eq "port"} {
            set ended $name
            break
        }
        if {[dict get $scan_flops $name]} {
            lappend chain_faults "chain $chain comes back to $name"
            break
        }
        dict set scan_flops $name 1
        set inst [$block findInst $name]
        set clock [clock_source $inst]
        if {$clock ne $expected} {
            lappend chain_faults "chain $chain holds $name on [expr {$clock eq {} ? {no clock} : $clock}]"
        }
        incr length
        set last $name
        set net [[$inst findITerm QN] getNet]
    }
    if {$ended ne "" && $ended ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends at $ended"
    }
    lappend lengths $length
}
set orphans [llength [lsearch -all [dict values $scan_flops] 0]]
if {$orphans} {
    lappend chain_faults "$orphans scan flops in no chain"
}
result scan_chains [expr {![llength $chain_faults]}] \
    [expr {[llength $chain_faults] ? "[llength $chain_faults] faults, such as [lindex $chain_faults 0]" : "$chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, chain $port_chain on reg_clk alone"}]

puts "$failures failed"
exit [expr {$failures ? 1 : 0}]
