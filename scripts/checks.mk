# ============================================================================
# checks.mk : own sign-off checks and their failing cases
# ============================================================================
# Needs SIM from tools/tools.mk, and BUILD from the including Makefile.

BUILD          ?= build
OWN_DIR         = $(BUILD)/own
PYTHON_KL      ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
OPENROAD       ?= openroad
CHECK_TIME     ?= 300
CHECK_CPUS     ?= 7-8
LIMIT_CPUS      = taskset -c $(CHECK_CPUS)

KIT_REF         = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_SRAMS     = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
CELL_MODELS     = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS     = $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(foreach m,$(CHECK_SRAMS),$(KIT_REF)/sg13g2_sram/verilog/$(m).v)
RTL_FILES      ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# Own benches run at the sample period of the design file, as sign-off's do
SAMPLE_PERIOD  := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# Layout views, as the flow settings give them
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF       ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF         ?= $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEFS      ?= $(foreach m,$(CHECK_SRAMS),$(KIT_REF)/sg13g2_sram/lef/$(m).lef)
RC_TCL         ?= $(PLATFORM_DIR)/setRC.tcl
RCX_RULES      ?= $(PLATFORM_DIR)/IHP_rcx_patterns.rules
SLOW_LIB_FILES ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(foreach m,$(CHECK_SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
FAST_LIB_FILES ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                  $(foreach m,$(CHECK_SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
FINAL_DEF      ?= $(BUILD)/pnr/final.def
FINAL_GDS      ?= $(BUILD)/pnr/iqcal.gds

.PHONY: own-checks own-check-tests check-xreset test-xreset-check check-rules test-rules-check rules-on-rtl check-scan \
        test-scan-check check-topmetal2 test-topmetal2-check check-clocks test-clock-check \
        bench-bist-cal test-bench-bist-cal bench-cal-timing release-1.3-power power-groups test-power-groups \
        check-spares test-spares-check test-spares-use-check

own-checks:      check-xreset check-rules check-scan check-topmetal2 check-clocks bench-bist-cal bench-cal-timing \
                 check-spares
own-check-tests: test-xreset-check test-rules-check test-scan-check test-topmetal2-check test-clock-check \
                 test-bench-bist-cal test-power-groups test-spares-check test-spares-use-check

require_sim = $(if $(strip $(SIM)),,$(error SIM is not set: tools/tools.mk must define the simulator command))

# ------------------------------------------------------ four-state reset
# $(1) folder, $(2) folder that holds rtl/
define run_xcheck
	mkdir -p $(1)
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(addprefix $(2)/,$(RTL_FILES)) tb/iqcal_xcheck_tb.sv > $(1)/files.f
	timeout $(CHECK_TIME) $(LIMIT_CPUS) $(SIM) +nospecify -f $(1)/files.f --top iqcal_xcheck_tb +period_ns=$(SAMPLE_PERIOD) > $(1)/sim.log 2>&1 \
	  && status=0 || status=$$?; echo "exit $$status" >> $(1)/sim.log
	grep '^XCHECK\|^exit' $(1)/sim.log
endef

check-xreset:
	$(require_sim)
	$(call run_xcheck,$(OWN_DIR)/xreset,.)
	grep -q '^XCHECK PASS' $(OWN_DIR)/xreset/sim.log
	grep -q '^exit 0$$' $(OWN_DIR)/xreset/sim.log

# bist_rdata without its reset stays unknown until the first BIST read
test-xreset-check:
	$(require_sim)
	rm -rf $(OWN_DIR)/xreset_bad
	mkdir -p $(OWN_DIR)/xreset_bad
	cp -r rtl $(OWN_DIR)/xreset_bad/
	patch -s -p1 -d $(OWN_DIR)/xreset_bad < tests/cases/xcheck_bist_rdata_no_reset.patch
	$(call run_xcheck,$(OWN_DIR)/xreset_bad,$(OWN_DIR)/xreset_bad)
	! grep -q '^exit 0$$' $(OWN_DIR)/xreset_bad/sim.log
	grep -q '^XCHECK FAIL' $(OWN_DIR)/xreset_bad/sim.log
	grep -q '^XCHECK unknown bist_rdata' $(OWN_DIR)/xreset_bad/sim.log
	@echo "check-xreset rejects bist_rdata without reset"

# -------------------------------------------------------- internal rules
# Capture SRAM enables, solver registers in reset and the divider's
# handshake, checked every clock through hierarchical references, and in
# release 1.6's copy the edge rule of the sample reset's registers
RULES_BENCH     = tb/iqc_divider_check.sv tb/iqcal_rules_tb.sv
DIVIDER_BENCH   = tb/iqc_divider_check.sv tb/iqc_divider_tb.sv

# $(1) folder, $(2) folder that holds rtl/
define run_rules
	mkdir -p $(1)
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(addprefix $(2)/,$(RTL_FILES)) $(RULES_BENCH) > $(1)/top.f
	timeout $(CHECK_TIME) $(LIMIT_CPUS) $(SIM) +nospecify -f $(1)/top.f --top iqcal_rules_tb +period_ns=$(SAMPLE_PERIOD) > $(1)/top.log 2>&1 \
	  && status=0 || status=$$?; echo "exit $$status" >> $(1)/top.log
	printf '%s\n' $(2)/rtl/iqc_solver_divider.sv $(DIVIDER_BENCH) > $(1)/divider.f
	timeout $(CHECK_TIME) $(LIMIT_CPUS) $(SIM) -f $(1)/divider.f --top iqc_divider_tb +period_ns=$(SAMPLE_PERIOD) > $(1)/divider.log 2>&1 \
	  && status=0 || status=$$?; echo "exit $$status" >> $(1)/divider.log
	grep -h '^RULES \(PASS\|FAIL\)\|^exit' $(1)/top.log $(1)/divider.log
endef

# $(1) mutant number: a copy of rtl/ with its patch applied
define mutant_copy
	rm -rf $(OWN_DIR)/rules_$(1)
	mkdir -p $(OWN_DIR)/rules_$(1)
	cp -r rtl $(OWN_DIR)/rules_$(1)/
	patch -s -p1 -d $(OWN_DIR)/rules_$(1) < tests/cases/mutant_$(1).patch
	$(call run_rules,$(OWN_DIR)/rules_$(1),$(OWN_DIR)/rules_$(1))
endef

# $(1) mutant number: the divider must break its handshake in both benches
define divider_fault
	! grep -q '^exit 0$$' $(OWN_DIR)/rules_$(1)/divider.log
	grep -q '^RULES FAIL divider' $(OWN_DIR)/rules_$(1)/divider.log
	grep -q '^RULES divider: done 1, expected 0' $(OWN_DIR)/rules_$(1)/divider.log
	! grep -q '^exit 0$$' $(OWN_DIR)/rules_$(1)/top.log
	grep -q '^RULES solver divider: done 1, expected 0' $(OWN_DIR)/rules_$(1)/top.log
endef

check-rules:
	$(require_sim)
	$(call run_rules,$(OWN_DIR)/rules,.)
	grep -q '^RULES PASS' $(OWN_DIR)/rules/top.log
	grep -q '^exit 0$$' $(OWN_DIR)/rules/top.log
	grep -q '^RULES PASS divider' $(OWN_DIR)/rules/divider.log
	grep -q '^exit 0$$' $(OWN_DIR)/rules/divider.log

# The rules bench of this tree on the RTL of another tree, RULES_RTL: a
# report for a failing case, whose caller judges the result
rules-on-rtl:
	$(require_sim)
	test -d $(RULES_RTL)/rtl
	$(call run_rules,$(OWN_DIR)/rules_on,$(RULES_RTL))

# The four mutants that the sign-off's testbench cannot reach: the read
# request without its clock enable, corr_start without reset, the step
# count loaded in IDLE and no return to IDLE after an overflow
test-rules-check: check-rules
	$(require_sim)
	$(call mutant_copy,11)
	! grep -q '^exit 0$$' $(OWN_DIR)/rules_11/top.log
	grep -q '^RULES FAIL' $(OWN_DIR)/rules_11/top.log
	grep -q "^RULES sram: u_sram_cap.. enabled (A_MEN 1) without a capture write or a running correlator's read" \
	  $(OWN_DIR)/rules_11/top.log
	$(call mutant_copy,19)
	! grep -q '^exit 0$$' $(OWN_DIR)/rules_19/top.log
	grep -q '^RULES FAIL' $(OWN_DIR)/rules_19/top.log
	grep -q '^RULES reset: corr_start is 0*1 while the reset is asserted' $(OWN_DIR)/rules_19/top.log
	$(call mutant_copy,20)
	$(call divider_fault,20)
	$(call mutant_copy,23)
	$(call divider_fault,23)
	@echo "check-rules passes the RTL and rejects mutants 11, 19, 20 and 23"

# ------------------------------------------------------------ scan shift
SCAN_DEF       ?= $(FINAL_DEF)
SCAN_SHIFT      = python3 scripts/scan_shift.py --sim "$(LIMIT_CPUS) $(SIM)" --timeout $(CHECK_TIME) \
                  --cells $(word 2,$(CELL_MODELS)) --udp $(word 1,$(CELL_MODELS)) --spare-flops "$(SPARE_FLOPS)"

# $(1) DEF, $(2) folder: the layout's netlist as $(2)/netlist.v
define scan_netlist
	mkdir -p $(2)
	SCAN_DEF=$(1) SCAN_VERILOG=$(2)/netlist.v TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) \
	  SRAM_LEFS="$(SRAM_LEFS)" timeout $(CHECK_TIME) $(LIMIT_CPUS) $(OPENROAD) -no_init -no_splash -exit scripts/scan_netlist.tcl \
	  > $(2)/netlist.log 2>&1 || { grep '^SCAN' $(2)/netlist.log; exit 1; }
	grep '^SCAN' $(2)/netlist.log
endef

check-scan:
	$(require_sim)
	$(call scan_netlist,$(SCAN_DEF),$(OWN_DIR)/scan)
	$(SCAN_SHIFT) $(addprefix --macro ,$(SRAM_MODELS)) --work $(OWN_DIR)/scan $(OWN_DIR)/scan/netlist.v

# A small stitched netlist with two spare flops must pass, then fail with
# one flop's scan enable tied low (seen only by the shift), with one chain
# cut, with one flop cut out of its chain and with a spare flop renamed.
# The placed design with one flop cut out of its chain must fail too.
SCAN_CASE_DIR   = $(OWN_DIR)/scan_case
SCAN_PLACED_DEF = $(BUILD)/pnr/3_place.def

test-scan-check: $(SCAN_PLACED_DEF)
	$(require_sim)
	rm -rf $(SCAN_CASE_DIR)
	mkdir -p $(SCAN_CASE_DIR)
	python3 tests/cases/make_scan_netlist.py $(SCAN_CASE_DIR)/good.v
	$(SCAN_SHIFT) --work $(SCAN_CASE_DIR)/good $(SCAN_CASE_DIR)/good.v | tee $(SCAN_CASE_DIR)/good.log
	grep -q '^SCAN 2 spare flops on no chain$$' $(SCAN_CASE_DIR)/good.log
	for mode in enable cut skip rename; do \
	  python3 tests/cases/break_scan_chain.py $(SCAN_CASE_DIR)/good.v $(SCAN_CASE_DIR)/$$mode.v $$mode 150; \
	  if $(SCAN_SHIFT) --work $(SCAN_CASE_DIR)/$$mode $(SCAN_CASE_DIR)/$$mode.v > $(SCAN_CASE_DIR)/$$mode.log 2>&1; then \
	    echo "check-scan passed a broken chain ($$mode)"; exit 1; \
	  fi; \
	  grep '^SCAN FAIL' $(SCAN_CASE_DIR)/$$mode.log; \
	done
	grep -q '^SCAN FAIL chain 7: .* shifted bits wrong' $(SCAN_CASE_DIR)/enable.log
	grep -q '^SCAN FAIL chain 7 after chain7_flop6 .* reaches nothing' $(SCAN_CASE_DIR)/cut.log
	grep -q '^SCAN FAIL 1 scan flops on no chain, first chain7_flop7$$' $(SCAN_CASE_DIR)/skip.log
	grep -q '^SCAN FAIL 1 scan flops on no chain, first extra_00_dff_0$$' $(SCAN_CASE_DIR)/rename.log
	grep -q '^SCAN 1 spare flops on no chain$$' $(SCAN_CASE_DIR)/rename.log
	$(call scan_netlist,$(SCAN_PLACED_DEF),$(SCAN_CASE_DIR)/placed)
	python3 tests/cases/break_scan_chain.py $(SCAN_CASE_DIR)/placed/netlist.v $(SCAN_CASE_DIR)/placed/skip.v skip 1000 \
	  | tee $(SCAN_CASE_DIR)/placed/skip.case
	if $(SCAN_SHIFT) $(addprefix --macro ,$(SRAM_MODELS)) --work $(SCAN_CASE_DIR)/placed $(SCAN_CASE_DIR)/placed/skip.v \
	  > $(SCAN_CASE_DIR)/placed/skip.log 2>&1; then \
	  echo "check-scan passed the placed design with a flop off its chain"; exit 1; \
	fi
	grep '^SCAN [0-9]* spare\|^SCAN FAIL' $(SCAN_CASE_DIR)/placed/skip.log
	grep -qF "SCAN FAIL 1 scan flops on no chain, first $$(sed -n 's/^skip: flop //p' $(SCAN_CASE_DIR)/placed/skip.case)" \
	  $(SCAN_CASE_DIR)/placed/skip.log
	@echo "check-scan rejects every broken chain and each flop off its chain"

# ------------------------------------------------------------- TopMetal2
KIT_LAYERS     ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
TM2_CHECK       = timeout $(CHECK_TIME) $(PYTHON_KL) scripts/check_topmetal2.py --layers $(KIT_LAYERS)

check-topmetal2:
	mkdir -p $(OWN_DIR)/topmetal2
	$(TM2_CHECK) $(FINAL_GDS) > $(OWN_DIR)/topmetal2/check.log 2>&1 || { cat $(OWN_DIR)/topmetal2/check.log; exit 1; }
	cat $(OWN_DIR)/topmetal2/check.log

# One pair of wide lines 3 um apart and one ring slot break TM2.bR, while
# three pairs just inside its limits must not.
test-topmetal2-check:
	mkdir -p $(OWN_DIR)/topmetal2
	$(PYTHON_KL) tests/cases/make_topmetal2_gds.py $(OWN_DIR)/topmetal2/bad.gds
	if $(TM2_CHECK) $(OWN_DIR)/topmetal2/bad.gds > $(OWN_DIR)/topmetal2/bad.log 2>&1; then \
	  echo "check-topmetal2 passed a GDS with TopMetal2 lines"; exit 1; \
	fi
	cat $(OWN_DIR)/topmetal2/bad.log
	grep -q '^TM2 FAIL 9 shapes on TopMetal2.drawing' $(OWN_DIR)/topmetal2/bad.log
	grep -q '^TM2 FAIL TM2.bR 2 violations' $(OWN_DIR)/topmetal2/bad.log
	grep -q '^TM2 FAIL TM2.bR space 3.000 um .* at (0.000, 8.000) to (100.000, 11.000) um' $(OWN_DIR)/topmetal2/bad.log
	grep -q '^TM2 FAIL TM2.bR space 3.000 um .* at (10.000, 241.500) to (110.000, 244.500) um' $(OWN_DIR)/topmetal2/bad.log
	@echo "check-topmetal2 rejects the TopMetal2 lines and finds exactly the two TM2.bR faults"

# ----------------------------------------------------------------- clocks
# Each mode at each corner, on the final stage's SPEF of that corner.
# Without a SPEF, a routed layout is extracted afresh.
CLOCK_MODES     = func:constraints/iqcal_func.sdc shift:constraints/iqcal_shift.sdc
CLOCK_CORNERS   = slow fast
CLOCK_SPEF_STEM ?= $(BUILD)/pnr/final
CLOCK_TEST_DEF ?= $(BUILD)/pnr/3_place.def

# $(1) DEF, $(2) mode, $(3) SDC, $(4) corner, $(5) log, $(6) SPEF or none;
# any may be a shell variable
define run_clock_report
	libs="$(SLOW_LIB_FILES)"; if [ "$(4)" = fast ]; then libs="$(FAST_LIB_FILES)"; fi; \
	CLOCK_DEF=$(1) CLOCK_MODE=$(2) CLOCK_SDC=$(3) CLOCK_CORNER=$(4) CLOCK_LIBS="$$libs" CLOCK_SPEF="$(6)" \
	  TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) SRAM_LEFS="$(SRAM_LEFS)" RC_TCL=$(RC_TCL) RCX_RULES=$(RCX_RULES) \
	  timeout $(CHECK_TIME) $(LIMIT_CPUS) $(OPENROAD) -no_init -no_splash -exit scripts/clock_report.tcl > $(5) 2>&1 \
	  && status=0 || status=$$?; grep '^CLOCK\|^clk\|^clock' $(5) || true; test $$status = 0
endef

check-clocks:
	mkdir -p $(OWN_DIR)/clocks
	failed=0; \
	for entry in $(CLOCK_MODES); do \
	  mode=$${entry%%:*}; sdc=$${entry#*:}; \
	  for corner in $(CLOCK_CORNERS); do \
	    ( $(call run_clock_report,$(FINAL_DEF),$$mode,$$sdc,$$corner,$(OWN_DIR)/clocks/$${mode}_$$corner.log,$(CLOCK_SPEF_STEM)_$$corner.spef) ) || failed=1; \
	  done; \
	done; \
	test $$failed = 0

# The report must fail on a missing layout and on a clock slew limit that
# the tree misses, and pass a limit that it meets.
test-clock-check:
	mkdir -p $(OWN_DIR)/clocks_case
	if ( $(call run_clock_report,$(OWN_DIR)/clocks_case/missing.def,func,constraints/iqcal_func.sdc,slow,$(OWN_DIR)/clocks_case/missing.log) ); then \
	  echo "clock report passed without a layout"; exit 1; \
	fi
	grep -q '^CLOCK FAIL cannot read .*missing.def' $(OWN_DIR)/clocks_case/missing.log
	if ( $(call run_clock_report,$(CLOCK_TEST_DEF),func,tests/cases/clock_slew_tight.sdc,slow,$(OWN_DIR)/clocks_case/tight.log) ); then \
	  echo "clock report passed a clock slew over its limit"; exit 1; \
	fi
	grep -q '^CLOCK FAIL slew .* over 0.020 ns' $(OWN_DIR)/clocks_case/tight.log
	grep -q '^CLOCK FAIL .* clock network pins over their slew limit' $(OWN_DIR)/clocks_case/tight.log
	$(call run_clock_report,$(CLOCK_TEST_DEF),func,tests/cases/clock_slew_loose.sdc,fast,$(OWN_DIR)/clocks_case/loose.log)
	grep -q "^CLOCK slew of clk_sample limit 100.000 ns" $(OWN_DIR)/clocks_case/loose.log
	@echo "clock report rejects a missing layout and a clock slew over its limit"

# ------------------------------------------------- clock arrival references
# A report, not a check: the clock arrivals of a routed layout at each
# corner under three constraint files, the block's (with the chip's clock
# driver on the port), the views' input (the block's without driving
# cells) and the written functional SDC of the views. It shows what the
# views' mean arrival and the clock report's figures count from. REF_SRC
# holds the constraints and REF_PNR the layout, its SPEFs and its views.
REF_SRC       ?= .
REF_PNR       ?= $(BUILD)/pnr
REF_DIR       ?= $(OWN_DIR)/references
REF_CORNERS    = slow typ fast
REF_SDCS       = block:$(REF_SRC)/constraints/iqcal_func.sdc \
                 views_input:$(REF_PNR)/views/constraints/iqcal_func.sdc \
                 views_written:$(REF_PNR)/views/iqcal_func.sdc
ref_spef       = $(REF_PNR)/final$(if $(filter typ,$(1)),,_$(1)).spef

.PHONY: read-clock-references
read-clock-references:
	mkdir -p $(REF_DIR)
	failed=0; \
	for entry in $(REF_SDCS); do \
	  label=$${entry%%:*}; sdc=$${entry#*:}; \
	  for corner in $(REF_CORNERS); do \
	    case $$corner in slow) libs="$(SLOW_LIB_FILES)" spef=$(call ref_spef,slow);; \
	      typ) libs="$(TYP_LIB_FILES)" spef=$(call ref_spef,typ);; fast) libs="$(FAST_LIB_FILES)" spef=$(call ref_spef,fast);; esac; \
	    REF_DEF=$(REF_PNR)/final.def REF_SDC=$$sdc REF_LABEL=$$label REF_CORNER=$$corner REF_LIBS="$$libs" REF_SPEF=$$spef \
	      TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) SRAM_LEFS="$(SRAM_LEFS)" \
	      timeout $(CHECK_TIME) $(LIMIT_CPUS) $(OPENROAD) -no_init -no_splash -exit scripts/clock_references.tcl \
	      > $(REF_DIR)/$${label}_$$corner.log 2>&1 && status=0 || status=$$?; \
	    grep '^REFERENCE' $(REF_DIR)/$${label}_$$corner.log || true; \
	    grep -q "^REFERENCE done $$label corner $$corner" $(REF_DIR)/$${label}_$$corner.log && test $$status = 0 \
	      || { echo "REFERENCE FAIL $$label at $$corner, exit $$status"; failed=1; }; \
	  done; \
	done; \
	test $$failed = 0

# ----------------------------------------------------- BIST and calibration
# Every run of the extra bench in signoff/iqcal.toml from the four-state
# start, and its power-up run again from a random start
BIST_CAL_TOP    = iqcal_bist_cal_tb
BIST_CAL_DIR    = $(OWN_DIR)/bist_cal
BIST_CAL_RUNS   = python3 -c 'import sys, tomllib; \
                    config = tomllib.load(open("signoff/iqcal.toml", "rb")); \
                    runs = [p for b in config.get("extra_bench", []) if b["top"] == sys.argv[1] for p in b["plusargs"]]; \
                    print("\n".join(["x " + p for p in runs] + ["random " + p for p in runs if "+test=powerup" in p.split()]))' \
                    $(BIST_CAL_TOP)

bench-bist-cal:
	$(require_sim)
	rm -rf $(BIST_CAL_DIR)
	mkdir -p $(BIST_CAL_DIR)
	$(BIST_CAL_RUNS) > $(BIST_CAL_DIR)/runs.txt
	grep -q '^random ' $(BIST_CAL_DIR)/runs.txt
	failed=0; run=0; \
	while read -r start plusargs; do \
	  run=$$((run + 1)); begin=$$(date +%s%N); \
	  if $(LIMIT_CPUS) scripts/run_bench.sh . $(BIST_CAL_TOP) $$start $(BIST_CAL_DIR)/run$$run.log $$plusargs; then \
	    result=passes; else result=FAILS; failed=1; fi; \
	  seconds=$$(( ($$(date +%s%N) - begin) / 1000000 )); \
	  printf '%-6s %-52s %s in %d.%03d s (run%d.log)\n' $$start "$$plusargs" $$result $$((seconds / 1000)) $$((seconds % 1000)) $$run; \
	done < $(BIST_CAL_DIR)/runs.txt; \
	test $$failed = 0

# Each deliberate fault in the list must fail its run with its message,
# and the clean copy must pass every listed run.
test-bench-bist-cal:
	$(require_sim)
	$(LIMIT_CPUS) tests/cases/run_bench_faults.sh tests/cases/bench_faults.txt $(OWN_DIR)/bench_faults

# ---------------------------------------------------- calibration timing
# Calibration length against the interface's formula, and the ABORT window
CAL_TIMING_TOP  = iqcal_cal_timing_tb
CAL_TIMING_DIR  = $(OWN_DIR)/cal_timing
CAL_TIMING_RUNS = "+test=length" "+test=abort_window"

bench-cal-timing:
	$(require_sim)
	rm -rf $(CAL_TIMING_DIR)
	mkdir -p $(CAL_TIMING_DIR)
	failed=0; run=0; \
	for plusargs in $(CAL_TIMING_RUNS); do \
	  run=$$((run + 1)); begin=$$(date +%s%N); \
	  if $(LIMIT_CPUS) scripts/run_bench.sh . $(CAL_TIMING_TOP) x $(CAL_TIMING_DIR)/run$$run.log $$plusargs; then \
	    result=passes; else result=FAILS; failed=1; fi; \
	  seconds=$$(( ($$(date +%s%N) - begin) / 1000000 )); \
	  printf 'x      %-52s %s in %d.%03d s (run%d.log)\n' "$$plusargs" $$result $$((seconds / 1000)) $$((seconds % 1000)) $$run; \
	  grep -h '^length:\|^reference:\|^abort:\|BENCH FAIL at' $(CAL_TIMING_DIR)/run$$run.log | cut -c1-200; \
	done; \
	test $$failed = 0

# ---------------------------------------------------------- power groups
# Sign-off's instance power by group, release 1.3's beside this tree's, at
# 153.6 MHz both. Release 1.3's figure comes from its own sign-off
# configuration, run on its rebuilt layout in its checkout.
RELEASE_1.3_POWER = $(RELEASE_DIR)/1.3/src/build/signoff/power

release-1.3-power: release-1.3
	cd $(RELEASE_DIR)/1.3/src && $(LIMIT_CPUS) $(SIGNOFF) run signoff/iqcal.toml --only power \
	  --out build/signoff/power

power-groups: release-1.3-power
	python3 scripts/power_groups.py $(RELEASE_1.3_POWER)/power/instances.tsv \
	  $(BUILD)/signoff/iqcal/power/instances.tsv

# A power figure that does not parse must stop the table.
test-power-groups:
	mkdir -p $(OWN_DIR)
	! python3 scripts/power_groups.py tests/cases/power_bad.tsv > $(OWN_DIR)/power_bad.log 2>&1
	grep -q "power_bad.tsv:3: power 'n/a' does not parse" $(OWN_DIR)/power_bad.log

# ------------------------------------------------------------ spare cells
SPARES_DEF      ?= $(FINAL_DEF)
SPARES_TEST_DEF ?= $(BUILD)/pnr/3_place.def
SPARE_LOGIC_KINDS = $(shell printf '%s %s %s\n' $(SPARE_LOGIC) | cut -d' ' -f1)
SPARES_CHECK     = TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) SRAM_LEFS="$(SRAM_LEFS)" timeout $(CHECK_TIME) $(LIMIT_CPUS) \
                   $(OPENROAD) -no_init -no_splash -exit scripts/check_spares.tcl

check-spares:
	mkdir -p $(OWN_DIR)/spares
	CHECK_DEF=$(SPARES_DEF) $(SPARES_CHECK) > $(OWN_DIR)/spares/check.log 2>&1 \
	  || { grep -v '^\[INFO' $(OWN_DIR)/spares/check.log; exit 1; }
	grep -v '^\[INFO' $(OWN_DIR)/spares/check.log

# The placed layout without its clusters under the 256x32 SRAMs must fail
# that region and the reach of every logic kind.
test-spares-check:
	rm -rf $(OWN_DIR)/spares_case
	mkdir -p $(OWN_DIR)/spares_case
	python3 tests/cases/remove_spares.py $(SPARES_TEST_DEF) $(OWN_DIR)/spares_case/removed.def
	if CHECK_DEF=$(OWN_DIR)/spares_case/removed.def $(SPARES_CHECK) > $(OWN_DIR)/spares_case/check.log 2>&1; then \
	  echo "check-spares passed a layout without the spares under the 256x32 SRAMs"; exit 1; \
	fi
	grep '^SPARES FAIL' $(OWN_DIR)/spares_case/check.log
	grep -q '^SPARES FAIL region under the 256x32 SRAMs: 0 clusters, 0 of them control$$' $(OWN_DIR)/spares_case/check.log
	for kind in $(SPARE_LOGIC_KINDS); do \
	  grep -q "^SPARES FAIL reach $$kind: worst .* um from .*, [1-9][0-9]* registers beyond $(SPARE_REACH) um$$" \
	    $(OWN_DIR)/spares_case/check.log || { echo "no reach failure for $$kind"; exit 1; }; \
	done
	grep -q '^SPARES FAIL clusters: [0-9]*, setting $(SPARE_CLUSTERS)$$' $(OWN_DIR)/spares_case/check.log
	grep -q '^SPARES FAIL [0-9]* of [0-9]* items$$' $(OWN_DIR)/spares_case/check.log
	@echo "check-spares rejects the layout without the spares under the 256x32 SRAMs"

# Spares put to use on a copy of the layout: a register's D through a spare
# nand2 and inverter, and a spare flop that copies a register, must pass.
# With a nand2 input left on its tie, a free nand2 input on a functional
# net, or the flop's reset left on its tie, exactly that item must fail.
SPARES_USE_DIR = $(OWN_DIR)/spares_use
SPARES_CASE    = TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) SRAM_LEFS="$(SRAM_LEFS)" timeout $(CHECK_TIME) $(LIMIT_CPUS) \
                 $(OPENROAD) -no_init -no_splash -exit tests/cases/use_spares.tcl

test-spares-use-check:
	rm -rf $(SPARES_USE_DIR)
	mkdir -p $(SPARES_USE_DIR)
	for mode in used tied free reset; do \
	  CASE_DEF=$(SPARES_TEST_DEF) CASE_OUT=$(SPARES_USE_DIR)/$$mode.def CASE_MODE=$$mode $(SPARES_CASE) \
	    > $(SPARES_USE_DIR)/$$mode.case.log 2>&1 || { grep '^CASE\|^Error' $(SPARES_USE_DIR)/$$mode.case.log; exit 1; }; \
	  CHECK_DEF=$(SPARES_USE_DIR)/$$mode.def $(SPARES_CHECK) > $(SPARES_USE_DIR)/$$mode.log 2>&1 \
	    && status=0 || status=$$?; echo "exit $$status" >> $(SPARES_USE_DIR)/$$mode.log; \
	  grep -h '^CASE [a-z]* \|^SPARES FAIL\|^SPARES PASS used\|^SPARES PASS all\|^exit' \
	    $(SPARES_USE_DIR)/$$mode.case.log $(SPARES_USE_DIR)/$$mode.log; \
	done
	grep -q '^exit 0$$' $(SPARES_USE_DIR)/used.log
	grep -q '^SPARES PASS used spares: 3 used, ' $(SPARES_USE_DIR)/used.log
	grep -q '^SPARES used 3 in 1 clusters, ' $(SPARES_USE_DIR)/used.log
	for mode in tied free reset; do \
	  ! grep -q '^exit 0$$' $(SPARES_USE_DIR)/$$mode.log || { echo "check-spares passed the $$mode case"; exit 1; }; \
	  grep -q '^SPARES FAIL 1 of [0-9]* items$$' $(SPARES_USE_DIR)/$$mode.log || { echo "$$mode: not exactly one item failed"; exit 1; }; \
	done
	pin=$$(sed -n 's/^CASE pin //p' $(SPARES_USE_DIR)/tied.case.log); test -n "$$pin"; \
	  grep -q "^SPARES FAIL used spares: 1 faults, $$pin on tie net spare_[0-9]*_low_[0-9]*$$" $(SPARES_USE_DIR)/tied.log
	pin=$$(sed -n 's/^CASE pin //p' $(SPARES_USE_DIR)/free.case.log); test -n "$$pin"; \
	  grep -q "^SPARES FAIL free spare inputs: 1 of [0-9]* inputs not on a tie of their cluster, $$pin on [^ ]*$$" \
	    $(SPARES_USE_DIR)/free.log
	pin=$$(sed -n 's/^CASE pin //p' $(SPARES_USE_DIR)/reset.case.log); test -n "$$pin"; \
	  grep -q "^SPARES FAIL used spares: 1 faults, $$pin on tie net spare_[0-9]*_low_[0-9]*$$" $(SPARES_USE_DIR)/reset.log
	@echo "check-spares passes the spares in use and rejects a tied used input, an untied free input and a tied flop reset"

# ------------------------------------------------------- release 1.5 CLEAR
# Faults on the patched copy that its testbench must catch, each in one run
CLEAR_COPY ?= $(BUILD)/eco/src

test-clear-faults: eco-src
	$(require_sim)
	$(LIMIT_CPUS) tests/cases/run_clear_faults.sh $(CLEAR_COPY) $(OWN_DIR)/clear_faults
