# ------------------------------------------------------------------------------
# checks.mk : the project's own checks beside the sign-off
# ------------------------------------------------------------------------------
# Included by the top Makefile after tools/checks-tools.mk. Each check prints
# a PASS or FAIL line for each of its limits, with the figure, and fails the
# target on a miss.

CHECK_DIR     ?= build/checks
CHECK_FINAL   ?= build/trm/final
CHECK_NETLIST ?= $(CHECK_FINAL)/trm.v
CHECK_DEF     ?= $(CHECK_FINAL)/trm.def
CHECK_SPEF    ?= $(CHECK_FINAL)/trm.spef
CHECK_SDC     ?= constraints/trm_func.sdc

# The kit has one set of extraction rules, so one SPEF serves every corner.
CHECK_LAYOUT   = CHECK_DEF=$(CHECK_DEF) CHECK_SDC=$(CHECK_SDC) CHECK_SPEF=$(CHECK_SPEF)
CHECK_OPENROAD = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

.PHONY: check-scan check-x check-gates check-sram-clock check-clock check-cells check-hold-buffers \
        check-scan-chains check-overflow check-power report-idle-clock checks check-selftest

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
check-scan:
	scripts/scan_shift_sim --netlist $(CHECK_NETLIST) --work $(CHECK_DIR)/scan

check-x:
	XCHECK_SIM="$(XCHECK_SIM)" scripts/xcheck $(CHECK_DIR)/xcheck $(CHECK_X_NETLIST)

# Needs only the RTL and the testbench.
check-gates:
	GATE_SIM="$(GATE_SIM)" scripts/gate_check $(CHECK_DIR)/gates

check-sram-clock:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	for corner in slow fast; do \
	    log=$(CHECK_DIR)/sram_clock_$$corner.log; \
	    CHECK_CORNER=$$corner CHECK_REPORT=$(CHECK_DIR)/sram_clock_$$corner.rpt $(CHECK_LAYOUT) \
	        $(CHECK_OPENROAD) scripts/sram_clock_report.tcl > $$log 2>&1 || status=1; \
	    grep '^sram_clock_report: \(PASS\|FAIL\)' $$log \
	        || { echo "sram_clock_report: FAIL no verdict at the $$corner corner"; tail -5 $$log; status=1; }; \
	done; exit $$status

check-clock:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	for corner in slow fast; do \
	    log=$(CHECK_DIR)/clock_$$corner.log; \
	    CHECK_CORNER=$$corner $(CHECK_LAYOUT) $(CHECK_OPENROAD) scripts/clock_check.tcl > $$log 2>&1 || status=1; \
	    grep '^clock_check: \(pass\|PASS\|FAIL\)' $$log \
	        || { echo "clock_check: FAIL no verdict at the $$corner corner"; tail -5 $$log; status=1; }; \
	done; exit $$status

check-cells:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	log=$(CHECK_DIR)/cell_mix.log; \
	CHECK_DEF=$(CHECK_DEF) CHECK_SDC=$(CHECK_SDC) $(CHECK_OPENROAD) scripts/cell_mix_check.tcl > $$log 2>&1 || status=1; \
	grep '^cell_mix_check:' $$log || { echo "cell_mix_check: FAIL no verdict"; tail -5 $$log; status=1; }; \
	exit $$status

check-hold-buffers:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	for corner in slow fast; do \
	    log=$(CHECK_DIR)/hold_buffers_$$corner.log; \
	    CHECK_CORNER=$$corner $(CHECK_LAYOUT) $(CHECK_OPENROAD) scripts/hold_buffer_report.tcl > $$log 2>&1 || status=1; \
	    grep '^hold_buffer_report: \(PASS\|FAIL\)' $$log \
	        || { echo "hold_buffer_report: FAIL no verdict at the $$corner corner"; tail -5 $$log; status=1; }; \
	done; exit $$status

# Chains, their lengths and their flop-to-flop wire.
check-scan-chains:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	log=$(CHECK_DIR)/scan_chains.log; \
	CHECK_DEF=$(CHECK_DEF) CHECK_SDC= CHECK_SPEF= $(CHECK_OPENROAD) scripts/scan_chain_report.tcl > $$log 2>&1 || status=1; \
	grep '^scan_chain_report: \(PASS\|FAIL\)' $$log || { echo "scan_chain_report: FAIL no verdict"; tail -5 $$log; status=1; }; \
	exit $$status

# Global route overflow of the layout's route log, against release 1.2's 37
# tracks.
ROUTE_LOG    ?= build/trm/route.log
OVERFLOW_MAX ?= 37

check-overflow:
	@figure=$$($(call route_overflow,$(ROUTE_LOG)) 2> /dev/null || true); \
	if [ -z "$$figure" ]; then echo "route_overflow: FAIL no overflow figure in $(ROUTE_LOG)"; exit 1; fi; \
	if [ "$$figure" -le $(OVERFLOW_MAX) ]; then \
	    echo "route_overflow: PASS $$figure tracks over the adjusted capacity (limit $(OVERFLOW_MAX))"; \
	else \
	    echo "route_overflow: FAIL $$figure tracks over the adjusted capacity (limit $(OVERFLOW_MAX))"; exit 1; \
	fi

# A report without a limit: the clock tree that runs at idle, by cell and sink
report-idle-clock:
	@mkdir -p $(CHECK_DIR)/idle_clock
	CHECK_WORK=$(CHECK_DIR)/idle_clock $(CHECK_LAYOUT) $(CHECK_OPENROAD) scripts/idle_clock_report.tcl \
	    > $(CHECK_DIR)/idle_clock/report.log 2>&1 || { tail -3 $(CHECK_DIR)/idle_clock/report.log; exit 1; }
	grep '^idle_clock_report:' $(CHECK_DIR)/idle_clock/report.log

check-power:
	POWER_SIM="$(POWER_SIM)" scripts/power_ratio $(CHECK_DIR)/power $(CHECK_NETLIST) $(CHECK_DEF) \
	    $(CHECK_SDC) $(CHECK_SPEF)

checks: check-scan check-scan-chains check-x check-gates check-sram-clock check-clock check-cells check-hold-buffers \
        check-overflow check-power

# ------------------------------------------------------------------------------
# Self test
# ------------------------------------------------------------------------------
# Every check must fail on its bad input in tests/cases.
SELFTEST_DIR    := $(CHECK_DIR)/selftest
SELFTEST_LAYOUT  = CHECK_CORNER=slow CHECK_ESTIMATE=1 CHECK_DEF=tests/cases/clock_bad.def \
                   CHECK_SDC=tests/cases/clock_bad.sdc

# $(call must_fail,NAME,COMMAND): passes when COMMAND fails with a FAIL line.
define must_fail
@mkdir -p $(SELFTEST_DIR); \
if $(2) > $(SELFTEST_DIR)/$(1).log 2>&1; then \
    echo "selftest: FAIL $(1) passed its bad input"; exit 1; \
elif grep -q ': FAIL' $(SELFTEST_DIR)/$(1).log; then \
    echo "selftest: pass $(1) failed its bad input: $$(grep -m 1 ': FAIL' $(SELFTEST_DIR)/$(1).log)"; \
else \
    echo "selftest: FAIL $(1) stopped without a verdict"; tail -5 $(SELFTEST_DIR)/$(1).log; exit 1; \
fi
endef

check-selftest:
	$(call must_fail,scan,scripts/scan_shift_sim --netlist tests/cases/scan_bad.v --work $(SELFTEST_DIR)/scan --extra 64)
	@mkdir -p $(SELFTEST_DIR)
	sed -f tests/cases/scan_plain_bad.sed tests/cases/scan_bad.v > $(SELFTEST_DIR)/scan_plain_bad.v
	$(call must_fail,scan_plain,scripts/scan_shift_sim --netlist $(SELFTEST_DIR)/scan_plain_bad.v \
	    --work $(SELFTEST_DIR)/scan_plain)
	$(call must_fail,scan_missing,scripts/scan_shift_sim --netlist tests/cases/none.v --work $(SELFTEST_DIR)/scan)
	$(call must_fail,xcheck,XCHECK_SIM="$(XCHECK_SIM)" scripts/xcheck $(SELFTEST_DIR)/xcheck tests/cases/xcheck_bad_trm.sv)
	@mkdir -p $(SELFTEST_DIR)
	sed -f tests/cases/gate_bad_heat.sed rtl/trm_heat.sv > $(SELFTEST_DIR)/trm_heat_gate_bad.sv
	sed -f tests/cases/gate_bad_mem.sed rtl/trm_mem.sv > $(SELFTEST_DIR)/trm_mem_gate_bad.sv
	$(call must_fail,gates_heat,GATE_SIM="$(GATE_SIM)" scripts/gate_check $(SELFTEST_DIR)/gates_heat \
	    rtl/trm_heat.sv $(SELFTEST_DIR)/trm_heat_gate_bad.sv)
	$(call must_fail,gates_mem,GATE_SIM="$(GATE_SIM)" scripts/gate_check $(SELFTEST_DIR)/gates_mem \
	    rtl/trm_mem.sv $(SELFTEST_DIR)/trm_mem_gate_bad.sv)
	$(call must_fail,sram_clock,CHECK_CORNER=slow CHECK_ESTIMATE=1 CHECK_DEF=tests/cases/sram_clock_bad.def \
	    CHECK_SDC=tests/cases/clock_bad.sdc $(CHECK_OPENROAD) scripts/sram_clock_report.tcl)
	$(call must_fail,clock,$(SELFTEST_LAYOUT) $(CHECK_OPENROAD) scripts/clock_check.tcl)
	$(call must_fail,clock_missing,CHECK_DEF=tests/cases/none.def $(CHECK_OPENROAD) scripts/clock_check.tcl)
	$(call must_fail,cells,$(SELFTEST_LAYOUT) $(CHECK_OPENROAD) scripts/cell_mix_check.tcl)
	$(call must_fail,hold_buffers,$(SELFTEST_LAYOUT) $(CHECK_OPENROAD) scripts/hold_buffer_report.tcl)
	$(call must_fail,hold_buffers_names,$(SELFTEST_LAYOUT) CHECK_HOLD_PATTERNS=hold_fix* $(CHECK_OPENROAD) \
	    scripts/hold_buffer_report.tcl)
	$(call must_fail,overflow,$(MAKE) --no-print-directory check-overflow ROUTE_LOG=tools/logs/route_overflow_over.txt)
	$(call must_fail,overflow_missing,$(MAKE) --no-print-directory check-overflow ROUTE_LOG=tests/cases/none.def)
	$(call must_fail,scan_chains,CHECK_DEF=tests/cases/clock_bad.def $(CHECK_OPENROAD) scripts/scan_chain_report.tcl)
	$(call must_fail,hold_buffers_missing,CHECK_DEF=tests/cases/none.def $(CHECK_OPENROAD) scripts/hold_buffer_report.tcl)
	$(call must_fail,power,POWER_SIM="$(POWER_SIM)" scripts/power_ratio $(SELFTEST_DIR)/power \
	    tests/cases/xcheck_bad_trm.sv tests/cases/clock_bad.def tests/cases/clock_bad.sdc)
