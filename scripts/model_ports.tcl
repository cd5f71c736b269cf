# ------------------------------------------------------------------------------
# model_ports.tcl : timing model against sign-off slack at chosen ports
# ------------------------------------------------------------------------------
# Run in sta three times a corner, with MODEL_CORNER (slow or fast),
# SIGNOFF_DIR (the sign-off's output folder, build/signoff/trm) and MODEL_WORK
# (a scratch folder). MODEL_STEP=flat reads the views' netlist, SPEF and the
# functional constraints (MODEL_VIEWS, MODEL_SDC) and writes the late and
# early clock arrival at the sign-off's reference pins. MODEL_STEP=signoff
# times each port's own worst path on the sign-off's netlist and extraction.
# MODEL_STEP=model then places the corner's timing model alone in a wrapper
# and gives it the sign-off's port constraints: the same budgets from the
# same reference arrivals, the same port driver and load. Slack is in ps.

set corner $::env(MODEL_CORNER)
set process [dict get {slow SS fast FF typical TT} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7

# Bit 0 of one data bus of each interface: bus, width, clock and budget
set ports {
    host_wr_data  512 in  clk     500
    mem_rsp_data  512 in  clk     680
    cmp_rx_data   256 in  clk     560
    reg_wdata     32  in  reg_clk 4000
    host_rsp_data 512 out clk     500
    mem_wr_data   512 out clk     680
    cmp_tx_data   256 out clk     560
    reg_rdata     32  out reg_clk 4000
}

# ------------------------------------------------------------------------------
# Sign-off figures
# ------------------------------------------------------------------------------
set signoff_dir $::env(SIGNOFF_DIR)
set endpoints [dict create]
set reference_pins [dict create]
set stream [open $signoff_dir/timing/func/$process/sta.tsv]
while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        reference {
            dict set reference_pins [lindex $fields 1] [lindex $fields 2]
        }
        slack {
            lassign $fields - delay - - value endpoint startpoint
            set key [list $endpoint $delay]
            set value [expr {1000.0 * $value}]
            if {![dict exists $endpoints $key] || $value < [lindex [dict get $endpoints $key] 0]} {
                dict set endpoints $key [list $value $startpoint]
            }
        }
    }
}
close $stream

# Register names hold brackets, which get_pins would read as a pattern.
proc reference_pin {clock name} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
        puts "model_ports: FAIL reference pin $name of $clock not found"
        exit 1
    }
    return $pin
}

proc read_kit {platform process} {
    foreach vt {RVT LVT} {
        foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                        OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                        SEQ_%s_%s_nldm_220123.lib} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $family $vt $process]
        }
    }
    foreach macro {fakeram7_256x34 fakeram_256x64 fakeregfile_128x64 fakeram7_64x256} {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
}

proc worst {pin delay} {
    set path [find_timing_paths [expr {[get_property $pin direction] eq "input" ? "-from" : "-to"}] $pin \
                  -path_delay $delay -group_path_count 1]
    if {![llength $path]} {
        return ""
    }
    return [lindex $path 0]
}

set reference_file $::env(MODEL_WORK)/reference_$corner.txt
file mkdir $::env(MODEL_WORK)

# ------------------------------------------------------------------------------
# Reference arrivals in the flat layout
# ------------------------------------------------------------------------------
if {$::env(MODEL_STEP) eq "flat"} {
    read_kit $platform $process
    read_verilog $::env(MODEL_VIEWS)/trm.v
    link_design trm
    set ::clock_tree_built 1
    read_sdc $::env(MODEL_SDC)
    read_spef $::env(MODEL_VIEWS)/trm.spef

    # Reading a pin's arrival before any report crashed this timer, so a
    # report updates the timing first.
    report_worst_slack -max

    set stream [open $reference_file w]
    dict for {clock name} $reference_pins {
        set pin [reference_pin $clock $name]
        puts $stream [list $clock [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
    close $stream
    puts "model_ports: reference arrivals of the $corner corner in $reference_file"
    exit 0
}

# ------------------------------------------------------------------------------
# Own worst paths in the sign-off's timing
# ------------------------------------------------------------------------------
# The sign-off records each endpoint's worst path alone, and the worst setup
# path into the reg_wdata register starts at reg_req, so each port is timed
# here on the sign-off's netlist and extraction. Its budget is set again from
# the sign-off's reference pin, which this session's own mean arrival can
# miss by a few ps.
set signoff_file $::env(MODEL_WORK)/signoff_$corner.txt

if {$::env(MODEL_STEP) eq "signoff"} {
    read_kit $platform $process
    read_verilog $signoff_dir/layout/final.v
    link_design trm
    set ::clock_tree_built 1

    # The extraction goes in ahead of the constraints, as in the sign-off,
    # so the port loads are timed.
    read_spef $signoff_dir/parasitics/$process.spef
    read_sdc $::env(MODEL_SDC)

    foreach {bus width direction clock budget} $ports {
        set pin [reference_pin $clock [dict get $reference_pins $clock]]
        set wire [get_ports $bus\[0\]]
        if {$direction eq "in"} {
            set_input_delay -clock $clock -reference_pin $pin -max $budget $wire
            set_input_delay -clock $clock -reference_pin $pin -min 0 $wire
        } else {
            set_output_delay -clock $clock -reference_pin $pin -max $budget $wire
            set_output_delay -clock $clock -reference_pin $pin -min 0 $wire
        }
    }
    report_worst_slack -max

    # Where the endpoint's worst path is the port's own, its slack must be the
    # sign-off's, and it can never be worse than the endpoint's.
    set stream [open $signoff_file w]
    foreach {bus width direction clock budget} $ports {
        set port "$bus\[0\]"
        foreach delay {max min} {
            set path [worst [get_ports $port] $delay]
            if {$path eq ""} {
                continue
            }
            set slack [get_property $path slack]
            set endpoint [get_full_name [get_property $path endpoint]]
            set key [list $endpoint $delay]
            if {![dict exists $endpoints $key]} {
                puts "model_ports: FAIL $endpoint has no $delay slack in the sign-off"
                exit 1
            }
            lassign [dict get $endpoints $key] recorded startpoint
            set own [expr {$port in [list $startpoint $endpoint]}]
            if {$own ? abs($slack - $recorded) > 0.1 : $slack < $recorded - 0.1} {
                puts [format "model_ports: FAIL %s %s slack %.1f against the sign-off's %.1f at %s" \
                    $port $delay $slack $recorded $endpoint]
                exit 1
            }
            puts $stream [list $port $delay $slack]
        }
    }
    close $stream
    puts "model_ports: own port slacks of the $corner corner in $signoff_file"
    exit 0
}

# ------------------------------------------------------------------------------
# Model in a wrapper
# ------------------------------------------------------------------------------
set reference [dict create]
set stream [open $reference_file]
while {[gets $stream line] >= 0} {
    lassign $line clock late early
    dict set reference $clock [list $late $early]
}
close $stream

set signoff [dict create]
set stream [open $signoff_file]
while {[gets $stream line] >= 0} {
    lassign $line port delay slack
    dict set signoff [list $port $delay] $slack
}
close $stream

read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz
read_liberty $::env(MODEL_LIB)

set wrapper $::env(MODEL_WORK)/model_top_$corner.v
set stream [open $wrapper w]
set buses [lmap {bus width direction clock budget} $ports {set bus}]
puts $stream "module model_top (clk, reg_clk, [join $buses {, }]);"
puts $stream "  input clk, reg_clk;"
foreach {bus width direction clock budget} $ports {
    puts $stream "  [expr {$direction eq "in" ? "input" : "output"}] \[[expr {$width - 1}]:0\] $bus;"
}
set connections {.clk(clk) .reg_clk(reg_clk)}
foreach {bus width direction clock budget} $ports {
    lappend connections ".$bus\($bus)"
}
puts $stream "  trm u_trm ([join $connections {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $wrapper
link_design model_top

create_clock -name clk     -period 1250  [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]
set_clock_groups -asynchronous -group clk -group reg_clk
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# The chip top applies its 5% OCV to the block's arcs as to any cell. The
# model's delays carry none, while its setup and hold checks do.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay

# Budgets from the sign-off's reference pins, whose late arrival launches
# and captures the setup paths and whose early arrival the hold paths
foreach {bus width direction clock budget} $ports {
    lassign [dict get $reference $clock] late early
    set wire [get_ports $bus\[0\]]
    if {$direction eq "in"} {
        set_input_delay -clock $clock -max [expr {$late + $budget}] $wire
        set_input_delay -clock $clock -min $early $wire
    } else {
        set_output_delay -clock $clock -max [expr {$budget - $late}] $wire
        set_output_delay -clock $clock -min [expr {-$early}] $wire
    }
}

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
puts [format "model_ports: %-16s %-3s %7s | %8s %8s %6s | %8s %8s %6s" \
    $corner "" budget "model" "signoff" "diff" "model" "signoff" "diff"]
puts [format "model_ports: %-16s %-3s %7s | %8s %8s %6s | %8s %8s %6s" \
    port dir "" setup setup "" hold hold ""]
set missing 0
foreach {bus width direction clock budget} $ports {
    set port "$bus\[0\]"
    set wire [get_ports $port]
    set row [list $port $direction $budget]
    foreach delay {max min} {
        set path [worst $wire $delay]
        set model [expr {$path eq "" ? "" : [get_property $path slack]}]
        set key [list $port $delay]
        set reference_slack [expr {[dict exists $signoff $key] ? [dict get $signoff $key] : ""}]
        if {$model eq "" || $reference_slack eq ""} {
            incr missing
            lappend row - - -
        } else {
            lappend row [format %.1f $model] [format %.1f $reference_slack] \
                [format %+.1f [expr {$model - $reference_slack}]]
        }
    }
    puts [format "model_ports: %-16s %-3s %7s | %8s %8s %6s | %8s %8s %6s" {*}$row]
}
if {$missing} {
    puts "model_ports: FAIL $missing slacks missing"
    exit 1
}
exit 0
