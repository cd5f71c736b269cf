# ------------------------------------------------------------------------------
# spare_cells.tcl : spare cell clusters on a regular grid
# ------------------------------------------------------------------------------
# The flow sources this hook inside a procedure, so the variables that the
# procedures below share are declared global.
global rows blocked row_height site_width reach_x reach_y cluster_width

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Cluster
# ------------------------------------------------------------------------------
# Two rows of cells, the flops first. Each entry is a master and the tie level
# of its inputs. Flops stay on the RVT flops of the design, gates are LVT.
set cluster_rows {
    {
        {DFFHQNx1_ASAP7_75t_R lo} {DFFHQNx1_ASAP7_75t_R lo}
        {TIELOx1_ASAP7_75t_R -}   {TIEHIx1_ASAP7_75t_R -}
        {INVx2_ASAP7_75t_L lo}    {INVx2_ASAP7_75t_L lo}
        {BUFx4_ASAP7_75t_L lo}    {BUFx4_ASAP7_75t_L lo}
        {INVx2_ASAP7_75t_L lo}    {INVx2_ASAP7_75t_L lo}
    }
    {
        {NAND2x1_ASAP7_75t_L hi}  {NAND2x1_ASAP7_75t_L hi}
        {NOR2x1_ASAP7_75t_L lo}   {NOR2x1_ASAP7_75t_L lo}
        {AOI21x1_ASAP7_75t_L hi}  {OAI21x1_ASAP7_75t_L lo}
        {AOI22x1_ASAP7_75t_L hi}  {OAI22x1_ASAP7_75t_L lo}
        {AO22x1_ASAP7_75t_L hi}   {AO22x1_ASAP7_75t_L hi}
        {XOR2x1_ASAP7_75t_L hi}   {XOR2x1_ASAP7_75t_L lo}
    }
}

set row_widths {}
foreach row $cluster_rows {
    set width 0
    foreach entry $row {
        set master [$db findMaster [lindex $entry 0]]
        if {$master eq "NULL"} {
            error "spare_cells: no master [lindex $entry 0]"
        }
        incr width [$master getWidth]
    }
    lappend row_widths $width
}
set cluster_width [tcl::mathfunc::max {*}$row_widths]

# ------------------------------------------------------------------------------
# Free places
# ------------------------------------------------------------------------------
# A cluster needs two abutting rows free over its width. Rows already exclude
# the macros and their halos, and the tap cells are the only cells placed.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$row getSite]]
}
set rows [lsort -integer -index 0 $rows]

set blocked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Macros closer than SPARE_CHANNEL_WIDTH to each other form one group, and a
# group's whole outline gets no cluster: its channels carry their planned
# logic and pin escapes. The core edges beside a group stay open.
set channel [expr {round($::env(SPARE_CHANNEL_WIDTH) * $dbu)}]
set groups {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend groups [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set merged 1
while {$merged} {
    set merged 0
    for {set i 0} {$i < [llength $groups] && !$merged} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $groups] && !$merged} {incr j} {
            lassign [lindex $groups $i] ax0 ay0 ax1 ay1
            lassign [lindex $groups $j] bx0 by0 bx1 by1
            if {$ax0 < $bx1 + $channel && $bx0 < $ax1 + $channel &&
                $ay0 < $by1 + $channel && $by0 < $ay1 + $channel} {
                set union [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] \
                                [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
                set groups [lreplace $groups $j $j]
                set groups [lreplace $groups $i $i $union]
                set merged 1
            }
        }
    }
}
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
foreach group $groups {
    lassign $group x0 y0 x1 y1
    lappend blocked [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}

# The unit clock gates stand at the core centre, at the root of the tree.
set root_keepout [expr {round($::env(SPARE_ROOT_KEEPOUT) * $dbu)}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
lappend blocked [list [expr {$centre_x - $root_keepout}] [expr {$centre_y - $root_keepout}] \
                     [expr {$centre_x + $root_keepout}] [expr {$centre_y + $root_keepout}]]

proc row_at {y x_low x_high} {
    global rows
    foreach row $rows {
        lassign $row row_y row_x_low row_x_high
        if {$row_y == $y && $row_x_low <= $x_low && $x_high <= $row_x_high} {
            return $row
        }
    }
    return {}
}

proc area_free {x_low y_low x_high y_high} {
    global blocked
    foreach box $blocked {
        lassign $box box_x_low box_y_low box_x_high box_y_high
        if {$box_x_low < $x_high && $x_low < $box_x_high && $box_y_low < $y_high && $y_low < $box_y_high} {
            return 0
        }
    }
    return 1
}

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------
# Each cluster aims at the centre of its grid square and may move up to a
# quarter of the pitch to find two free rows. Squares that hold no such place
# (under a macro or in a narrow channel) get no cluster.
set pitch_x    [expr {round($::env(SPARE_PITCH_X) * $dbu)}]
set pitch_y    [expr {round($::env(SPARE_PITCH_Y) * $dbu)}]
set core_w     [expr {[$core xMax] - [$core xMin]}]
set core_h     [expr {[$core yMax] - [$core yMin]}]
set columns    [expr {$core_w / $pitch_x}]
set grid_rows  [expr {$core_h / $pitch_y}]
set offset_x   [expr {[$core xMin] + ($core_w - $columns * $pitch_x) / 2 + $pitch_x / 2}]
set offset_y   [expr {[$core yMin] + ($core_h - $grid_rows * $pitch_y) / 2 + $pitch_y / 2}]
set row_height [[lindex [lindex $rows 0] 4] getHeight]
set site_width [[lindex [lindex $rows 0] 4] getWidth]
set reach_x    [expr {$pitch_x / 4}]
set reach_y    [expr {$pitch_y / 4}]

proc find_place {aim_x aim_y} {
    global rows row_height site_width reach_x reach_y cluster_width
    set best {}
    set best_distance {}
    foreach row $rows {
        lassign $row y row_x_low row_x_high
        if {abs($y - $aim_y) > $reach_y} continue
        set x_min [expr {max($row_x_low, $aim_x - $reach_x)}]
        set x_max [expr {min($row_x_high - $cluster_width, $aim_x + $reach_x)}]
        set x_min [expr {$row_x_low + (($x_min - $row_x_low + $site_width - 1) / $site_width) * $site_width}]
        for {set x $x_min} {$x <= $x_max} {incr x $site_width} {
            set distance [expr {abs($x - $aim_x) + abs($y - $aim_y)}]
            if {$best_distance ne "" && $distance >= $best_distance} continue
            if {[row_at [expr {$y + $row_height}] $x [expr {$x + $cluster_width}]] eq ""} continue
            if {![area_free $x $y [expr {$x + $cluster_width}] [expr {$y + 2 * $row_height}]]} continue
            set best [list $x $y]
            set best_distance $distance
        }
    }
    return $best
}

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------
# Spare cells are fixed before the logic is placed. Inputs are tied by the
# cluster's own tie cells and outputs stay open. The gates and ties are kept
# from buffer removal and repair; the flops are left free, since a dont_touch
# flop stops the tree builder.
set clusters 0
set cells    0
set area     0
for {set column 0} {$column < $columns} {incr column} {
    for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
        set aim_x [expr {$offset_x + $column * $pitch_x - $cluster_width / 2}]
        set aim_y [expr {$offset_y + $grid_row * $pitch_y}]
        set place [find_place $aim_x $aim_y]
        if {$place eq ""} continue
        lassign $place x y
        set prefix [format "spare_x%02d_y%02d" $column $grid_row]

        set tie_lo_net [odb::dbNet_create $block ${prefix}_tie_lo]
        set tie_hi_net [odb::dbNet_create $block ${prefix}_tie_hi]

        set index 0
        foreach row $cluster_rows row_index {0 1} {
            set row_y [expr {$y + $row_index * $row_height}]
            set orient [lindex [row_at $row_y $x [expr {$x + $cluster_width}]] 3]
            set cell_x $x
            foreach entry $row {
                lassign $entry master_name tie
                set master [$db findMaster $master_name]
                regexp {^([A-Z]+[0-9]*)} $master_name -> kind
                set inst [odb::dbInst_create $block $master [format "%s_%s_%02d" $prefix [string tolower $kind] $index]]
                $inst setOrient $orient
                $inst setLocation $cell_x $row_y
                $inst setPlacementStatus FIRM
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] in {POWER GROUND}} continue
                    if {[$mterm getIoType] eq "INPUT"} {
                        $iterm connect [expr {$tie eq "hi" ? $tie_hi_net : $tie_lo_net}]
                    } elseif {[string match TIELO* $master_name]} {
                        $iterm connect $tie_lo_net
                    } elseif {[string match TIEHI* $master_name]} {
                        $iterm connect $tie_hi_net
                    }
                }
                if {![string match DFF* $master_name]} {
                    $inst setDoNotTouch 1
                }
                set box [$inst getBBox]
                lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                set cell_x [expr {$cell_x + [$master getWidth]}]
                set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
                incr cells
                incr index
            }
        }
        $tie_lo_net setDoNotTouch 1
        $tie_hi_net setDoNotTouch 1
        incr clusters
    }
}
global_connect

puts [format "spare_cells: %d clusters of %d cells on a %.1f x %.1f um grid, %d cells, %.1f um2" \
          $clusters $index $::env(SPARE_PITCH_X) $::env(SPARE_PITCH_Y) $cells $area]
