# ------------------------------------------------------------------------------
# layout_setup.tcl : layout, libraries and parasitics for one corner
# ------------------------------------------------------------------------------
# Sourced by the clock, cell mix and power checks. Reads CHECK_CORNER (slow,
# fast or typical), CHECK_DEF, CHECK_SDC and CHECK_SPEF from the environment.
# An empty CHECK_SDC or CHECK_SPEF leaves that step out. A missing file ends
# the session with a FAIL line from the calling check.

set platform  $::env(FLOW_HOME)/platforms/asap7
set check_name [expr {[info exists check_name] ? $check_name : "check"}]

proc check_fail {message} {
    global check_name
    puts "$check_name: FAIL $message"
    exit 1
}

proc input_file {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        return ""
    }
    if {![file isfile $::env($name)]} {
        check_fail "no file $::env($name) ($name)"
    }
    return $::env($name)
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
switch $corner {
    slow    { set process SS }
    fast    { set process FF }
    typical { set process TT }
    default { check_fail "unknown corner $corner" }
}

set macros {fakeram7_256x34 fakeram_256x64 fakeregfile_128x64 fakeram7_64x256}
foreach vt {RVT LVT SLVT} {
    foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                    OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                    SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $family $vt $process]
    }
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

set def_file [input_file CHECK_DEF]
if {$def_file eq ""} {
    check_fail "no layout given (CHECK_DEF)"
}
read_def $def_file

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
set sdc_file [input_file CHECK_SDC]
if {$sdc_file ne ""} {
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Clock tree presence
# ------------------------------------------------------------------------------
# A clock port that still drives hundreds of sinks directly has no tree.
proc missing_clock_tree {} {
    set block [ord::get_db_block]
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set term [$block findBTerm [get_full_name $source]]
            if {$term eq "NULL" || [$term getNet] eq "NULL"} {
                return "clock [get_name $clock] has no net at [get_full_name $source]"
            }
            set sinks [llength [[$term getNet] getITerms]]
            if {$sinks > 64} {
                return "no clock tree yet ([get_full_name $source] drives $sinks pins directly)"
            }
        }
    }
    return ""
}

proc require_clock_tree {} {
    set missing [missing_clock_tree]
    if {$missing ne ""} {
        check_fail $missing
    }
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# A layout before routing has no extraction. CHECK_ESTIMATE=1 then takes the
# placement estimate, and every figure is marked as such.
proc load_parasitics {} {
    global parasitics platform
    set spef_file [input_file CHECK_SPEF]
    if {$spef_file ne ""} {
        read_spef $spef_file
        set parasitics "extracted"
    } elseif {[info exists ::env(CHECK_ESTIMATE)] && $::env(CHECK_ESTIMATE) eq "1"} {
        source $platform/setRC.tcl
        estimate_parasitics -placement
        set parasitics "placement estimate"
    } else {
        set parasitics "none"
    }
}
