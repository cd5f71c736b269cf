# ------------------------------------------------------------------------------
# pins.tcl : pin placement by edge and layer
# ------------------------------------------------------------------------------
# Host pins take the west edge and memory pins the east edge, alternating
# between M4 and M6 over the full height, requests to the south and responses
# to the north. The compression engine pins lie on the north edge above the
# page buffer, alternating between M5 and M7. The register port, clocks,
# resets and scan pins lie on M5 along the south edge.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set die_x [expr {double([$die xMax]) / $dbu}]
set die_y [expr {double([$die yMax]) / $dbu}]

set ::pin_depth 0.4
set end_space   4.0

# Ports of a pattern list in order, buses from bit 0 up.
proc ordered_ports {patterns} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
            dict lappend bits $base [list $bit $name]
        } else {
            dict lappend bits $name [list -1 $name]
        }
    }
    set names {}
    foreach pattern $patterns {
        if {![dict exists $bits $pattern]} {
            error "pins: no port matches $pattern"
        }
        foreach bit [lsort -integer -index 0 [dict get $bits $pattern]] {
            lappend names [lindex $bit 1]
        }
    }
    return $names
}

# Nearest routing track of a layer to a coordinate across it, in um.
proc track_at {layer_name along position} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    if {$along eq "x"} {
        set first [$grid getGridX]
    } else {
        set first [$grid getGridY]
    }
    set origin [lindex $first 0]
    set step [expr {[lindex $first 1] - $origin}]
    set index [expr {max(0, min([llength $first] - 1, round(($position * $dbu - $origin) / $step)))}]
    return [expr {double($origin + $index * $step) / $dbu}]
}

# Spreads ports evenly from low to high along one edge, cycling through layers.
proc place_edge {edge ports layers low high} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set die_x [expr {double([[$block getDieArea] xMax]) / $dbu}]
    set die_y [expr {double([[$block getDieArea] yMax]) / $dbu}]
    set depth $::pin_depth
    set count [llength $ports]
    set step [expr {($high - $low) / max(1, $count - 1)}]
    set index 0
    foreach port $ports {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $dbu}]
        set position [expr {$low + $index * $step}]
        switch $edge {
            west  { set location [list [expr {$depth / 2}] [track_at $layer y $position]]
                    set size [list $depth $width] }
            east  { set location [list [expr {$die_x - $depth / 2}] [track_at $layer y $position]]
                    set size [list $depth $width] }
            south { set location [list [track_at $layer x $position] [expr {$depth / 2}]]
                    set size [list $width $depth] }
            north { set location [list [track_at $layer x $position] [expr {$die_y - $depth / 2}]]
                    set size [list $width $depth] }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size
        incr index
    }
}

# ------------------------------------------------------------------------------
# West: host
# ------------------------------------------------------------------------------
set west [ordered_ports {
    host_req_valid host_req_ready host_req_opcode host_req_tag host_req_addr
    host_wr_valid host_wr_ready host_wr_be host_wr_data
    host_rsp_valid host_rsp_ready host_rsp_tag host_rsp_data}]
place_edge west $west {M4 M6} $end_space [expr {$die_y - $end_space}]

# ------------------------------------------------------------------------------
# East: memory front end
# ------------------------------------------------------------------------------
set east [ordered_ports {
    mem_req_valid mem_req_ready mem_req_opcode mem_req_tag mem_req_addr
    mem_wr_valid mem_wr_ready mem_wr_be mem_wr_data
    mem_rsp_valid mem_rsp_ready mem_rsp_tag mem_rsp_data}]
place_edge east $east {M4 M6} $end_space [expr {$die_y - $end_space}]

# ------------------------------------------------------------------------------
# North: compression engine, over the page buffer
# ------------------------------------------------------------------------------
set north [ordered_ports {
    cmp_abort cmp_tx_valid cmp_tx_ready cmp_tx_op cmp_tx_last cmp_tx_data
    cmp_rx_valid cmp_rx_ready cmp_rx_last cmp_rx_data}]
set buffer_master [[ord::get_db] findMaster fakeram7_64x256]
set north_span [expr {2.0 * [$buffer_master getWidth] / $dbu + $::env(FLOORPLAN_BUFFER_CHANNEL)}]
set north_high [expr {$die_x - $::env(FLOORPLAN_MARGIN) - $::env(FLOORPLAN_EDGE_KEEPOUT)}]
place_edge north $north {M5 M7} [expr {$north_high - $north_span}] $north_high

# ------------------------------------------------------------------------------
# South: register port, clocks and resets at the centre, scan at the corners
# ------------------------------------------------------------------------------
# The remap ways fill the south edge but for the entry gap at its centre and
# the side keep-outs, so the register port, clocks, resets and test inputs
# take the gap, with the core clock in its middle, and the scan chains' ports
# the keep-outs.
set centre [expr {$die_x / 2}]
set entry  [expr {$::env(FLOORPLAN_ENTRY_WIDTH) / 2}]
set entry_west [ordered_ports {scan_en test_mode reg_rst_n reg_clk reg_req reg_ack reg_write reg_addr}]
set entry_east [ordered_ports {rst_n reg_wdata reg_rdata}]
set entry_pitch [expr {$entry / [llength $entry_east]}]
place_edge south $entry_west {M5} \
    [expr {$centre - [llength $entry_west] * $entry_pitch}] [expr {$centre - $entry_pitch}]
place_edge south [ordered_ports clk] {M5} $centre $centre
place_edge south $entry_east {M5} [expr {$centre + $entry_pitch}] [expr {$centre + $entry}]

set scan_west {}
set scan_east {}
for {set chain 0} {$chain < 32} {incr chain} {
    if {$chain < 16} {
        lappend scan_west "scan_in\[$chain\]" "scan_out\[$chain\]"
    } else {
        lappend scan_east "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
}
set side_low  [expr {$::env(FLOORPLAN_MARGIN) + 1.0}]
set side_high [expr {$::env(FLOORPLAN_MARGIN) + $::env(FLOORPLAN_EDGE_KEEPOUT) - 1.0}]
place_edge south $scan_west {M5} $side_low $side_high
place_edge south $scan_east {M5} [expr {$die_x - $side_high}] [expr {$die_x - $side_low}]

# ------------------------------------------------------------------------------
# Every port placed
# ------------------------------------------------------------------------------
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins: [llength $unplaced] ports have no place, such as [lindex $unplaced 0]"
}
