# ------------------------------------------------------------------------------
# scan_swap.tcl : flops to scan flops after the floorplan
# ------------------------------------------------------------------------------
# Every DFFHQN flop but the synchronizers' becomes the RVT SDFH flop of the
# same drive, whose scan enable is joined to scan_en. The floorplan's timing
# repair may have given a flop LVT, which the swap takes back. Scan inputs are
# joined by the chain stitching after global placement. SDFH has no Q, which
# is why synthesis maps registers to DFFHQN only.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    error "scan_swap: scan_en drives nothing"
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match DFFHQNx* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

# The twin has two more pins, so each flop is made anew under its own name.
set swapped  0
set excluded 0
foreach inst $flops {
    set name [$inst getName]
    regexp {^DFFHQNx(\d)_ASAP7_75t_\w+$} [[$inst getMaster] getName] -> drive
    set unscanned 0
    foreach pattern $::env(SCAN_UNSCANNED) {
        if {[string match $pattern $name]} {
            set unscanned 1
        }
    }
    if {$unscanned} {
        incr excluded
        continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_R] $name]
    foreach {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $scan_en
    incr swapped
}

set left {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] && ![string match DFFHQN* $master]} {
        lappend left "[$inst getName] ($master)"
    }
}
if {[llength $left]} {
    error "scan_swap: [llength $left] flops have no scan twin, such as [lindex $left 0]"
}
puts "scan_swap: $swapped flops swapped to scan flops, $excluded synchronizer flops left unscanned"

# ------------------------------------------------------------------------------
# Test enable of inferred clock gates
# ------------------------------------------------------------------------------
# Synthesis ties the SE pin of the gates that it infers low. Each is joined to
# scan_en here, so that gated flops keep their clock while the chains shift,
# and the tie cells that drove them are removed.
set joined 0
set freed  {}
foreach inst [$block getInsts] {
    if {![string match ICGx* [[$inst getMaster] getName]]} {
        continue
    }
    set se  [$inst findITerm SE]
    set net [$se getNet]
    if {$net eq "NULL" || $net eq $scan_en} {
        continue
    }
    set tied 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            set tied 1
        }
    }
    if {!$tied} {
        error "scan_swap: the test enable of [$inst getName] is driven by logic"
    }
    $se disconnect
    $se connect $scan_en
    incr joined
    lappend freed $net
}

set removed 0
foreach net [lsort -unique $freed] {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
            incr removed
        }
        odb::dbNet_destroy $net
    }
}
puts "scan_swap: $joined clock gate test enables joined to scan_en, $removed tie cells removed"
