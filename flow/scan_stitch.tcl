# ------------------------------------------------------------------------------
# scan_stitch.tcl : 32 scan chains by location after global placement
# ------------------------------------------------------------------------------
# Chain 31 holds the reg_clk flops and chains 0 to 30 the clk flops, so no
# chain crosses clocks. The clk flops are cut into 31 strips of equal count
# from west to east. Each chain runs north through the western half of its
# strip and back south through the eastern half, so both of its ends lie near
# the scan pins on the south edge. Synchronizer flops are not scan flops and
# take part in no chain.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set chain_count 32

# ------------------------------------------------------------------------------
# Scan flops by clock
# ------------------------------------------------------------------------------
set port_flops {}
foreach cell [all_registers -clock reg_clk -cells] {
    lappend port_flops [get_full_name $cell]
}
set core_flops {}
foreach cell [all_registers -clock clk -cells] {
    lappend core_flops [get_full_name $cell]
}

# {x y name} of each scan flop of a list.
proc scan_places {names} {
    set block [ord::get_db_block]
    set places {}
    foreach name $names {
        set inst [$block findInst $name]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                             [expr {([$box yMin] + [$box yMax]) / 2}] $name]
    }
    return $places
}

# North through the western half, then south through the eastern half.
proc up_and_down {places} {
    set by_x [lsort -integer -index 0 $places]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -integer -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 1 [lrange $by_x $half end]]
    return [lmap place [concat $west $east] {lindex $place 2}]
}

set port_places [scan_places $port_flops]
set core_places [scan_places $core_flops]

set scanned 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scanned
    }
}
if {$scanned != [llength $port_places] + [llength $core_places]} {
    error "scan_stitch: $scanned scan flops, but [llength $core_places] on clk and [llength $port_places] on reg_clk"
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------
set chains {}
set by_x [lsort -integer -index 0 $core_places]
set total [llength $by_x]
for {set chain 0} {$chain < $chain_count - 1} {incr chain} {
    set first [expr {$chain * $total / ($chain_count - 1)}]
    set last  [expr {($chain + 1) * $total / ($chain_count - 1) - 1}]
    lappend chains [up_and_down [lrange $by_x $first $last]]
}
lappend chains [up_and_down $port_places]

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------
# Output net of a flop's QN.
proc flop_output {name} {
    set iterm [[[ord::get_db_block] findInst $name] findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "${name}_scan_qn"]
        $iterm connect $net
    }
    return $net
}

# A scan output port is tied low in the RTL. Its constant driver, and a port
# buffer behind it, give way to a buffer from the chain's last flop.
proc drive_scan_out {port net} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $port] getNet]
    set drivers {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    while {[llength $drivers]} {
        set driver [lindex $drivers 0]
        set drivers [lrange $drivers 1 end]
        foreach iterm [$driver getITerms] {
            set input_net [$iterm getNet]
            if {![$iterm isInputSignal] || $input_net eq "NULL"} continue
            set loads [llength [lsearch -all [lmap other [$input_net getITerms] {$other isInputSignal}] 1]]
            if {$loads == 1} {
                foreach other [$input_net getITerms] {
                    if {[$other isOutputSignal]} {
                        lappend drivers [$other getInst]
                    }
                }
            }
        }
        odb::dbInst_destroy $driver
    }
    set sink [lindex [$net getITerms] 0]
    set place [[$sink getInst] getLocation]
    # The buffer's name has no brackets: with scan_out[N]_buffer the extracted
    # parasitics of its two nets were not matched to the netlist.
    set buffer_name "[string map {\[ _ \] {}} $port]_buffer"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $buffer_name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation [lindex $place 0] [lindex $place 1]
    $buffer setPlacementStatus PLACED
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    if {![llength $flops]} {
        error "scan_stitch: chain $chain has no flops"
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach name $flops {
        [[$block findInst $name] findITerm SI] connect $net
        set net [flop_output $name]
    }
    drive_scan_out "scan_out\[$chain\]" $net

    puts [format "scan_stitch: chain %2d  %5d flops" $chain [llength $flops]]
}
