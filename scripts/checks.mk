# ============================================================================
# checks.mk : own sign-off checks and their failing cases
# ============================================================================
# Needs SIM from tools/tools.mk, and BUILD from the including Makefile.

BUILD      ?= build
OWN_DIR     = $(BUILD)/own
PYTHON_KL  ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
OPENROAD   ?= openroad
CHECK_TIME ?= 300

KIT_REF      = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_SRAMS  = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
CELL_MODELS  = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS  = $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(foreach m,$(CHECK_SRAMS),$(KIT_REF)/sg13g2_sram/verilog/$(m).v)
RTL_FILES    = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Layout views, as the flow settings give them
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF     ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF       ?= $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEFS    ?= $(foreach m,$(CHECK_SRAMS),$(KIT_REF)/sg13g2_sram/lef/$(m).lef)
FINAL_DEF    ?= $(BUILD)/pnr/final.def
FINAL_GDS    ?= $(BUILD)/pnr/iqcal.gds

.PHONY: own-checks own-check-tests check-xreset test-xreset-check check-scan test-scan-check

own-checks:      check-xreset check-scan
own-check-tests: test-xreset-check test-scan-check

require_sim = $(if $(strip $(SIM)),,$(error SIM is not set: tools/tools.mk must define the simulator command))

# ------------------------------------------------------ four-state reset
# $(1) folder, $(2) folder that holds rtl/
define run_xcheck
	mkdir -p $(1)
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(addprefix $(2)/,$(RTL_FILES)) tb/iqcal_xcheck_tb.sv > $(1)/files.f
	timeout $(CHECK_TIME) $(SIM) +nospecify -f $(1)/files.f --top iqcal_xcheck_tb > $(1)/sim.log 2>&1 \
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

# ------------------------------------------------------------ scan shift
SCAN_DEF    ?= $(FINAL_DEF)
SCAN_SHIFT   = python3 scripts/scan_shift.py --sim "$(SIM)" --timeout $(CHECK_TIME) \
               --cells $(word 2,$(CELL_MODELS)) --udp $(word 1,$(CELL_MODELS))

check-scan:
	$(require_sim)
	mkdir -p $(OWN_DIR)/scan
	SCAN_DEF=$(SCAN_DEF) SCAN_VERILOG=$(OWN_DIR)/scan/netlist.v TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) \
	  SRAM_LEFS="$(SRAM_LEFS)" timeout $(CHECK_TIME) $(OPENROAD) -no_init -no_splash -exit scripts/scan_netlist.tcl \
	  > $(OWN_DIR)/scan/netlist.log 2>&1 || { grep '^SCAN' $(OWN_DIR)/scan/netlist.log; exit 1; }
	grep '^SCAN' $(OWN_DIR)/scan/netlist.log
	$(SCAN_SHIFT) $(addprefix --macro ,$(SRAM_MODELS)) --work $(OWN_DIR)/scan $(OWN_DIR)/scan/netlist.v

# A small stitched netlist must pass, then fail with one flop's scan
# enable tied low (seen only by the shift) and with one chain cut.
test-scan-check:
	$(require_sim)
	rm -rf $(OWN_DIR)/scan_case
	mkdir -p $(OWN_DIR)/scan_case
	python3 tests/cases/make_scan_netlist.py $(OWN_DIR)/scan_case/good.v
	$(SCAN_SHIFT) --work $(OWN_DIR)/scan_case/good $(OWN_DIR)/scan_case/good.v
	for mode in enable cut; do \
	  python3 tests/cases/break_scan_chain.py $(OWN_DIR)/scan_case/good.v $(OWN_DIR)/scan_case/$$mode.v $$mode 150; \
	  if $(SCAN_SHIFT) --work $(OWN_DIR)/scan_case/$$mode $(OWN_DIR)/scan_case/$$mode.v > $(OWN_DIR)/scan_case/$$mode.log 2>&1; then \
	    echo "check-scan passed a broken chain ($$mode)"; exit 1; \
	  fi; \
	  grep '^SCAN FAIL' $(OWN_DIR)/scan_case/$$mode.log; \
	done
	grep -q '^SCAN FAIL chain 7: .* shifted bits wrong' $(OWN_DIR)/scan_case/enable.log
	grep -q '^SCAN FAIL chain 7 after chain7_flop6 .* reaches nothing' $(OWN_DIR)/scan_case/cut.log
	@echo "check-scan rejects both broken chains"
