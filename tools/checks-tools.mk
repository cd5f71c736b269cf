# ------------------------------------------------------------------------------
# checks-tools.mk : simulator command of the project's own checks
# ------------------------------------------------------------------------------
# Included after tools.mk. XCHECK_SIM takes a file list as its last argument.

XCHECK_SEED ?= 1
XCHECK_SIM  ?= $(SIM4_EXE) sim --top trm_xcheck_tb --seed $(XCHECK_SEED) --threads 4 -f
