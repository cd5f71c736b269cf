# ------------------------------------------------------------------------------
# Makefile : build, layout and checks of trm
# ------------------------------------------------------------------------------
# Every output lies under BUILD. A stage is redone when the content of its
# inputs changes: each stage has a stamp file holding the hashes of its inputs,
# and the stamp is rewritten (and so becomes newer) only when they differ.

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c
BUILD       ?= build
TRM         := $(BUILD)/trm

.DEFAULT_GOAL := all

include tools/tools.mk
include tools/checks-tools.mk
include scripts/checks.mk

design_key   = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open("design.json"))$(1)))')
TOP         ?= trm
RTL_FILES   ?= $(call design_key,["files"])
BENCH_TOP   ?= $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES ?= $(call design_key,["bench"]["files"])
BENCH_INC   ?= $(call design_key,["bench"]["inc"])
FUNC_SDC    := constraints/trm_func.sdc
SHIFT_SDC   := constraints/trm_shift.sdc

LAYOUT_DIR  := $(TRM)/layout
RESULTS     := $(LAYOUT_DIR)/results/asap7/trm/base
NETLIST     := $(TRM)/synth/$(TOP).v
PLACED_DEF  := $(RESULTS)/3_place.def
ECO_RESULTS := $(LAYOUT_DIR)/results/asap7/trm/eco
# The layout that the views, the own checks and the sign-off read: the ECO
# stage's when it repaired anything, the routed one otherwise.
FINAL_DIR   := $(TRM)/final
FLOOR_DEF   := $(RESULTS)/2_floorplan.def

# $(call stamp,FILE,INPUTS): FILE holds the hashes of INPUTS, renewed on change.
define stamp
mkdir -p $(dir $(1))
sha256sum $(2) > $(1).new
if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: all synth floorplan place place-report cts route final eco views views-commit views-selftest picture feed-points \
        sim model equiv early \
        check-floorplan check-floorplan-selftest ci signoff clean FORCE
all: place

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
SYNTH_INPUTS := $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk

$(TRM)/synth.sha: FORCE
	@$(call stamp,$@,$(SYNTH_INPUTS))

$(NETLIST): $(TRM)/synth.sha
	$(call synthesize,$(TOP),$(RTL_FILES),$(FUNC_SDC),$(TRM)/synth)

synth: $(NETLIST)

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------
FLOORPLAN_INPUTS := $(NETLIST) $(FUNC_SDC) flow/config.mk flow/sdc_check.tcl flow/outline.tcl \
                    flow/pins.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/macro_check.tcl \
                    flow/spare_cells.tcl flow/pdn.tcl flow/pdn_check.tcl tools/tools.mk
PLACE_INPUTS     := $(TRM)/floorplan.sha flow/scan_stitch.tcl flow/place_check.tcl
CTS_INPUTS       := $(TRM)/place.sha flow/cts.tcl flow/post_cts.tcl flow/scan_order.tcl flow/reports.tcl
ROUTE_INPUTS     := $(TRM)/cts.sha flow/global_route.tcl
FINAL_INPUTS     := $(TRM)/route.sha flow/final_report.tcl
ECO_INPUTS       := $(TRM)/final.sha flow/eco.tcl
VIEWS_INPUTS     := $(TRM)/eco.sha flow/views.tcl scripts/sram_clock_table.tcl scripts/lef_check.py scripts/view_header \
                    $(FUNC_SDC) $(SHIFT_SDC)

# Stages after placement run at a fixed thread count, so that they repeat.
LAYOUT_THREADS   := 6
$(TRM)/cts.done $(TRM)/route.done $(TRM)/final.done $(TRM)/eco.done $(TRM)/views.done: private THREADS = $(LAYOUT_THREADS)

$(TRM)/floorplan.sha: $(NETLIST) FORCE
	@$(call stamp,$@,$(FLOORPLAN_INPUTS))
$(TRM)/place.sha: $(TRM)/floorplan.sha FORCE
	@$(call stamp,$@,$(PLACE_INPUTS))
$(TRM)/cts.sha: $(TRM)/place.sha FORCE
	@$(call stamp,$@,$(CTS_INPUTS))
$(TRM)/route.sha: $(TRM)/cts.sha FORCE
	@$(call stamp,$@,$(ROUTE_INPUTS))
$(TRM)/final.sha: $(TRM)/route.sha FORCE
	@$(call stamp,$@,$(FINAL_INPUTS))
$(TRM)/eco.sha: $(TRM)/final.sha FORCE
	@$(call stamp,$@,$(ECO_INPUTS))
$(TRM)/views.sha: $(TRM)/eco.sha FORCE
	@$(call stamp,$@,$(VIEWS_INPUTS))

$(TRM)/floorplan.done: $(TRM)/floorplan.sha
	$(call layout,$(LAYOUT_DIR),$(NETLIST),do-yosys do-1_synth do-floorplan) > $(TRM)/floorplan.log 2>&1 \
	    || { grep -E 'Error|error' $(TRM)/floorplan.log | tail -5; exit 1; }
	grep -E '^(outline|scan_swap|macro_check):' $(TRM)/floorplan.log
	touch $@
$(TRM)/place.done: $(TRM)/place.sha $(TRM)/floorplan.done
	$(call layout,$(LAYOUT_DIR),$(NETLIST),do-place) > $(TRM)/place.log 2>&1 \
	    || { grep -E 'Error|error' $(TRM)/place.log | tail -5; exit 1; }
	touch $@
$(TRM)/cts.done: $(TRM)/cts.sha $(TRM)/place.done
	$(call layout,$(LAYOUT_DIR),$(NETLIST),do-cts) > $(TRM)/cts.log 2>&1 \
	    || { grep -E 'Error|error' $(TRM)/cts.log | tail -5; exit 1; }
	touch $@
$(TRM)/route.done: $(TRM)/route.sha $(TRM)/cts.done
	$(call layout,$(LAYOUT_DIR),$(NETLIST),do-route) > $(TRM)/route.log 2>&1 \
	    || { grep -E 'Error|error' $(TRM)/route.log | tail -5; exit 1; }
	$(call layout_def,$(RESULTS)/5_route.odb,$(RESULTS)/5_route.def)
	touch $@
$(TRM)/final.done: $(TRM)/final.sha $(TRM)/route.done
	$(call layout,$(LAYOUT_DIR),$(NETLIST),do-final do-gds) > $(TRM)/final.log 2>&1 \
	    || { grep -E 'Error|error' $(TRM)/final.log | tail -5; exit 1; }
	$(call layout_def,$(RESULTS)/6_final.odb,$(RESULTS)/6_final.def)
	touch $@
$(TRM)/eco.done: $(TRM)/eco.sha $(TRM)/final.done
	rm -rf $(ECO_RESULTS) $(FINAL_DIR)
	mkdir -p $(ECO_RESULTS) $(FINAL_DIR)
	ECO_RESULTS_DIR=$(abspath $(ECO_RESULTS)) \
	$(call layout,$(LAYOUT_DIR),$(NETLIST),run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=7_eco) \
	    > $(TRM)/eco.log 2>&1 || { grep -E 'Error|error' $(TRM)/eco.log | tail -5; exit 1; }
	grep '^eco:' $(TRM)/eco.log
	@# A repaired layout passes the final report and the GDS merge as a flow
	@# variant of its own, and becomes the final layout.
	if grep -q '^eco: .* repaired' $(TRM)/eco.log; then \
	    $(call layout,$(LAYOUT_DIR),$(NETLIST),FLOW_VARIANT=eco do-6_report do-gds) > $(TRM)/eco_final.log 2>&1 \
	        || { grep -E 'Error|error' $(TRM)/eco_final.log | tail -5; exit 1; }; \
	    $(call layout_def,$(ECO_RESULTS)/6_final.odb,$(ECO_RESULTS)/6_final.def); \
	    source=$(ECO_RESULTS); \
	else \
	    source=$(RESULTS); \
	fi; \
	for kind in odb def v spef sdc gds; do cp $$source/6_final.$$kind $(FINAL_DIR)/trm.$$kind; done; \
	echo "$$source" > $(FINAL_DIR)/source; \
	echo "eco: the final layout is $$source/6_final"
	touch $@

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# GDS, LEF abstract, netlist, SPEF, the SDC of each mode, a Liberty timing
# model for each corner and the SRAM clock report of the slow and fast
# corners, each corner in a session of its own. The abstract's pin sides,
# layers and blockages are then checked.
VIEWS_DIR  := $(TRM)/views
VIEW_SETS  := abstract shift slow fast typical
VIEW_CHECK := scripts/lef_check.py
# The views that chip integration is given and that are kept under version
# control. GDS, netlist and SPEF stay in the build.
VIEW_FILES := trm.lef trm_slow.lib trm_fast.lib trm_typical.lib trm_func.sdc trm_shift.sdc \
              trm_sram_clock_slow.rpt trm_sram_clock_fast.rpt trm_spare_cells.txt

$(TRM)/views.done: $(TRM)/views.sha $(TRM)/eco.done
	rm -rf $(VIEWS_DIR)
	for set in $(VIEW_SETS); do \
	    corners=$$(case $$set in abstract|shift) echo slow ;; *) echo $$set ;; esac); \
	    VIEW_SET=$$set VIEW_DIR=$(abspath $(VIEWS_DIR)) VIEW_ODB=$(abspath $(FINAL_DIR))/trm.odb \
	    VIEW_SHIFT_SDC=$(abspath $(SHIFT_SDC)) VIEW_SCRIPTS=$(abspath scripts) \
	    $(call layout,$(LAYOUT_DIR),$(NETLIST),run RUN_SCRIPT=$(abspath flow/views.tcl) \
	        RUN_LOG_NAME_STEM=8_views_$$set CORNERS="$$corners" \
	        TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)') > $(TRM)/views_$$set.log 2>&1 \
	        || { grep -E 'Error|error' $(TRM)/views_$$set.log | tail -5; exit 1; }; \
	    grep '^views:' $(TRM)/views_$$set.log; \
	done
	cp $(FINAL_DIR)/trm.gds $(VIEWS_DIR)/trm.gds
	scripts/view_header $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES))
	$(VIEW_CHECK) $(VIEWS_DIR)/trm.lef $(VIEWS_DIR)/trm.v
	ls $(VIEWS_DIR)
	touch $@

views: $(TRM)/views.done

# The committed views are renewed from a build with this target, and the
# sign-off's rebuilt check then holds every later build to them.
views-commit: $(TRM)/views.done
	mkdir -p views
	cp $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES)) views/

# The abstract check must fail on an abstract with misplaced pins.
views-selftest:
	@mkdir -p $(TRM); \
	if $(VIEW_CHECK) tests/cases/lef_bad.lef > $(TRM)/lef_check_bad.log 2>&1; then \
	    echo "lef_check passed a bad abstract"; exit 1; \
	elif grep -q 'lef_check: FAIL' $(TRM)/lef_check_bad.log; then \
	    echo "lef_check failed the bad abstract, as it must: $$(grep -m 1 'lef_check: FAIL' $(TRM)/lef_check_bad.log)"; \
	else \
	    echo "lef_check stopped without a verdict"; tail -5 $(TRM)/lef_check_bad.log; exit 1; \
	fi

# Layout picture of the README, from the routed DEF. PICTURE_RUN names the
# run that built the layout, and the picture says so.
PICTURE_PNG  ?= doc/img/trm_routed.png
PICTURE_LEFS  = $(foreach lef,asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a \
                asap7sc7p5t_28_SL_1x_220121a fakeram7_256x34 fakeram_256x64 fakeregfile_128x64 \
                fakeram7_64x256,$(PLATFORM_DIR)/lef/$(lef).lef)

picture: $(TRM)/eco.done
	@[ -n "$(PICTURE_RUN)" ] || { echo "picture: name the run that built the layout (PICTURE_RUN='run 09')"; exit 1; }
	python3 scripts/block_picture.py $(FINAL_DIR)/trm.def $(PICTURE_PNG) \
	    "trm, routed layout of $(PICTURE_RUN)" $(PICTURE_LEFS)

# The IR drop analysis's feed points follow the M7 supply pins of the
# floorplan. The generated file is committed, so this is rerun after a change
# of the power grid.
feed-points: $(TRM)/floorplan.done
	scripts/feed_points.py $(FLOOR_DEF) signoff/trm.power.toml

floorplan: $(TRM)/floorplan.done
place:     $(TRM)/place.done
cts:       $(TRM)/cts.done
route:     $(TRM)/route.done
final:     $(TRM)/final.done
eco:       $(TRM)/eco.done

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
equiv: $(TRM)/place.done
	$(call equivalence,$(TOP),$(RTL_FILES),$(RESULTS)/3_place.odb,$(TRM)/synth/stages,$(TRM)/equiv)

early: $(TRM)/place.done
	signoff run signoff/trm.toml --early $(PLACED_DEF)

CHECK_FLOORPLAN = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: $(TRM)/place.done
	FLOORPLAN_DEF=$(FLOOR_DEF) PLACED_DEF=$(PLACED_DEF) FLOW_CONFIG=flow/config.mk $(CHECK_FLOORPLAN)

# The check must fail on a layout that breaks the floorplan targets.
check-floorplan-selftest:
	@if FLOORPLAN_DEF=tests/cases/floorplan_bad.def PLACED_DEF=tests/cases/floorplan_bad.def \
	    FLOW_CONFIG=tests/cases/floorplan_bad.mk $(CHECK_FLOORPLAN); then \
	    echo "check_floorplan passed a bad layout"; exit 1; \
	else \
	    echo "check_floorplan failed the bad layout, as it must"; \
	fi

# ------------------------------------------------------------------------------
# Simulation and models
# ------------------------------------------------------------------------------
SIM_DIR   := $(TRM)/sim
PLUSARGS  := $(shell python3 -c 'import json; print("\n".join(a.replace(" ", "%20") for a in json.load(open("design.json"))["bench"]["plusargs"]))')

# The clock gate wrapper instantiates a kit cell, whose model is the kit's.
KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

$(SIM_DIR)/$(BENCH_TOP): $(RTL_FILES) $(BENCH_FILES)
	mkdir -p $(SIM_DIR)
	$(call verilate,$(BENCH_TOP),$(KIT_CELL_MODELS) $(RTL_FILES) $(BENCH_FILES),$(BENCH_INC),$(SIM_DIR))

place-report: $(TRM)/place.done
	$(call layout,$(LAYOUT_DIR),$(NETLIST),run RUN_SCRIPT=$(abspath flow/place_report.tcl) RUN_LOG_NAME_STEM=3_report) \
	    > $(TRM)/place_report.log 2>&1 || { tail -20 $(TRM)/place_report.log; exit 1; }
	grep -E '^(placed|core) ' $(TRM)/place_report.log

sim: $(SIM_DIR)/$(BENCH_TOP)
	@failed=0; \
	for run in $(PLUSARGS); do \
	    args=$${run//%20/ }; \
	    log=$(SIM_DIR)/$$(echo $$args | tr -c 'A-Za-z0-9=\n' '_').log; \
	    status=0; $(SIM_DIR)/$(BENCH_TOP) $$args +period_ns=1.25 > $$log 2>&1 || status=$$?; \
	    if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then echo "pass  $$args"; \
	    else echo "FAIL  $$args ($$log)"; failed=1; fi; \
	done; exit $$failed

model:
	$(MAKE) -C model

# ------------------------------------------------------------------------------
# Metal-only ECO procedure
# ------------------------------------------------------------------------------
# A metal-only ECO of a release starts from the release's final layout, which
# the digest check holds to the committed digest, and uses the spare cells of
# the spare list in views/. ECO_NETLIST names the synthesis of the patched
# RTL, and ECO_DEF the ECO's final DEF.
ECO_WORK     := $(BUILD)/metal_eco
START_DIGEST := eco/start_def.sha256
ECO_NETLIST  ?=
ECO_DEF      ?=

.PHONY: eco-start eco-start-selftest eco-digest eco-compare eco-changes

# $(call start_check,DEF): passes when DEF's digest is the release's.
define start_check
expected=$$(grep -v '^#' $(START_DIGEST) | awk 'NF {print $$1; exit}'); \
actual=$$(sha256sum < $(1) | awk '{print $$1}'); \
if [ -n "$$expected" ] && [ "$$expected" = "$$actual" ]; then \
    echo "eco-start: PASS $(1) equals the release's final DEF ($$actual)"; \
else \
    echo "eco-start: FAIL $(1) ($$actual) differs from the release's final DEF ($$expected)"; exit 1; \
fi
endef

eco-start: $(TRM)/eco.done
	@$(call start_check,$(FINAL_DIR)/trm.def)

# The start check must fail on a DEF with one changed line.
eco-start-selftest: $(TRM)/eco.done
	@mkdir -p $(ECO_WORK)/selftest
	@sed '0,/^DESIGN trm ;/s//DESIGN trm_changed ;/' $(FINAL_DIR)/trm.def > $(ECO_WORK)/selftest/changed.def
	@if ( $(call start_check,$(ECO_WORK)/selftest/changed.def) ) > $(ECO_WORK)/selftest/start.log 2>&1; then \
	    echo "eco-start passed a changed DEF"; exit 1; \
	elif grep -q 'eco-start: FAIL' $(ECO_WORK)/selftest/start.log; then \
	    echo "eco-start failed the changed DEF, as it must"; cat $(ECO_WORK)/selftest/start.log; \
	else \
	    echo "eco-start stopped without a verdict"; tail -5 $(ECO_WORK)/selftest/start.log; exit 1; \
	fi

# The committed digest is renewed from the build of a release with this
# target. RELEASE names the release and the runs that signed it off.
eco-digest: $(TRM)/eco.done
	@[ -n "$(RELEASE)" ] || { echo "eco-digest: name the release (RELEASE='1.4, runs 23 and 24')"; exit 1; }
	{ echo "# Digest (SHA-256) of the final DEF of release $(RELEASE)."; \
	  echo "# Generated by 'make eco-digest'. A metal-only ECO starts only from a layout with this digest."; \
	  echo "$$(sha256sum < $(FINAL_DIR)/trm.def | awk '{print $$1}')  trm.def"; } > $(START_DIGEST)
	cat $(START_DIGEST)

# Registers whose next state differs between the release and ECO_NETLIST.
eco-compare: $(NETLIST)
	@[ -n "$(ECO_NETLIST)" ] || { echo "eco-compare: name the patched synthesis (ECO_NETLIST=...)"; exit 1; }
	mkdir -p $(ECO_WORK)
	python3 eco/compare_netlists.py $(NETLIST) $(ECO_NETLIST) $(ECO_WORK)/compare.txt > $(ECO_WORK)/compare.log 2>&1 \
	    || { tail -5 $(ECO_WORK)/compare.log; exit 1; }
	sed -n '/^changed/,$$p' $(ECO_WORK)/compare.txt

# Cells, nets and layers that ECO_DEF changed against the release.
eco-changes: $(TRM)/eco.done
	@[ -n "$(ECO_DEF)" ] || { echo "eco-changes: name the ECO's final DEF (ECO_DEF=...)"; exit 1; }
	mkdir -p $(ECO_WORK)
	python3 eco/def_changes.py $(FINAL_DIR)/trm.def $(ECO_DEF) $(ECO_WORK)/def_changes.txt

# ------------------------------------------------------------------------------
# Continuous integration and sign-off
# ------------------------------------------------------------------------------
ci:
	bash .ci/run

# The sign-off and the own checks read the final layout of the ECO stage.
# Every own check runs, even after the sign-off or another check has failed,
# and any failure fails the target. SIGNOFF_ARGS=--record renews
# runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff: eco views
	@status=0; \
	signoff run signoff/trm.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	exit $$status

clean:
	rm -rf $(TRM)
