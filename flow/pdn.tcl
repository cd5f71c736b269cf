# ------------------------------------------------------------------------------
# pdn.tcl : power grid
# ------------------------------------------------------------------------------
# M1 and M2 rails, M5 and M6 straps, and M7 straps that are the block's supply
# pins, onto which the chip's M8 drops. M5 straps run over every macro and join
# its M4 supply pins. M8 and M9 belong to the chip.

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.7

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via array between M6 and M7 breaks the cut spacing rule (V6).
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------
# Over the page buffer only M6 runs east to west, and the wires that cross
# the buffer cluster overflowed it (run 10). Its own grid takes the M6 straps
# there to every fourth pitch of the core grid, which leaves two pairs over
# each macro to join its M5 straps to the M7 pins. The pairs lie 15.12 and
# 36.72 um above the macro's lower edge, between its read data, write data and
# address pins, because the pin rows carry the most M6 wires.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne "fakeram7_64x256" && [$master getName] ni $macro_masters} {
        lappend macro_masters [$master getName]
    }
}

define_pdn_grid -name buffers -voltage_domains CORE -macro -cells fakeram7_64x256 \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid buffers -layer M5 -width 0.12  -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid buffers -layer M6 -width 0.288 -spacing 0.096 -pitch 21.6 -offset 15.12
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}
add_pdn_connect -grid buffers -layers {M6 M7} -cut_pitch {0.34 0.08}

define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
