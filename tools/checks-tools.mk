# ------------------------------------------------------------------------------
# checks-tools.mk : simulator commands of the project's own checks
# ------------------------------------------------------------------------------
# Included after tools.mk. Each command takes a file list as its last
# argument. The power runs start from a random two-state register state, as
# the sign-off's gate-level runs do, and time no cell.

XCHECK_SEED ?= 1
# The epoch flop has no reset by design, so it alone starts from a random
# two-state value, as in the bench's four-state runs.
XCHECK_SIM  ?= $(SIM4_EXE) sim --top trm_xcheck_tb --seed $(XCHECK_SEED) --threads 4 \
               --two-state=random:$(XCHECK_SEED) --two-state-module trm_epoch -f
# The unit clock gate check runs the RTL, its epoch flop started as above.
GATE_SIM    ?= $(SIM4_EXE) sim --top trm_gate_tb --seed 1 --threads 4 \
               --two-state=random:1 --two-state-module trm_epoch -f
POWER_SIM   ?= $(SIM4_EXE) sim --top trm_power_dump --seed 1 --threads 4 -nospecify \
               --two-state=random:1 --two-state-module trm -f

# $(call route_overflow,LOG): the global route's overflow in tracks, against
# the adjusted capacity, after the first global route of a layout log.
route_overflow = sed -nE 's/.*GRT-9010\] [0-9]+ gcell edges exceed the adjusted capacity by ([0-9]+) tracks.*/\1/p' $(1) | head -1
