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
# Revision 3 (release 1.5): ECO on the final layout of release 1.4
# ------------------------------------------------------------------------------
# The RTL and testbench patches are applied to a copy of rtl/ and tb/, which
# is simulated and synthesized with the release's script. The plan finds the
# nets of the release layout that the change takes over (eco/rev3_plan.py for
# the demotion cancel and the fetch withdrawal, eco/cone_plan.py for the two
# register port flops), and eco/rev3_layout.tcl makes it on a copy of the
# release's final database, which must equal the released one.
REV3          := $(BUILD)/rev3
REV3_SRC      := $(REV3)/src
REV3_DESIGN   := $(REV3)/design.json
REV3_NETLIST  := $(REV3)/synth/$(TOP).v
REV3_RTL      := $(addprefix $(REV3_SRC)/,$(RTL_FILES))
REV3_BENCH    := $(addprefix $(REV3_SRC)/,$(BENCH_FILES))
REV3_RESULTS  := $(LAYOUT_DIR)/results/asap7/trm/rev3
REV3_FINAL    := $(REV3)/final
REV3_VIEWS    := $(REV3)/views
REV3_PATCHES  := eco/rev3_rtl.patch eco/rev3_tb.patch
REV3_SIM_DIR  := $(REV3)/sim
REV3_PROBE    := $(REV3)/probe
REV3_REGISTERS := u_regs.request_q,u_regs.ack_q

.PHONY: signoff-rev3 rev3-src rev3-sim rev3-sim-release rev3-synth rev3-plan rev3 rev3-views rev3-views-commit \
        rev3-picture rev3-checks

$(REV3)/src.sha: FORCE
	@$(call stamp,$@,$(REV3_PATCHES) $(RTL_FILES) $(BENCH_FILES) design.json)

$(REV3)/src.done: $(REV3)/src.sha
	rm -rf $(REV3_SRC)
	mkdir -p $(REV3_SRC)
	cp -r rtl tb $(REV3_SRC)/
	for patch in $(REV3_PATCHES); do patch -s -p1 -d $(REV3_SRC) < $$patch; done
	python3 -c 'import json; d = json.load(open("design.json")); \
	    d["files"] = ["$(REV3_SRC)/" + f for f in d["files"]]; \
	    d["bench"]["files"] = ["$(REV3_SRC)/" + f for f in d["bench"]["files"]]; \
	    json.dump(d, open("$(REV3_DESIGN)", "w"), indent=2)'
	touch $@

rev3-src: $(REV3)/src.done

$(REV3_SIM_DIR)/$(BENCH_TOP): $(REV3)/src.done
	mkdir -p $(REV3_SIM_DIR)
	$(call verilate,$(BENCH_TOP),$(KIT_CELL_MODELS) $(REV3_RTL) $(REV3_BENCH),$(BENCH_INC),$(REV3_SIM_DIR))

# $(call bench_runs,BINARY,LOG DIR): every run of design.json, with its time.
define bench_runs
failed=0; start=$$(date +%s.%N); \
for run in $(PLUSARGS); do \
    args=$${run//%20/ }; \
    log=$(2)/$$(echo $$args | tr -c 'A-Za-z0-9=\n' '_').log; \
    status=0; $(1) $$args +period_ns=1.25 > $$log 2>&1 || status=$$?; \
    if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then echo "pass  $$args"; \
    else echo "FAIL  $$args: $$(grep -m 1 'BENCH FAIL' $$log || tail -1 $$log)"; failed=$$((failed + 1)); fi; \
done; \
echo "runs took $$(echo "$$(date +%s.%N) - $$start" | bc) s"
endef

# The patched bench, every run of design.json.
rev3-sim: $(REV3_SIM_DIR)/$(BENCH_TOP)
	@$(call bench_runs,$(REV3_SIM_DIR)/$(BENCH_TOP),$(REV3_SIM_DIR)); \
	if [ $$failed -gt 0 ]; then echo "rev3-sim: $$failed runs fail"; exit 1; fi

# The patched bench on release 1.4's RTL must fail: its new cases show the
# three faults.
REV3_OLD_SRC := $(REV3)/release-src

rev3-sim-release: $(REV3)/src.done
	rm -rf $(REV3_OLD_SRC) $(REV3)/release-sim
	mkdir -p $(REV3_OLD_SRC) $(REV3)/release-sim
	cp -r rtl $(REV3_OLD_SRC)/
	cp -r $(REV3_SRC)/tb $(REV3_OLD_SRC)/
	$(call verilate,$(BENCH_TOP),$(KIT_CELL_MODELS) $(addprefix $(REV3_OLD_SRC)/,$(RTL_FILES)) \
	    $(addprefix $(REV3_OLD_SRC)/,$(BENCH_FILES)),$(BENCH_INC),$(REV3)/release-sim)
	@$(call bench_runs,$(REV3)/release-sim/$(BENCH_TOP),$(REV3)/release-sim); \
	if [ $$failed -gt 0 ]; then echo "rev3-sim-release: $$failed runs fail on release 1.4's RTL, as they must"; \
	else echo "rev3-sim-release: FAIL the patched bench passed on release 1.4's RTL"; exit 1; fi

$(REV3)/synth.sha: $(REV3)/src.done FORCE
	@$(call stamp,$@,$(REV3_RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk)

$(REV3_NETLIST): $(REV3)/synth.sha
	$(call synthesize,$(TOP),$(REV3_RTL),$(FUNC_SDC),$(REV3)/synth)

rev3-synth: $(REV3_NETLIST)

# Generic single-bit netlist of the release RTL with the plan's probe wires.
$(REV3_PROBE)/generic.json: $(RTL_FILES) eco/rev3_probe.patch eco/blackboxes.v
	rm -rf $(REV3_PROBE)
	mkdir -p $(REV3_PROBE)
	cp -r rtl $(REV3_PROBE)/
	patch -s -p1 -d $(REV3_PROBE) < eco/rev3_probe.patch
	yosys -q -l $(REV3_PROBE)/yosys.log -p "read_slang --empty-blackboxes --top $(TOP) eco/blackboxes.v \
	    $(addprefix $(REV3_PROBE)/,$(RTL_FILES)); hierarchy -top $(TOP); proc; flatten; memory_map; opt_clean; \
	    techmap; opt_clean; write_json $@" > /dev/null

$(REV3)/plan.done: $(REV3_PROBE)/generic.json $(REV3_NETLIST) $(TRM)/eco.done eco/rev3_plan.py eco/cone_plan.py \
                   eco/compare_netlists.py
	@$(call start_check,$(FINAL_DIR)/trm.def)
	python3 eco/rev3_plan.py $(REV3_PROBE)/generic.json $(FINAL_DIR)/trm.v $(REV3_NETLIST) $(REV3)/plan_cancel_fetch.txt \
	    --skip=$(REV3_REGISTERS)
	python3 eco/compare_netlists.py $(NETLIST) $(REV3_NETLIST) $(REV3)/compare.txt > $(REV3)/compare.log 2>&1 \
	    || { tail -5 $(REV3)/compare.log; exit 1; }
	python3 eco/cone_plan.py $(NETLIST) $(REV3_NETLIST) $(FINAL_DIR)/trm.v $(REV3)/plan_registers.txt \
	    $(REV3)/compare.txt --only=$(REV3_REGISTERS)
	touch $@

rev3-plan: $(REV3)/plan.done

$(REV3)/layout.sha: $(REV3)/plan.done FORCE
	@$(call stamp,$@,$(START_DIGEST) eco/rev3_layout.tcl flow/reports.tcl flow/config.mk \
	    $(REV3)/plan_cancel_fetch.txt $(REV3)/plan_registers.txt $(FINAL_DIR)/trm.def)

$(REV3)/layout.done: $(REV3)/layout.sha
	@$(call start_check,$(FINAL_DIR)/trm.def)
	rm -rf $(REV3_RESULTS) $(REV3_FINAL)
	mkdir -p $(REV3_RESULTS) $(REV3_FINAL)
	cp $(FINAL_DIR)/trm.odb $(REV3_RESULTS)/6_0_start.odb
	cp $(FINAL_DIR)/trm.sdc $(REV3_RESULTS)/6_0_start.sdc
	ECO_REPORTS_TCL=$(abspath flow/reports.tcl) ECO_CHANGE_LIST=$(abspath $(REV3))/changes.txt \
	ECO_PLANS="$(abspath $(REV3))/plan_cancel_fetch.txt $(abspath $(REV3))/plan_registers.txt" \
	$(call layout,$(LAYOUT_DIR),$(NETLIST),FLOW_VARIANT=rev3 run RUN_SCRIPT=$(abspath eco/rev3_layout.tcl) \
	    RUN_LOG_NAME_STEM=9_rev3) > $(REV3)/layout.log 2>&1 || { grep -E 'Error|error' $(REV3)/layout.log | tail -5; exit 1; }
	grep -E '^(rev3_layout:|start |routed |rev3 )' $(REV3)/layout.log
	$(call layout,$(LAYOUT_DIR),$(NETLIST),FLOW_VARIANT=rev3 do-6_report do-gds) > $(REV3)/final.log 2>&1 \
	    || { grep -E 'Error|error' $(REV3)/final.log | tail -5; exit 1; }
	$(call layout_def,$(REV3_RESULTS)/6_final.odb,$(REV3_RESULTS)/6_final.def)
	for kind in odb def v spef sdc gds; do cp $(REV3_RESULTS)/6_final.$$kind $(REV3_FINAL)/trm.$$kind; done
	grep -E '^(rewire|cell |start cells|nets rerouted|hold delay)' $(REV3)/changes.txt | cut -c1-160
	touch $@

rev3: $(REV3)/layout.done

# What the ECO changed against its start: cells, nets and layers.
$(REV3)/def_changes.txt: $(REV3)/layout.done eco/def_changes.py
	python3 eco/def_changes.py $(FINAL_DIR)/trm.def $(REV3_FINAL)/trm.def $@

# Hand-off views of revision 3, as those of the release.
$(REV3)/views.sha: $(REV3)/layout.done FORCE
	@$(call stamp,$@,$(REV3_FINAL)/trm.odb flow/views.tcl scripts/sram_clock_table.tcl scripts/lef_check.py \
	    scripts/view_header $(FUNC_SDC) $(SHIFT_SDC))

$(REV3)/views.done: $(REV3)/views.sha $(REV3)/def_changes.txt
	rm -rf $(REV3_VIEWS)
	for set in $(VIEW_SETS); do \
	    corners=$$(case $$set in abstract|shift) echo slow ;; *) echo $$set ;; esac); \
	    VIEW_SET=$$set VIEW_DIR=$(abspath $(REV3_VIEWS)) VIEW_ODB=$(abspath $(REV3_FINAL))/trm.odb \
	    VIEW_SHIFT_SDC=$(abspath $(SHIFT_SDC)) VIEW_SCRIPTS=$(abspath scripts) \
	    $(call layout,$(LAYOUT_DIR),$(NETLIST),FLOW_VARIANT=rev3 run RUN_SCRIPT=$(abspath flow/views.tcl) \
	        RUN_LOG_NAME_STEM=10_views_$$set CORNERS="$$corners" \
	        TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)') > $(REV3)/views_$$set.log 2>&1 \
	        || { grep -E 'Error|error' $(REV3)/views_$$set.log | tail -5; exit 1; }; \
	    grep '^views:' $(REV3)/views_$$set.log; \
	done
	cp $(REV3_FINAL)/trm.gds $(REV3_VIEWS)/trm.gds
	VIEW_NOTE="Generated by 'make rev3-views' (flow/views.tcl) from the final layout of trm revision 3." \
	    scripts/view_header $(addprefix $(REV3_VIEWS)/,$(VIEW_FILES))
	$(VIEW_CHECK) $(REV3_VIEWS)/trm.lef $(REV3_VIEWS)/trm.v
	touch $@

rev3-views: $(REV3)/views.done

rev3-views-commit: $(REV3)/views.done
	mkdir -p views/rev3
	cp $(addprefix $(REV3_VIEWS)/,$(VIEW_FILES)) views/rev3/

# The ECO routes only the nets whose pins changed, so its overflow is that
# of a global route of its final placement, which may not exceed the same
# route's figure on release 1.4's final placement.
$(REV3)/overflow.done: $(REV3)/layout.done eco/route_overflow.tcl
	variant=$$(basename $$(cat $(FINAL_DIR)/source)); \
	$(call layout,$(LAYOUT_DIR),$(NETLIST),FLOW_VARIANT=$$variant run RUN_SCRIPT=$(abspath eco/route_overflow.tcl) \
	    RUN_LOG_NAME_STEM=11_overflow) > $(REV3)/overflow_release.log 2>&1 \
	    || { grep -E 'Error|error' $(REV3)/overflow_release.log | tail -5; exit 1; }
	$(call layout,$(LAYOUT_DIR),$(NETLIST),FLOW_VARIANT=rev3 run RUN_SCRIPT=$(abspath eco/route_overflow.tcl) \
	    RUN_LOG_NAME_STEM=11_overflow) > $(REV3)/overflow.log 2>&1 \
	    || { grep -E 'Error|error' $(REV3)/overflow.log | tail -5; exit 1; }
	grep -h 'GRT-9010' $(REV3)/overflow_release.log $(REV3)/overflow.log
	touch $@

# The own checks on the layout of revision 3, with the patched sources.
rev3-checks: $(REV3)/views.done $(REV3)/overflow.done
	@release=$$($(call route_overflow,$(REV3)/overflow_release.log)); \
	[ -n "$$release" ] || { echo "route_overflow: FAIL no overflow figure in $(REV3)/overflow_release.log"; exit 1; }; \
	$(MAKE) --no-print-directory -k checks CHECK_FINAL=$(REV3_FINAL) CHECK_DIR=$(BUILD)/checks-rev3 \
	    CHECK_DESIGN=$(REV3_DESIGN) ROUTE_LOG=$(REV3)/overflow.log OVERFLOW_MAX=$$release

rev3-picture: $(REV3)/views.done
	@[ -n "$(PICTURE_RUN)" ] || { echo "rev3-picture: name the run that built the layout (PICTURE_RUN='run 50')"; exit 1; }
	python3 scripts/block_picture.py $(REV3_FINAL)/trm.def doc/img/trm_rev3_routed.png \
	    "trm revision 3, routed layout of $(PICTURE_RUN)" $(PICTURE_LEFS)

# ------------------------------------------------------------------------------
# Continuous integration and sign-off
# ------------------------------------------------------------------------------
ci:
	bash .ci/run

# The sign-off and the own checks read the final layout of the ECO stage,
# first release 1.4's, then revision 3's. Every own check runs, even after the
# sign-off or another check has failed, and any failure fails the target.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff: eco views rev3-views
	@status=0; \
	signoff run signoff/trm.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	$(MAKE) --no-print-directory signoff-rev3 || status=1; \
	exit $$status

# Revision 3 alone, on a start that the digest check holds to release 1.4.
signoff-rev3: rev3-views
	@status=0; \
	$(MAKE) --no-print-directory eco-start-selftest || status=1; \
	$(MAKE) --no-print-directory rev3-sim-release || status=1; \
	signoff run signoff/trm_rev3.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory rev3-checks || status=1; \
	exit $$status

clean:
	rm -rf $(TRM)
