# ------------------------------------------------------------------------------
# place_check.tcl : every endpoint constrained, then the placement DEF
# ------------------------------------------------------------------------------
tee -quiet -variable unconstrained {check_setup -unconstrained_endpoints}
if {[string trim $unconstrained] ne ""} {
    error "place_check: $unconstrained"
}

write_def $::env(RESULTS_DIR)/3_place.def
