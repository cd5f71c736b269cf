# ------------------------------------------------------------------------------
# views.tcl : hand-off views of the routed block
# ------------------------------------------------------------------------------
# Run once for each view set. VIEW_SET is "abstract" (LEF, netlist, SPEF and
# the functional SDC), "shift" (the shift SDC) or a corner name, with that
# corner alone loaded: with several corners loaded, the fast model took the
# slow clock-to-output and would hide hold misses at the chip top level.
set view_set $::env(VIEW_SET)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# The views describe the modes as signed off, so the test inputs are held.
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built 1

# ------------------------------------------------------------------------------
# Abstract, netlist, parasitics and functional constraints
# ------------------------------------------------------------------------------
# The kit has one set of extraction rules, so one SPEF serves every corner.
if {$view_set eq "abstract"} {
    source $::env(SDC_FILE)
    write_sdc $view_dir/trm_func.sdc
    write_abstract_lef -bloat_occupied_layers $view_dir/trm.lef
    write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $view_dir/trm.v
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $view_dir/trm.spef

    # Spare cells: one line each, by cluster
    set spare_file [open $view_dir/trm_spare_cells.txt w]
    set dbu [[ord::get_db_block] getDefUnits]
    set spares {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set line [format "%-28s %-22s %9.3f %9.3f %-6s" [$inst getName] [[$inst getMaster] getName] \
                      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
        # After an ECO the list also says which spares drive a net.
        if {[info exists ::env(VIEW_SPARE_USE)]} {
            set use free
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set use "used [[$iterm getNet] getName]"
                }
            }
            if {[string match TIE* [[$inst getMaster] getName]]} {
                set use tie
            }
            append line " $use"
        }
        lappend spares [string trimright $line]
    }
    set title [format "%-28s %-22s %9s %9s %-6s" instance master "x (um)" "y (um)" orient]
    if {[info exists ::env(VIEW_SPARE_USE)]} {
        append title " use"
    }
    puts $spare_file [string trimright $title]
    puts $spare_file [join [lsort $spares] \n]
    close $spare_file
    puts "views: abstract, netlist, parasitics, functional constraints and [llength $spares] spare cells in $view_dir"

# ------------------------------------------------------------------------------
# Shift mode constraints
# ------------------------------------------------------------------------------
} elseif {$view_set eq "shift"} {
    source $::env(VIEW_SHIFT_SDC)
    write_sdc $view_dir/trm_shift.sdc
    puts "views: shift mode constraints in $view_dir/trm_shift.sdc"

# ------------------------------------------------------------------------------
# Timing model and SRAM clock report of one corner
# ------------------------------------------------------------------------------
# The model leaves out the input drivers of the constraints: the chip top
# level times its own drivers, and a driver here would be counted into every
# arc of the model, the clock's included.
} else {
    set ::trm_model_view 1
    source $::env(SDC_FILE)
    read_spef $view_dir/trm.spef

    if {$view_set in {slow fast}} {
        set sram_corner $view_set
        set sram_table_file $view_dir/trm_sram_clock_$view_set.rpt
        source $::env(VIEW_SCRIPTS)/sram_clock_table.tcl
        puts "views: SRAM clock report of the $view_set corner in $sram_table_file"
    }

    write_timing_model -library_name trm_$view_set -cell_name trm $view_dir/trm_$view_set.lib
    puts "views: timing model of the $view_set corner in $view_dir/trm_$view_set.lib"
}
