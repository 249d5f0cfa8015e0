# ============================================================================
# tools.mk : tool commands and the synthesis and equivalence rules
# ============================================================================

# ---------------------------------------------------------------- commands
SYNTH ?= gatesyn
PNR   ?= laypnr -no_init -no_splash -exit
SIM   ?= poppy sim
EQ    ?= eqcheck

export SYNTH PNR SIM EQ

# Random two-state start of the design, for runs that begin at power-up
RANDOM_START_SEED ?= 7
SIM_RANDOM_START  ?= --two-state=random:$(RANDOM_START_SEED) --two-state-module iqcal

export SIM_RANDOM_START

BUILD     ?= build
SYNTH_DIR ?= $(BUILD)/synth
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# --------------------------------------------------------------- synthesis
# The netlist is the same byte for byte for the same inputs, so a rerun
# leaves the layout's content-hashed stages as they are. The SRAM clock
# advance comes from the flow settings.
$(SYNTH_DIR)/iqcal.v: tools/synth.tcl flow/config.mk design.json constraints/iqcal_func.sdc constraints/iqcal_common.sdc $(RTL_FILES)
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH) tools/synth.tcl design.json $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep 'FLOW-04[012]' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/units.rpt

.PHONY: synth equiv-synth equiv-layout

synth: $(SYNTH_DIR)/iqcal.v

# ------------------------------------------------------------ equivalence
LAYOUT_NETLIST ?= $(BUILD)/pnr/final.v

equiv-synth: $(SYNTH_DIR)/iqcal.v
	tools/equiv.sh $(SYNTH_DIR)/iqcal.v $(SYNTH_DIR)/equiv synthesis > $(SYNTH_DIR)/equiv.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/equiv.log; exit 1; }
	@grep 'Verdict' $(SYNTH_DIR)/equiv.log

equiv-layout: $(LAYOUT_NETLIST) $(SYNTH_DIR)/iqcal.v
	tools/equiv.sh $(LAYOUT_NETLIST) $(BUILD)/pnr/equiv layout > $(BUILD)/pnr/equiv.log 2>&1 \
	  || { tail -20 $(BUILD)/pnr/equiv.log; exit 1; }
	@grep 'Verdict' $(BUILD)/pnr/equiv.log

# The layout netlist of a metal-only change against the synthesis of the
# patched RTL, REF_NETLIST, and another netlist that must be found to differ
REF_NETLIST ?= $(SYNTH_DIR)/iqcal.v

.PHONY: equiv-netlist test-equiv-netlist

equiv-netlist: $(LAYOUT_NETLIST) $(REF_NETLIST)
	REF_NETLIST=$(abspath $(REF_NETLIST)) tools/equiv.sh $(LAYOUT_NETLIST) $(BUILD)/pnr/equiv_netlist netlist \
	  > $(BUILD)/pnr/equiv_netlist.log 2>&1 || { tail -20 $(BUILD)/pnr/equiv_netlist.log; exit 1; }
	@grep 'Verdict' $(BUILD)/pnr/equiv_netlist.log

# OTHER_NETLIST must be found different, at the port that OTHER_DIFFERS names,
# and where OTHER_POINT is given, with that register among the points that
# the diagnosis finds different
test-equiv-netlist: $(REF_NETLIST)
	test -f "$(OTHER_NETLIST)"
	if REF_NETLIST=$(abspath $(REF_NETLIST)) tools/equiv.sh $(OTHER_NETLIST) $(BUILD)/pnr/equiv_other netlist \
	  > $(BUILD)/pnr/equiv_other.log 2>&1; then echo "equivalence passed $(OTHER_NETLIST)"; exit 1; fi
	grep -qF 'Found difference for $(OTHER_DIFFERS)' $(BUILD)/pnr/equiv_other.log
	$(if $(OTHER_POINT),grep 'diagnosis: points that differ' $(BUILD)/pnr/equiv_other.log | grep -qF '$(OTHER_POINT)')
	@echo "equivalence finds $(notdir $(OTHER_NETLIST)) different at $(OTHER_DIFFERS) $(OTHER_POINT)"
