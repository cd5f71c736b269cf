# ------------------------------------------------------------------------------
# tools.mk : synthesis, layout, simulation and equivalence commands
# ------------------------------------------------------------------------------
# Included by the top Makefile. Every command and option of gatesyn, laypnr,
# poppy and eqcheck stands here; the Makefile names only the variables.

THREADS       ?= 8
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7

# Top parameters as NAME=VALUE words (REPLAY_DEPTH=8), for synthesis and the
# equivalence reference alike. Empty keeps the RTL's defaults.
PARAMETERS    ?=

# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------
SYNTH_EXE     := gatesyn
PNR_EXE       := /usr/local/bin/laypnr
SIM4_EXE      := poppy
EQUIV_EXE     := eqcheck
VERILATOR_EXE := verilator

# Every command that the build runs, for CI's check of the machine
REQUIRED_TOOLS := signoff $(SYNTH_EXE) $(PNR_EXE) $(SIM4_EXE) $(EQUIV_EXE) openroad $(VERILATOR_EXE)

.PHONY: check-tools
check-tools:
	@status=0; for tool in $(REQUIRED_TOOLS); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; status=1; }; \
	done; exit $$status

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# $(call synthesize,TOP,RTL FILES,SDC,OUT DIR): netlist OUT/trm.v, stages and
# hints for the equivalence check in OUT/stages, reports in OUT/reports.
define synthesize
rm -rf $(4)/stages
mkdir -p $(4)/stages $(4)/reports
TRM_TOP=$(1) TRM_RTL="$(abspath $(2))" TRM_SDC=$(abspath $(3)) \
TRM_NETLIST=$(abspath $(4))/$(1).v TRM_STAGES=$(abspath $(4))/stages \
TRM_REPORTS=$(abspath $(4))/reports TRM_THREADS=$(THREADS) TRM_PARAMETERS="$(PARAMETERS)" \
$(SYNTH_EXE) tools/synth.tcl > $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; exit 1; }
grep -E '^(cells|registers|area|worst slack)' $(4)/synth.log
endef

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# $(call layout,WORK DIR,NETLIST,TARGETS): the layout flow's make targets.
define layout
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(1)) \
    SYNTH_NETLIST_FILES=$(abspath $(2)) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
    $(3)
endef

# $(call layout_def,ODB,DEF): a DEF of a saved layout.
define layout_def
ODB=$(abspath $(1)) DEF=$(abspath $(2)) $(PNR_EXE) -exit tools/write_def.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
# $(call verilate,TOP,FILES,INCLUDES,OUT DIR): the bench as a Verilator binary.
define verilate
$(VERILATOR_EXE) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --timescale 1ns/1ps -j $(THREADS) --top-module $(1) $(addprefix -I,$(3)) -Mdir $(4) -o $(1) $(2) > $(4).log 2>&1 || { tail -30 $(4).log; exit 1; }
endef

# $(call simulate4,TOP,FILE LIST,SEED): a four-state run of the bench. The
# epoch flop has no reset, so it alone starts from a random two-state value,
# as the hardware powers up.
define simulate4
$(SIM4_EXE) sim --two-state=random:$(3) --two-state-module trm_epoch --top $(1) --seed $(3) -f $(2)
endef

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
# $(call equivalence,TOP,RTL FILES,ODB,STAGES,WORK DIR): the layout's netlist
# against the RTL, in functional mode, without the scan outputs.
define equivalence
TOP=$(1) RTL="$(abspath $(2))" ODB=$(abspath $(3)) STAGES=$(abspath $(4)) \
WORK=$(abspath $(5)) THREADS=$(THREADS) PARAMETERS="$(PARAMETERS)" PNR_EXE=$(PNR_EXE) SYNTH_EXE=$(SYNTH_EXE) \
EQUIV_EXE=$(EQUIV_EXE) PLATFORM_DIR=$(PLATFORM_DIR) bash tools/equiv.sh
endef
