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

.PHONY: own-checks own-check-tests check-xreset test-xreset-check

own-checks:      check-xreset
own-check-tests: test-xreset-check

require_sim = $(if $(strip $(SIM)),,$(error SIM is not set: tools/tools.mk must define the simulator command))

# ------------------------------------------------------ four-state reset
# $(1) folder, $(2) folder that holds rtl/
define run_xcheck
	mkdir -p $(1)
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(addprefix $(2)/,$(RTL_FILES)) tb/iqcal_xcheck_tb.sv > $(1)/files.f
	timeout $(CHECK_TIME) $(SIM) +nospecify -f $(1)/files.f --top iqcal_xcheck_tb > $(1)/sim.log 2>&1; \
	  echo "exit $$?" >> $(1)/sim.log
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
