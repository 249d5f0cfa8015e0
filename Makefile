# ============================================================================
# Makefile : iqcal from netlist to layout, checks and hand-off views
# ============================================================================

# Tool commands (SYNTH, PNR, SIM, EQ) and the synthesis rule
include tools/tools.mk
include flow/config.mk
include scripts/checks.mk

BUILD     ?= build
PNR_DIR    = $(BUILD)/pnr
NETLIST   ?= $(BUILD)/synth/iqcal.v
export BUILD_DIR = $(PNR_DIR)
export NETLIST
export FLOW_DIR  = flow

SHELL       = /bin/bash
.SHELLFLAGS = -o pipefail -ec

.PHONY: all floorplan global-place spares place cts route eco finish final-timing final-ir gds views signoff check-lef test-lef-check ci ci-flow model-test signoff-ci signoff-early equiv-place \
        test-sat-mutants \
        check-floorplan test-floorplan-check \
        check-final comp-timing test-comp-timing mutant-equiv picture picture-final picture-gating picture-spares density tcl clean-pnr FORCE

all: gds final-timing final-ir

# ------------------------------------------------------------ stage inputs
# Settings enter each stage by value, through the variables its scripts read
FLOW_COMMON = flow/setup.tcl $(FLOW_SDC) constraints/iqcal_common.sdc $(wildcard $(PNR_HOOKS))

# The ECO stage times the shift mode with the hand-off constraints, which
# leave out the neighbours' driving cells. The reset pins' hold at the
# fast corner is then repaired for the environment that the chip's views
# read, where sign-off's drivers alone left it 10 ps short.
ECO_SHIFT_SDC = $(PNR_DIR)/views/constraints/iqcal_shift.sdc

INPUTS_floorplan = $(NETLIST) $(FLOW_COMMON) flow/floorplan.tcl flow/scan.tcl flow/slices.tcl flow/pdn.tcl
INPUTS_global_place = $(PNR_DIR)/2_floorplan.odb $(FLOW_COMMON) flow/global_place.tcl flow/scan.tcl
INPUTS_spares    = $(PNR_DIR)/3_1_global_place.odb $(FLOW_COMMON) flow/spares.tcl flow/spare_cells.tcl
INPUTS_place     = $(PNR_DIR)/3_2_spares.odb $(FLOW_COMMON) flow/place.tcl
INPUTS_cts       = $(PNR_DIR)/3_place.odb $(FLOW_COMMON) flow/cts.tcl flow/clock_groups.tcl
INPUTS_route     = $(PNR_DIR)/4_cts.odb $(FLOW_COMMON) flow/route.tcl
INPUTS_eco       = $(PNR_DIR)/5_route.odb $(FLOW_COMMON) flow/eco.tcl flow/corners.tcl flow/extract.tcl $(ECO_SHIFT_SDC) \
                   $(PNR_DIR)/views/constraints/iqcal_common.sdc
INPUTS_finish    = $(PNR_DIR)/5_1_eco.odb $(FLOW_COMMON) flow/finish.tcl flow/corners.tcl flow/extract.tcl

# --------------------------------------------------------- stage hashing
# A stage reruns only when the content of its inputs changes: its hash file
# holds a digest of the input files and of every setting its scripts read,
# and is rewritten only when that digest differs.
stage_vars = $(sort $(patsubst env(%),%,$(shell grep -oh 'env([A-Z_0-9]*)' $(filter %.tcl,$(1)) /dev/null)))

$(PNR_DIR)/%.hash: FORCE
	@mkdir -p $(@D)/logs $(@D)/reports
	@{ sha256sum $(INPUTS_$*); $(foreach v,$(call stage_vars,$(INPUTS_$*)),echo '$(v)=$($(v))';) } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stage $*: inputs changed"; fi

$(PNR_DIR)/floorplan.hash: $(NETLIST)
$(PNR_DIR)/global_place.hash: $(PNR_DIR)/2_floorplan.odb
$(PNR_DIR)/spares.hash:   $(PNR_DIR)/3_1_global_place.odb
$(PNR_DIR)/place.hash:    $(PNR_DIR)/3_2_spares.odb
$(PNR_DIR)/cts.hash:       $(PNR_DIR)/3_place.odb
$(PNR_DIR)/route.hash:     $(PNR_DIR)/4_cts.odb
$(PNR_DIR)/eco.hash:       $(PNR_DIR)/5_route.odb $(ECO_SHIFT_SDC) $(PNR_DIR)/views/constraints/iqcal_common.sdc
$(PNR_DIR)/finish.hash:    $(PNR_DIR)/5_1_eco.odb

# ------------------------------------------------------------------ stages
# A stage that fails leaves no database behind for the next call to take
.DELETE_ON_ERROR:

run_stage = taskset -c $(PNR_CPUS) $(PNR) flow/$(1).tcl 2>&1 | tee $(PNR_DIR)/logs/$(1).log

# Parasitics of a routed DEF, $(1), as $(2) with its slow and fast copies.
# OpenROAD's extractor is the one that sign-off runs. The router's own gave
# 7% more capacitance on the median net and 54 ps less setup slack.
EXTRACTOR   = $(OPENROAD) -no_init -no_splash -exit
run_extract = EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) taskset -c $(PNR_CPUS) $(EXTRACTOR) flow/extract.tcl 2>&1 \
                | tee $(PNR_DIR)/logs/extract_$(notdir $(basename $(2))).log

$(PNR_DIR)/2_floorplan.odb: $(PNR_DIR)/floorplan.hash
	$(call run_stage,floorplan)

$(PNR_DIR)/3_1_global_place.odb: $(PNR_DIR)/global_place.hash
	$(call run_stage,global_place)

$(PNR_DIR)/3_2_spares.odb: $(PNR_DIR)/spares.hash
	$(call run_stage,spares)

$(PNR_DIR)/3_place.odb: $(PNR_DIR)/place.hash
	$(call run_stage,place)

$(PNR_DIR)/4_cts.odb: $(PNR_DIR)/cts.hash
	$(call run_stage,cts)

$(PNR_DIR)/5_route.odb: $(PNR_DIR)/route.hash
	$(call run_stage,route)

# A metal-only release starts from the routed layout of the release before
# it, ECO_START, and its change, ECO_SCRIPT, stands in place of the route
# and timing ECO stages, which would add cells: release 1.5 on the spare
# cells of release 1.4, release 1.6 on release 1.5's synchronizers.
ifdef ECO_START
ECO_SCRIPT ?= eco/clear_cmd.tcl
INPUTS_clear_cmd = $(ECO_START) $(FLOW_COMMON) $(ECO_SCRIPT) flow/corners.tcl flow/extract.tcl \
                   $(ECO_SHIFT_SDC) $(PNR_DIR)/views/constraints/iqcal_common.sdc

$(PNR_DIR)/clear_cmd.hash: $(ECO_START) $(ECO_SHIFT_SDC) $(PNR_DIR)/views/constraints/iqcal_common.sdc

$(PNR_DIR)/5_1_eco.odb: $(PNR_DIR)/clear_cmd.hash
	SHIFT_SDC=$(ECO_SHIFT_SDC) taskset -c $(PNR_CPUS) $(PNR) $(ECO_SCRIPT) 2>&1 \
	  | tee $(PNR_DIR)/logs/$(basename $(notdir $(ECO_SCRIPT))).log

# The slice registers keep their scripted places of release 1.4
$(PNR_DIR)/slices.txt: $(dir $(ECO_START))slices.txt
	mkdir -p $(@D)
	cp $< $@
check-final: $(PNR_DIR)/slices.txt
else
$(PNR_DIR)/5_1_eco.odb: $(PNR_DIR)/eco.hash
	$(call run_extract,$(PNR_DIR)/5_route.def,$(PNR_DIR)/eco.spef)
	SHIFT_SDC=$(ECO_SHIFT_SDC) $(call run_stage,eco)
endif

# The final stage changes no cell or wire, so 5_1_eco.def is its layout
$(PNR_DIR)/6_final.odb: $(PNR_DIR)/finish.hash
	$(call run_extract,$(PNR_DIR)/5_1_eco.def,$(PNR_DIR)/final.spef)
	$(call run_stage,finish)

# Final timing in its own session for each mode and corner, as sign-off
# times the layout, and static drop at the typical corner
FINAL_TIMING = $(foreach m,func shift,$(foreach c,slow fast,$(PNR_DIR)/reports/final_$(m)_$(c).timing.rpt))
timing_mode   = $(word 1,$(subst _, ,$(1)))
timing_corner = $(word 2,$(subst _, ,$(1)))
mode_sdc      = $(if $(filter shift,$(1)),$(SHIFT_SDC),$(FLOW_SDC))

$(PNR_DIR)/reports/final_%.timing.rpt: $(PNR_DIR)/6_final.odb flow/final_timing.tcl flow/corners.tcl \
                                       $(FLOW_SDC) $(SHIFT_SDC) constraints/iqcal_common.sdc
	TIMING_MODE=$(call timing_mode,$*) TIMING_CORNER=$(call timing_corner,$*) \
	  TIMING_SDC=$(call mode_sdc,$(call timing_mode,$*)) TIMING_LIBS="$($(call upper,$(call timing_corner,$*))_LIB_FILES)" \
	  taskset -c $(PNR_CPUS) $(PNR) flow/final_timing.tcl 2>&1 | tee $(PNR_DIR)/logs/final_timing_$*.log

# Slack through the used spares of a metal-only change, at each mode and
# corner in a session of its own
CLEAR_TIMING = $(foreach m,func shift,$(foreach c,slow typ fast,$(PNR_DIR)/reports/clear_paths_$(m)_$(c).rpt))

$(PNR_DIR)/reports/clear_paths_%.rpt: $(PNR_DIR)/6_final.odb eco/clear_timing.tcl flow/corners.tcl \
                                      $(FLOW_SDC) $(SHIFT_SDC) constraints/iqcal_common.sdc
	TIMING_MODE=$(call timing_mode,$*) TIMING_CORNER=$(call timing_corner,$*) \
	  TIMING_SDC=$(call mode_sdc,$(call timing_mode,$*)) TIMING_LIBS="$($(call upper,$(call timing_corner,$*))_LIB_FILES)" \
	  taskset -c $(PNR_CPUS) $(PNR) eco/clear_timing.tcl 2>&1 | tee $(PNR_DIR)/logs/clear_paths_$*.log

.PHONY: clear-timing
clear-timing: $(CLEAR_TIMING)
	grep -h '^FIGURE clear_paths' $(foreach f,$(CLEAR_TIMING),$(PNR_DIR)/logs/$(patsubst %.rpt,%.log,$(notdir $(f))))
	awk '$$3 < 0 && $$2 ~ /_ns$$/ { print "CLEAR FAIL " $$2 " " $$3 " ns"; bad = 1 } END { exit bad }' \
	  $(foreach f,$(CLEAR_TIMING),$(PNR_DIR)/logs/$(patsubst %.rpt,%.log,$(notdir $(f))))

$(PNR_DIR)/reports/final_ir.rpt: $(PNR_DIR)/6_final.odb flow/final_ir.tcl flow/corners.tcl $(FLOW_SDC)
	taskset -c $(PNR_CPUS) $(PNR) flow/final_ir.tcl 2>&1 | tee $(PNR_DIR)/logs/final_ir.log

# The routed layout merged with the cells' and SRAMs' own GDS
$(PNR_DIR)/$(DESIGN_NAME).gds: $(PNR_DIR)/6_final.odb scripts/merge_gds.py
	GDS_DEF=$(PNR_DIR)/final.def GDS_OUT=$@ klayout -zz -r scripts/merge_gds.py 2>&1 | tee $(PNR_DIR)/logs/merge_gds.log

# Netlists and DEF come with each stage's database
$(PNR_DIR)/3_place.v $(PNR_DIR)/3_place.def: $(PNR_DIR)/3_place.odb
	@test -f $@
$(PNR_DIR)/final.v $(PNR_DIR)/final.def: $(PNR_DIR)/6_final.odb
	@test -f $@

# ------------------------------------------------------------ hand-off views
VIEW_DIR      = $(PNR_DIR)/views
VIEW_CORNERS  = slow typ fast
VIEW_MODES    = func shift
TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
upper         = $(subst slow,SLOW,$(subst typ,TYP,$(subst fast,FAST,$(1))))

VIEW_SDC_SOURCES = $(foreach m,$(VIEW_MODES) common,$(VIEW_DIR)/constraints/$(DESIGN_NAME)_$(m).sdc)
VIEW_FILES = $(DESIGN_NAME).gds $(DESIGN_NAME).lef $(DESIGN_NAME).v $(DESIGN_NAME).pg.v \
             $(foreach c,$(VIEW_CORNERS),$(DESIGN_NAME)_$(c).lib $(DESIGN_NAME)_$(c).spef) \
             $(foreach m,$(VIEW_MODES),$(DESIGN_NAME)_$(m).sdc) $(DESIGN_NAME)_spares.csv

$(VIEW_DIR)/constraints/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# Each corner's model in a session of its own, the constraints of every
# mode in one session with all corners
VIEW_SESSION = VIEW_DIR=$(VIEW_DIR) VIEW_MODES="$(VIEW_MODES)" taskset -c $(PNR_CPUS) $(PNR) flow/views.tcl 2>&1

$(VIEW_DIR)/$(DESIGN_NAME)_%.lib: $(PNR_DIR)/6_final.odb $(VIEW_SDC_SOURCES) flow/views.tcl
	mkdir -p $(PNR_DIR)/reports
	VIEW_CORNERS=$* VIEW_LIBS_$*="$($(call upper,$*)_LIB_FILES)" VIEW_REPORT=$(PNR_DIR)/reports/views_$*.rpt \
	  $(VIEW_SESSION) | tee $(PNR_DIR)/logs/views_$*.log

$(VIEW_DIR)/$(DESIGN_NAME)_%.spef: $(VIEW_DIR)/$(DESIGN_NAME)_%.lib
	@test -f $@
$(VIEW_DIR)/$(DESIGN_NAME).lef: $(VIEW_DIR)/$(DESIGN_NAME)_typ.lib
	@test -f $@

$(VIEW_DIR)/$(DESIGN_NAME)_func.sdc: $(foreach c,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN_NAME)_$(c).lib)
	VIEW_CORNERS="$(VIEW_CORNERS)" $(foreach c,$(VIEW_CORNERS),VIEW_LIBS_$(c)="$($(call upper,$(c))_LIB_FILES)") \
	  VIEW_REPORT=$(PNR_DIR)/reports/views_sdc.rpt $(VIEW_SESSION) | tee $(PNR_DIR)/logs/views_sdc.log
$(foreach m,$(filter-out func,$(VIEW_MODES)),$(VIEW_DIR)/$(DESIGN_NAME)_$(m).sdc): $(VIEW_DIR)/$(DESIGN_NAME)_func.sdc
	@test -f $@

$(VIEW_DIR)/$(DESIGN_NAME).gds: $(PNR_DIR)/$(DESIGN_NAME).gds
	mkdir -p $(@D)
	cp $< $@
$(VIEW_DIR)/$(DESIGN_NAME).v: $(PNR_DIR)/final.v
	mkdir -p $(@D)
	cp $< $@
$(VIEW_DIR)/$(DESIGN_NAME).pg.v: $(PNR_DIR)/6_final.odb
	mkdir -p $(@D)
	cp $(PNR_DIR)/final.pg.v $@

# Spare cells with kind, place and clock, for metal-only changes
$(VIEW_DIR)/$(DESIGN_NAME)_spares.csv: $(PNR_DIR)/6_final.odb scripts/spare_list.tcl flow/spare_cells.tcl
	mkdir -p $(@D)
	SPARE_DEF=$(PNR_DIR)/final.def SPARE_LIST=$@ taskset -c $(PNR_CPUS) $(CHECK) scripts/spare_list.tcl 2>&1 \
	  | tee $(PNR_DIR)/logs/spare_list.log

views: $(addprefix $(VIEW_DIR)/,$(VIEW_FILES))
	cd $(VIEW_DIR) && ls -l $(VIEW_FILES)

# --------------------------------------------------------- views as read
# LEF and Liberty in a one-instance top, each mode's SDC on the netlist and
# SPEF, the GDS against the LEF, the spare list against the netlist and the
# settings. $(1) views, $(2) reports, $(3) work folder.
.PHONY: check-views test-views-check

VIEW_CHECK_DIR = $(BUILD)/own/views
DESIGN_PERIODS := $(shell python3 -c 'import json; \
                    print(" ".join(c["port"] + " " + str(c["period_ns"]) for c in json.load(open("design.json"))["clocks"]))')
VIEW_READ = VIEW_LIMITS="signoff/iqcal.limits.toml signoff/iqcal_block.toml" \
            VIEW_PERIODS="$(DESIGN_PERIODS)" \
            $(foreach c,$(VIEW_CORNERS),VIEW_LIBS_$(c)="$($(call upper,$(c))_LIB_FILES)" \
              VIEW_CELL_LIB_$(c)=$(firstword $($(call upper,$(c))_LIB_FILES))) \
            taskset -c $(PNR_CPUS) $(PNR) scripts/check_views.tcl

define read_views
	mkdir -p $(3); failed=0; \
	VIEW_DIR=$(1) VIEW_REPORTS=$(2) VIEW_WORK=$(3) VIEW_PART=abstract $(VIEW_READ) > $(3)/abstract.log 2>&1 || failed=1; \
	for mode in $(VIEW_MODES); do \
	  VIEW_DIR=$(1) VIEW_REPORTS=$(2) VIEW_WORK=$(3) VIEW_PART=sdc VIEW_MODE=$$mode $(VIEW_READ) > $(3)/sdc_$$mode.log 2>&1 || failed=1; \
	done; \
	$(PYTHON_KL) scripts/check_gds_view.py $(1)/$(DESIGN_NAME).gds $(1)/$(DESIGN_NAME).lef $(addprefix --macro ,$(SRAMS)) \
	  > $(3)/gds.log 2>&1 || failed=1; \
	$(PYTHON_KL) scripts/check_spare_list.py $(1)/$(DESIGN_NAME)_spares.csv $(1)/$(DESIGN_NAME).v $(1)/$(DESIGN_NAME).lef \
	  $(1)/$(DESIGN_NAME).gds --cells $(SC_LEF) $(addprefix --macro ,$(SRAMS)) > $(3)/spares.log 2>&1 || failed=1; \
	grep -h '^VIEWS' $(3)/abstract.log $(foreach m,$(VIEW_MODES),$(3)/sdc_$(m).log) $(3)/gds.log $(3)/spares.log; \
	test $$failed = 0
endef

check-views: views
	$(call read_views,$(VIEW_DIR),$(PNR_DIR)/reports,$(VIEW_CHECK_DIR))

# Views with a taller outline, a pin on the north edge, TopMetal2 in a
# supply pin and an obstruction, the slow model as the fast one, no shift
# SDC and a spare list with four faults must fail, and so must a report
# without a clock's arrival. The spare list is not written from a layout
# with a spare flop off the clock.
VIEW_CASE_DIR = $(BUILD)/own/views_case
SPARE_FLOP_COUNT = $(shell echo $$(( $(word 3,$(SPARE_FLOPS)) * $(SPARE_CONTROL) )))

test-views-check: views
	$(PYTHON_KL) tests/cases/make_bad_views.py $(VIEW_DIR) $(PNR_DIR)/reports $(VIEW_CASE_DIR)
	if ( $(call read_views,$(VIEW_CASE_DIR)/views,$(PNR_DIR)/reports,$(VIEW_CASE_DIR)/bad) ); then \
	  echo "check-views passed the bad views"; exit 1; \
	fi
	grep -q '^VIEWS FAIL LEF size 2949.60 x 620.00 um, floorplan 2949.60 x 608.58 um' $(VIEW_CASE_DIR)/bad/abstract.log
	grep -q '^VIEWS FAIL pin tx_in_q\[5\] on the north edge, expected west' $(VIEW_CASE_DIR)/bad/abstract.log
	grep -q '^VIEWS FAIL supply pin VDD has 114 shapes on TopMetal2' $(VIEW_CASE_DIR)/bad/abstract.log
	grep -q '^VIEWS FAIL obstruction on TopMetal2' $(VIEW_CASE_DIR)/bad/abstract.log
	grep -q '^VIEWS FAIL clock to output of tx_out not ordered' $(VIEW_CASE_DIR)/bad/abstract.log
	grep -q '^VIEWS FAIL cannot read .*/iqcal_shift.sdc' $(VIEW_CASE_DIR)/bad/sdc_shift.log
	grep -q '^VIEWS FAIL GDS extent 2949.60 x 608.58 um' $(VIEW_CASE_DIR)/bad/gds.log
	grep -q '^VIEWS FAIL spare_[0-9]*_dff_[0-9]* (sg13g2_sdfrbp_1) is in the netlist but not in the spare list' $(VIEW_CASE_DIR)/bad/spares.log
	grep -q '^VIEWS FAIL spare_[0-9]*_nand2_[0-9]* is sg13g2_nand2_2 in the spare list and sg13g2_nand2_1 in the netlist' \
	  $(VIEW_CASE_DIR)/bad/spares.log
	grep -q '^VIEWS FAIL spare_[0-9]*_nand2_[0-9]* of kind nand2 is sg13g2_nand2_2, the settings give sg13g2_nand2_1' \
	  $(VIEW_CASE_DIR)/bad/spares.log
	grep -q "^VIEWS FAIL spare list has $$(( $(SPARE_FLOP_COUNT) - 1 )) dff cells, the settings give $(SPARE_FLOP_COUNT)" \
	  $(VIEW_CASE_DIR)/bad/spares.log
	grep -q '^VIEWS FAIL spare_[0-9]*_inv_[0-9]* at (.*) um overlaps RM_IHPSG13_1P_256x32_c2_bm_bist' $(VIEW_CASE_DIR)/bad/spares.log
	grep -q "^VIEWS FAIL spare_[0-9]*_dff_[0-9]* has clock 'clk_fast', which is not a clock port of the design" $(VIEW_CASE_DIR)/bad/spares.log
	sed '0,/ ( spare_[0-9]*_dff_[0-9]* CLK )/s///' $(PNR_DIR)/final.def > $(VIEW_CASE_DIR)/unclocked.def
	if SPARE_DEF=$(VIEW_CASE_DIR)/unclocked.def SPARE_LIST=$(VIEW_CASE_DIR)/unclocked.csv \
	   taskset -c $(PNR_CPUS) $(CHECK) scripts/spare_list.tcl > $(VIEW_CASE_DIR)/unclocked.log 2>&1; then \
	  echo "the spare list was written with a spare flop off the clock"; exit 1; \
	fi
	grep -q '^SPARES FAIL no clock port behind spare_[0-9]*_dff_[0-9]*/CLK' $(VIEW_CASE_DIR)/unclocked.log
	test ! -e $(VIEW_CASE_DIR)/unclocked.csv
	if ( $(call read_views,$(VIEW_DIR),$(VIEW_CASE_DIR)/reports,$(VIEW_CASE_DIR)/report) ); then \
	  echo "check-views passed a report without the control clock's arrival"; exit 1; \
	fi
	grep -q '^VIEWS FAIL .*views_fast.rpt has no mean arrival of clk_ctrl' $(VIEW_CASE_DIR)/report/abstract.log
	@echo "check-views rejects the bad views and the incomplete report, the spare list an unclocked flop"

# ----------------------------------------------- the 122.88 MHz product
# Every port budget is given in ns, so a layout closed at 6.510 ns must
# also meet the functional constraints at release 1.2's 8.138 ns. They are
# timed on this layout at both corners, with the period as the only change.
GRADE_TIMING = PNR_DIR=$(PNR_DIR) SLOW_LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" \
               scripts/grade_timing.sh

.PHONY: check-grade-8138 test-grade-check slack-groups

check-grade-8138: $(PNR_DIR)/6_final.odb scripts/grade_timing.sh
	$(GRADE_TIMING) 8.138
	@echo "GRADE PASS the layout meets the functional constraints at 8.138 ns"

# At 5.0 ns the same layout must fail setup
test-grade-check: $(PNR_DIR)/6_final.odb scripts/grade_timing.sh
	if $(GRADE_TIMING) 5.0 > $(PNR_DIR)/logs/grade_5000.out 2>&1; then \
	  echo "the grade check passed a 5.0 ns sample clock"; exit 1; \
	fi
	grep -q '^GRADE FAIL grade_5000_func_slow_setup_ns -' $(PNR_DIR)/logs/grade_5000.out
	@echo "the grade check rejects the 5.0 ns sample clock"

# Setup slack by register group at the slow corner, for run records. Any
# routed layout with its SPEF and any functional SDC can be named.
SLACK_DEF   ?= $(PNR_DIR)/final.def
SLACK_SPEF  ?= $(PNR_DIR)/final_slow.spef
SLACK_SDC   ?= $(FLOW_SDC)
SLACK_LIMIT ?= 0.5

slack-groups:
	SLACK_DEF=$(SLACK_DEF) SLACK_SPEF=$(SLACK_SPEF) SLACK_SDC=$(SLACK_SDC) SLACK_LIMIT=$(SLACK_LIMIT) \
	  SLACK_LIBS="$(SLOW_LIB_FILES)" taskset -c $(PNR_CPUS) $(CHECK) scripts/slack_by_group.tcl 2>&1 | grep '^SLACK'

floorplan: $(PNR_DIR)/2_floorplan.odb
global-place: $(PNR_DIR)/3_1_global_place.odb
spares:    $(PNR_DIR)/3_2_spares.odb
place:     $(PNR_DIR)/3_place.odb
cts:       $(PNR_DIR)/4_cts.odb
route:     $(PNR_DIR)/5_route.odb
eco:       $(PNR_DIR)/5_1_eco.odb
finish:    $(PNR_DIR)/6_final.odb final-timing final-ir
final-timing: $(FINAL_TIMING)
final-ir:  $(PNR_DIR)/reports/final_ir.rpt
gds:       $(PNR_DIR)/$(DESIGN_NAME).gds

# ------------------------------------------------------------------ checks
OPENROAD ?= openroad
CHECK     = $(OPENROAD) -no_init -no_splash -exit

check-floorplan: $(PNR_DIR)/3_place.odb
	$(CHECK) scripts/check_floorplan.tcl 2>&1 | tee $(PNR_DIR)/logs/check_floorplan.log

# The routed layout against the same targets, and the slice registers
# against their scripted places
check-final: $(PNR_DIR)/6_final.odb
	CHECK_DEF=$(PNR_DIR)/final.def $(CHECK) scripts/check_floorplan.tcl 2>&1 | tee $(PNR_DIR)/logs/check_final.log
	$(CHECK) scripts/measure_slices.tcl 2>&1 | tee $(PNR_DIR)/logs/measure_slices.log
	$(MAKE) --no-print-directory comp-timing

# Every compensator path meets setup at the slow corner on the routed layout
COMP_ENV = COMP_DEF=$(PNR_DIR)/final.def COMP_SPEF=$(PNR_DIR)/final_slow.spef COMP_LIBS="$(SLOW_LIB_FILES)"

comp-timing: $(PNR_DIR)/6_final.odb
	$(COMP_ENV) COMP_SDC=constraints/iqcal_func.sdc $(CHECK) scripts/comp_timing.tcl 2>&1 | tee $(PNR_DIR)/logs/comp_timing.log

# The check must fail when the sample clock is cut to 4 ns
test-comp-timing: $(PNR_DIR)/6_final.odb
	$(COMP_ENV) COMP_SDC=tests/cases/comp_timing_tight.sdc $(CHECK) scripts/comp_timing.tcl > $(PNR_DIR)/logs/comp_timing_bad.log 2>&1 \
	  && { echo "comp_timing passed a 4 ns sample clock"; exit 1; } || true
	grep -q "^COMP FAIL compensator setup slack" $(PNR_DIR)/logs/comp_timing_bad.log
	@echo "comp_timing rejects the 4 ns sample clock"

# The check must reject a placed design with one SRAM turned, one pin
# moved to the north edge and one scan pin moved along the south edge.
# Copies of the placed design with one flop off its chain must fail the
# scan coverage: a functional flop cut out (and nothing else fails), a
# spare flop renamed and a spare flop of another cell.
SCAN_DEF_CASES = $(BUILD)/own/floorplan_case

test-floorplan-check: $(PNR_DIR)/3_place.odb
	CHECK_DEF=tests/cases/floorplan_bad.def $(CHECK) scripts/check_floorplan.tcl > $(PNR_DIR)/logs/check_bad.log 2>&1 \
	  && { echo "check_floorplan passed a bad floorplan"; exit 1; } || true
	grep -q "FAIL macro u_sram_cap0b orientation" $(PNR_DIR)/logs/check_bad.log
	grep -q "FAIL pin tx_in_q\[5\] side" $(PNR_DIR)/logs/check_bad.log
	grep -q "FAIL scan pin scan_in\[3\] place Metal2 1087.580 0.000 1087.780 0.720, wanted Metal2 1082.780" $(PNR_DIR)/logs/check_bad.log
	grep -q "FAIL spare clusters 0 clusters" $(PNR_DIR)/logs/check_bad.log
	@echo "check_floorplan rejects the bad floorplan"
	mkdir -p $(SCAN_DEF_CASES)
	for mode in skip rename master; do \
	  CASE_DEF=$(PNR_DIR)/3_place.def CASE_OUT=$(SCAN_DEF_CASES)/$$mode.def CASE_MODE=$$mode \
	    $(CHECK) tests/cases/break_scan_def.tcl > $(SCAN_DEF_CASES)/$$mode.case.log 2>&1 \
	    || { grep '^CASE' $(SCAN_DEF_CASES)/$$mode.case.log; exit 1; }; \
	  flop=$$(sed -n 's/^CASE [a-z]* flop \([^ ]*\) .*/\1/p' $(SCAN_DEF_CASES)/$$mode.case.log); \
	  test -n "$$flop"; \
	  if CHECK_DEF=$(SCAN_DEF_CASES)/$$mode.def $(CHECK) scripts/check_floorplan.tcl > $(SCAN_DEF_CASES)/$$mode.log 2>&1; then \
	    echo "check_floorplan passed a scan flop off its chain ($$mode)"; exit 1; \
	  fi; \
	  grep -F "  scan flop $$flop (" $(SCAN_DEF_CASES)/$$mode.log; \
	  grep '^FAIL scan coverage [0-9]* of [0-9]* scan flops chained, [0-9]* spare flops apart' $(SCAN_DEF_CASES)/$$mode.log; \
	done
	grep -q '^check_floorplan: 1 failures' $(SCAN_DEF_CASES)/skip.log
	grep -q '^FAIL spare cells' $(SCAN_DEF_CASES)/rename.log
	grep -q "^  spare spare_[0-9]*_dff_[0-9]* is sg13g2_[a-z]*_[0-9], wanted $(word 2,$(SPARE_FLOPS))" $(SCAN_DEF_CASES)/master.log
	@echo "check_floorplan rejects each scan flop off its chain"

ci-flow: check-floorplan test-floorplan-check

# ---------------------------------------------------------------- pictures
picture: $(PNR_DIR)/3_place.odb
	PICTURE_DEF=$(PNR_DIR)/3_place.def PICTURE_PNG=runs/place_layout.png PICTURE_WIDTH=1200 \
	  QT_QPA_PLATFORM=offscreen $(CHECK) scripts/layout_picture.tcl

picture-final: $(PNR_DIR)/6_final.odb
	PICTURE_DEF=$(PNR_DIR)/final.def PICTURE_PNG=runs/final_layout.png PICTURE_WIDTH=1200 PICTURE_ROUTES=1 \
	  QT_QPA_PLATFORM=offscreen $(CHECK) scripts/layout_picture.tcl

# Release 1.2: the units behind the new clock gates, the gates and the
# active tap set picked out
GATED_CELLS = u_sram_* u_bist* u_capture* u_regs* u_comp?/active_taps* *_cg*

picture-gating: $(PNR_DIR)/6_final.odb
	PICTURE_DEF=$(PNR_DIR)/final.def PICTURE_PNG=runs/gating_layout.png PICTURE_WIDTH=1200 \
	  PICTURE_HIGHLIGHT="$(GATED_CELLS)" QT_QPA_PLATFORM=offscreen $(CHECK) -gui scripts/layout_picture.tcl

# Release 1.4: the spare cell clusters picked out
picture-spares: $(PNR_DIR)/6_final.odb
	PICTURE_DEF=$(PNR_DIR)/final.def PICTURE_PNG=runs/spares_layout.png PICTURE_WIDTH=1200 \
	  PICTURE_HIGHLIGHT="spare_*" QT_QPA_PLATFORM=offscreen $(CHECK) -gui scripts/layout_picture.tcl

density: $(PNR_DIR)/3_place.odb
	PICTURE_DEF=$(PNR_DIR)/3_place.def PICTURE_PNG=runs/place_density.png PICTURE_WIDTH=800 \
	  QT_QPA_PLATFORM=offscreen $(CHECK) scripts/density_map.tcl 2>&1 | tee $(PNR_DIR)/reports/place_density.txt

# Two survivors of the mutant draw are equivalent, which sign-off's own
# proof leaves undecided on the whole design. They are proved on the
# saturation logic alone, and a held sign bit must be found to differ.
mutant-equiv:
	scripts/mutant_equiv/prove.sh tap_limit_miter
	scripts/mutant_equiv/prove.sh sum_limit_miter STUCK_BIT=23
	! scripts/mutant_equiv/prove.sh sum_limit_miter STUCK_BIT=31
	@echo "mutant-equiv: both survivors equivalent, and a differing mutant is found"

# ---------------------------------------------------------------- sign-off
SIGNOFF     ?= signoff
SIGNOFF_CFG  = signoff/iqcal.toml

# Release 1.4's sign-off against the frozen layout of release 1.3 and its
# own checks, then release 1.5's against release 1.4, release 1.6's
# against release 1.5 and release 1.7's against release 1.2. The builds
# of releases 1.2 and 1.3 run on their own CPUs beside this tree's layouts
# when make is given -j.
signoff: release-1.3 release-1.2 views final-timing final-ir eco-layout eco-synth
	$(SIGNOFF) run $(SIGNOFF_CFG)
	$(MAKE) --no-print-directory check-final own-checks mutant-equiv check-views test-views-check \
	  check-lef test-lef-check test-sat-mutants power-groups check-grade-8138 test-grade-check
	$(MAKE) --no-print-directory signoff-eco
	$(MAKE) --no-print-directory signoff-reset-eco
	$(MAKE) --no-print-directory signoff-release-1.7

# The abstract must equal release 1.3's but for the antenna areas of pins,
# which follow the wires behind them, and a taller outline must fail.
RELEASE_LEF = $(RELEASE_DIR)/1.3/iqcal.lef
LEF_CASE    = $(BUILD)/own/lef_case

check-lef: views release-1.3
	python3 scripts/compare_lef.py $(RELEASE_LEF) $(VIEW_DIR)/$(DESIGN_NAME).lef

test-lef-check: views release-1.3
	mkdir -p $(LEF_CASE)
	sed 's/SIZE 2949.6 BY 608.58/SIZE 2949.6 BY 620/' $(VIEW_DIR)/$(DESIGN_NAME).lef > $(LEF_CASE)/taller.lef
	if python3 scripts/compare_lef.py $(RELEASE_LEF) $(LEF_CASE)/taller.lef > $(LEF_CASE)/taller.log; then \
	  echo "compare_lef passed a taller outline"; exit 1; \
	fi
	grep -q "^LEF FAIL line .*'SIZE 2949.6 BY 608.58 ;' became 'SIZE 2949.6 BY 620 ;'" $(LEF_CASE)/taller.log
	@echo "compare_lef rejects the taller outline"

# ------------------------------------------------------------ release 1.5
# The RTL and testbench changes of release 1.5 are patches on a copy of
# this tree, and its layout a metal-only change on the spare cells of
# release 1.4's routed layout (eco/clear_cmd.tcl). The copy is refreshed by
# content, so that an unchanged file keeps its date and synthesis is not
# redone for nothing.
ECO_DIR     = $(BUILD)/eco
ECO_SRC     = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/release_1_5_*.patch))
ECO_TREE    = Makefile design.json constraints doc eco flow model rtl scripts signoff tb tests tools
ECO_CFG     = signoff/iqcal_eco.toml
ECO_MAKE    = $(MAKE) --no-print-directory -C $(ECO_SRC) BUILD=$(abspath $(ECO_DIR)) \
                NETLIST=$(abspath $(ECO_DIR))/synth/iqcal.v STAGES=$(abspath $(ECO_DIR))/synth/stages \
                ECO_START=$(abspath $(PNR_DIR))/6_final.odb

.PHONY: eco-src eco-synth eco-layout eco-checks signoff-eco signoff-eco-ci picture-eco picture-release check-eco-lef test-eco-lef-check \
        check-eco-routes check-eco-arrivals test-eco-arrivals-check test-eco-faults

# $(1) folder of the copy, $(2) patches in the order they apply
define patched_copy
	rm -rf $(1)/src.new
	mkdir -p $(1)/src.new $(1)/src
	cp -r $(ECO_TREE) $(1)/src.new/
	for patch in $(2); do patch -s -p1 -d $(1)/src.new < $$patch; done
	rsync -rc --delete $(1)/src.new/ $(1)/src/
	rm -rf $(1)/src.new
	python3 scripts/eco_design.py $(1)/src/design.json $(1)/src > $(1)/design.json.new
	cmp -s $(1)/design.json.new $(1)/design.json || mv $(1)/design.json.new $(1)/design.json
	rm -f $(1)/design.json.new
endef

eco-src:
	$(call patched_copy,$(ECO_DIR),$(ECO_PATCHES))

# Synthesis of the patched RTL, the reference of the equivalence checks
eco-synth: eco-src
	$(ECO_MAKE) synth

# Release 1.5's layout, final timing, drop and views
eco-layout: eco-src $(PNR_DIR)/6_final.odb
	$(ECO_MAKE) views final-timing final-ir

# The project's own checks on release 1.5's database in the copy, and its
# equivalence with the patched RTL and with the synthesis of it. Release
# 1.4's netlist must be found different from that synthesis.
eco-checks: eco-layout eco-synth
	$(ECO_MAKE) check-final own-checks check-views test-views-check check-grade-8138 clear-timing \
	  equiv-layout equiv-netlist test-equiv-netlist OTHER_NETLIST=$(abspath $(PNR_DIR))/final.v \
	  OTHER_DIFFERS='$(ECO_OTHER_DIFFERS)'
	$(MAKE) --no-print-directory check-eco-routes check-eco-arrivals test-eco-arrivals-check check-eco-lef test-eco-lef-check \
	  test-clear-faults test-eco-faults

ECO_OTHER_DIFFERS = PO: reg_rdata[8]

# The patched testbench on release 1.5's layout netlist must pass the runs
# named below, and fail them on a copy without the clear term in the
# solver's clock gate enable and on one with CLEAR acting while busy.
ECO_FAULT_RUNS = gate_enable="+test=regport" while_busy="+test=calibrate"

test-eco-faults: eco-layout
	SIM="$(SIM)" taskset -c $(CHECK_CPUS) tests/cases/run_eco_faults.sh $(ECO_SRC) $(ECO_DIR)/pnr/final.v \
	  $(ECO_DIR)/netlist_faults $(ECO_FAULT_RUNS)

signoff-eco: eco-layout eco-synth
	$(SIGNOFF) run $(ECO_CFG)
	$(MAKE) --no-print-directory eco-checks

# Nets whose wiring differs from release 1.4, clock nets among them
check-eco-routes: eco-layout
	python3 scripts/compare_routes.py $(PNR_DIR)/final.def $(ECO_DIR)/pnr/final.def

# Mean clock arrivals of release 1.5 against release 1.4 by corner. A
# report without a clock's arrival must fail.
ECO_CLOCKS = $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')

check-eco-arrivals: eco-layout
	python3 scripts/compare_arrivals.py $(PNR_DIR)/reports $(ECO_DIR)/pnr/reports $(ECO_CLOCKS)

test-eco-arrivals-check: eco-layout
	rm -rf $(ECO_DIR)/arrivals_case
	mkdir -p $(ECO_DIR)/arrivals_case
	cp $(ECO_DIR)/pnr/reports/views_*.rpt $(ECO_DIR)/arrivals_case/
	sed -i '/^mean_arrival clk_ctrl /d' $(ECO_DIR)/arrivals_case/views_typ.rpt
	if python3 scripts/compare_arrivals.py $(PNR_DIR)/reports $(ECO_DIR)/arrivals_case $(ECO_CLOCKS) \
	   > $(ECO_DIR)/arrivals_case/compare.log; then \
	  echo "compare_arrivals passed a report without clk_ctrl at typ"; exit 1; \
	fi
	grep -q '^ARRIVALS FAIL no mean arrival of clk_ctrl at typ in the final reports' $(ECO_DIR)/arrivals_case/compare.log
	@echo "compare_arrivals rejects the report without clk_ctrl at typ"

# Release 1.5's abstract must equal release 1.4's but for the antenna areas
# of pins whose wires the change rerouted, and a taller outline must fail.
ECO_LEFS = $(VIEW_DIR)/$(DESIGN_NAME).lef $(ECO_DIR)/pnr/views/$(DESIGN_NAME).lef

check-eco-lef: views eco-layout
	python3 scripts/compare_lef.py $(ECO_LEFS)

test-eco-lef-check: views eco-layout
	mkdir -p $(ECO_DIR)/lef_case
	sed 's/SIZE 2949.6 BY 608.58/SIZE 2949.6 BY 620/' $(lastword $(ECO_LEFS)) > $(ECO_DIR)/lef_case/taller.lef
	if python3 scripts/compare_lef.py $(firstword $(ECO_LEFS)) $(ECO_DIR)/lef_case/taller.lef > $(ECO_DIR)/lef_case/taller.log; then \
	  echo "compare_lef passed a taller outline"; exit 1; \
	fi
	grep -q "^LEF FAIL line .*'SIZE 2949.6 BY 608.58 ;' became 'SIZE 2949.6 BY 620 ;'" $(ECO_DIR)/lef_case/taller.log
	@echo "compare_lef rejects the taller outline"

# The patched benches on the patched RTL, for CI
signoff-eco-ci: eco-src
	$(SIGNOFF) run $(ECO_CFG) --only lock,design,bench --out $(BUILD)/signoff/eco_ci

# The used spares and their new nets on the part of release 1.5 that
# holds them
picture-eco: eco-layout
	PICTURE_DEF=$(ECO_DIR)/pnr/final.def PICTURE_PNG=runs/eco_detail.png PICTURE_WIDTH=1400 \
	  PICTURE_AREA="$(ECO_PICTURE_AREA)" PICTURE_HIGHLIGHT="$$(sed -n 's/^FIGURE eco_gate [^ ]* [^ ]* \([^ ]*\) .*/\1/p' \
	  $(ECO_DIR)/pnr/logs/clear_cmd.log)" PICTURE_NETS="eco_*" QT_QPA_PLATFORM=offscreen $(CHECK) -gui scripts/layout_picture.tcl

ECO_PICTURE_AREA = 760.0 0.0 1700.0 300.0

# README's picture: release 1.6's final layout with the free spares in
# yellow, the 23 used spares in cyan and the 168 compensator slice
# registers in red beside the SRAM row
SLICE_CELLS = u_comp?/in_?_q* u_comp?/delay_?_q* u_comp?/result_?_q* u_comp?/out_?_q*

picture-release: reset-eco-layout
	PICTURE_DEF=$(R16_DIR)/pnr/final.def PICTURE_PNG=runs/release_layout.png PICTURE_WIDTH=1200 \
	  PICTURE_HIGHLIGHT="spare_*" PICTURE_GROUPS="$(foreach p,$(SLICE_CELLS),3 $(p)) $$(sed -n \
	  's/^FIGURE eco_gate [^ ]* [^ ]* \([^ ]*\) .*/2 \1/p' $(ECO_DIR)/pnr/logs/clear_cmd.log)" \
	  QT_QPA_PLATFORM=offscreen $(CHECK) -gui scripts/layout_picture.tcl

# ------------------------------------------------------------ release 1.6
# Release 1.6 asserts the sample reset through its synchronizers. Its RTL
# and testbench changes are patches on release 1.5's copy, and its layout
# a metal-only change of release 1.5's routed layout (eco/reset_sync.tcl).
R16_DIR     = $(BUILD)/reset_eco
R16_SRC     = $(R16_DIR)/src
R16_PATCHES = $(ECO_PATCHES) $(sort $(wildcard eco/release_1_6_*.patch))
R16_CFG     = signoff/iqcal_reset_eco.toml
R16_MAKE    = $(MAKE) --no-print-directory -C $(R16_SRC) BUILD=$(abspath $(R16_DIR)) \
                NETLIST=$(abspath $(R16_DIR))/synth/iqcal.v STAGES=$(abspath $(R16_DIR))/synth/stages \
                ECO_START=$(abspath $(ECO_DIR))/pnr/6_final.odb ECO_SCRIPT=eco/reset_sync.tcl

.PHONY: reset-eco-src reset-eco-synth reset-eco-layout reset-eco-checks signoff-reset-eco signoff-reset-eco-ci \
        reset-timing test-reset-timing check-reset-eco-routes check-reset-eco-arrivals check-reset-eco-lef \
        test-reset-edge-check picture-reset-eco

reset-eco-src:
	$(call patched_copy,$(R16_DIR),$(R16_PATCHES))

reset-eco-synth: reset-eco-src
	$(R16_MAKE) synth

reset-eco-layout: reset-eco-src eco-layout
	$(R16_MAKE) views final-timing final-ir

# The project's own checks on release 1.6's database, its equivalence with
# the patched RTL and with the synthesis of it, which release 1.5's netlist
# must fail, and the paths through the registers that the sample reset
# clears
reset-eco-checks: reset-eco-layout reset-eco-synth
	$(ECO_MAKE) $(abspath $(ECO_DIR))/pnr/slices.txt
	$(R16_MAKE) check-final own-checks check-views test-views-check check-grade-8138 clear-timing \
	  equiv-layout equiv-netlist test-equiv-netlist OTHER_NETLIST=$(abspath $(ECO_DIR))/pnr/final.v \
	  OTHER_DIFFERS='PO:' OTHER_POINT='$(R16_OTHER_POINT)'
	$(MAKE) --no-print-directory reset-timing test-reset-timing check-reset-eco-routes check-reset-eco-arrivals \
	  check-reset-eco-lef test-reset-edge-check

R16_OTHER_POINT = u_sample_rst_ctrl_sync/meta

signoff-reset-eco: reset-eco-layout reset-eco-synth
	$(SIGNOFF) run $(R16_CFG)
	$(MAKE) --no-print-directory reset-eco-checks

signoff-reset-eco-ci: reset-eco-src
	$(SIGNOFF) run $(R16_CFG) --only lock,design,bench --out $(BUILD)/signoff/reset_eco_ci

# Paths from the sample reset's synchronizers through the registers that
# it clears, at the slow and fast corners in sessions of their own. A
# sample clock cut to 4 ns must make the check fail.

# $(1) corner, $(2) its libraries, $(3) constraints, $(4) log, $(5) build
# folder, release 1.6's if not given, $(6) report name, reset_paths if not
# given
run_reset_timing = BUILD_DIR=$(abspath $(or $(5),$(R16_DIR)))/pnr TIMING_CORNER=$(1) TIMING_LIBS="$(2)" TIMING_SDC=$(3) \
                     TIMING_NAME=$(or $(6),reset_paths) taskset -c $(PNR_CPUS) $(PNR) eco/reset_timing.tcl > $(4) 2>&1

reset-timing: reset-eco-layout
	$(call run_reset_timing,slow,$(SLOW_LIB_FILES),$(R16_SRC)/constraints/iqcal_func.sdc,$(R16_DIR)/pnr/logs/reset_timing_slow.log) \
	  || { grep '^RESET\|rror' $(R16_DIR)/pnr/logs/reset_timing_slow.log; exit 1; }
	$(call run_reset_timing,fast,$(FAST_LIB_FILES),$(R16_SRC)/constraints/iqcal_func.sdc,$(R16_DIR)/pnr/logs/reset_timing_fast.log) \
	  || { grep '^RESET\|rror' $(R16_DIR)/pnr/logs/reset_timing_fast.log; exit 1; }
	grep -h '^FIGURE reset_paths\|^RESET' $(R16_DIR)/pnr/logs/reset_timing_slow.log $(R16_DIR)/pnr/logs/reset_timing_fast.log

test-reset-timing: reset-eco-layout
	if $(call run_reset_timing,slow,$(SLOW_LIB_FILES),$(abspath tests/cases/comp_timing_tight.sdc),$(R16_DIR)/pnr/logs/reset_timing_bad.log,,reset_paths_bad); then \
	  echo "reset_timing passed a 4 ns sample clock"; exit 1; \
	fi
	grep -q '^RESET FAIL slow setup clk_sample slack -' $(R16_DIR)/pnr/logs/reset_timing_bad.log
	@echo "reset_timing rejects the 4 ns sample clock"

# Nets whose wiring differs from release 1.5
check-reset-eco-routes: reset-eco-layout
	python3 scripts/compare_routes.py $(ECO_DIR)/pnr/final.def $(R16_DIR)/pnr/final.def

check-reset-eco-arrivals: reset-eco-layout
	python3 scripts/compare_arrivals.py $(ECO_DIR)/pnr/reports $(R16_DIR)/pnr/reports $(ECO_CLOCKS)

check-reset-eco-lef: reset-eco-layout
	python3 scripts/compare_lef.py $(ECO_DIR)/pnr/views/$(DESIGN_NAME).lef $(R16_DIR)/pnr/views/$(DESIGN_NAME).lef

# The four rerouted nets and the synchronizers' flops on the part of
# release 1.6 that holds them
R16_PICTURE_AREA = 1380.0 0.0 1620.0 180.0

picture-reset-eco: reset-eco-layout
	PICTURE_DEF=$(R16_DIR)/pnr/final.def PICTURE_PNG=runs/reset_eco_detail.png PICTURE_WIDTH=900 \
	  PICTURE_AREA="$(R16_PICTURE_AREA)" PICTURE_HIGHLIGHT="u_sample_rst_sync?/* u_sample_rst_ctrl_sync?/*" \
	  PICTURE_NETS="$$(sed -n 's/^eco: .*: reset \([^ ]*\) from .*, constant high \([^ ]*\)$$/\1 \2/p' \
	  $(R16_DIR)/pnr/logs/reset_sync.log | tr '\n' ' ')" QT_QPA_PLATFORM=offscreen $(CHECK) -gui scripts/layout_picture.tcl

# Release 1.6's rules bench on release 1.5's RTL: the front end's
# completion term must be seen to change between clk_ctrl edges
test-reset-edge-check: reset-eco-src eco-src
	$(MAKE) --no-print-directory -C $(R16_SRC) BUILD=$(abspath $(R16_DIR)) rules-on-rtl RULES_RTL=$(abspath $(ECO_SRC))
	! grep -q '^exit 0$$' $(R16_DIR)/own/rules_on/top.log
	grep -q '^RULES FAIL' $(R16_DIR)/own/rules_on/top.log
	grep -q '^RULES edge: .*u_regport.complete' $(R16_DIR)/own/rules_on/top.log
	@echo "the rules bench rejects release 1.5's RTL on the front end's completion term"

# ------------------------------------------------------------ release 1.7
# Release 1.7 is release 1.2, the 122.88 MHz product, with the sample
# reset asserted through its synchronizers, as in release 1.6. Its copy is
# release 1.2's commit with patches: the RTL change of release 1.6, the
# testbench changes of release 1.6 and a metal-only stage in release 1.2's
# make. Its layout is the change of eco/reset_sync.tcl on release 1.2's
# routed layout, which make release-1.2 rebuilds, and its make is release
# 1.2's own, with its constraints, views and checks.
R17_DIR     = $(BUILD)/release_1_7
R17_SRC     = $(R17_DIR)/src
R17_BASE    = $(RELEASE_1.2_COMMIT)
R17_PATCHES = $(sort $(wildcard eco/release_1_7_*.patch))
R17_CFG     = signoff/iqcal_release_1_7.toml
R17_START   = $(RELEASE_DIR)/1.2/src/build/pnr
R17_MAKE    = $(MAKE) --no-print-directory -C $(R17_SRC) BUILD=$(abspath $(R17_DIR)) \
                NETLIST=$(abspath $(R17_DIR))/synth/iqcal.v STAGES=$(abspath $(R17_DIR))/synth/stages \
                ECO_START=$(abspath $(R17_START))/6_final.odb ECO_SCRIPT=eco/reset_sync.tcl

.PHONY: release-1.7-src release-1.7-synth release-1.7-layout release-1.7-checks signoff-release-1.7 \
        signoff-release-1.7-ci test-release-1.7-equiv test-release-1.7-reset-timing release-1.7-reset-timing check-release-1.7-routes check-release-1.7-arrivals \
        check-release-1.7-lef test-release-1.2-edge-check picture-release-1.7

# The copy of release 1.2's commit with the patches, refreshed by content
# as patched_copy does, and the change script beside them
release-1.7-src:
	rm -rf $(R17_DIR)/src.new
	mkdir -p $(R17_DIR)/src.new/eco $(R17_DIR)/src
	git archive $(R17_BASE) $(filter-out eco,$(ECO_TREE)) | tar -x -C $(R17_DIR)/src.new
	for patch in $(R17_PATCHES); do patch -s -p1 -d $(R17_DIR)/src.new < $$patch; done
	cp eco/reset_sync.tcl $(R17_DIR)/src.new/eco/
	rsync -rc --delete $(R17_DIR)/src.new/ $(R17_SRC)/
	rm -rf $(R17_DIR)/src.new
	python3 scripts/eco_design.py $(R17_SRC)/design.json $(R17_SRC) > $(R17_DIR)/design.json.new
	cmp -s $(R17_DIR)/design.json.new $(R17_DIR)/design.json || mv $(R17_DIR)/design.json.new $(R17_DIR)/design.json
	rm -f $(R17_DIR)/design.json.new

# Synthesis of the patched RTL by release 1.2's script, the reference of
# the equivalence checks
release-1.7-synth: release-1.7-src
	$(R17_MAKE) synth

# Release 1.7's layout, final timing, drop and views
release-1.7-layout: release-1.7-src release-1.2
	$(R17_MAKE) views final-timing final-ir

# Release 1.2's own checks on release 1.7's database, its equivalence with
# the patched RTL, which release 1.2's netlist must fail, and from this
# tree the paths through the registers that the sample reset clears and
# the comparisons with release 1.2
release-1.7-checks: release-1.7-layout release-1.7-synth
	$(R17_MAKE) check-final own-checks check-views test-views-check equiv-layout
	$(MAKE) --no-print-directory test-release-1.7-equiv release-1.7-reset-timing test-release-1.7-reset-timing \
	  check-release-1.7-routes \
	  check-release-1.7-arrivals check-release-1.7-lef test-release-1.2-edge-check

# Release 1.2's layout netlist against the patched RTL must differ, with a
# synchronizer's first flop among the suspects of the diagnosis
R17_OTHER = $(R17_DIR)/equiv_release_1_2

test-release-1.7-equiv: release-1.7-synth release-1.2
	mkdir -p $(R17_OTHER)/pnr
	if $(R17_MAKE) equiv-layout BUILD=$(abspath $(R17_OTHER)) SYNTH_DIR=$(abspath $(R17_DIR))/synth \
	   LAYOUT_NETLIST=$(abspath $(R17_START))/final.v > $(R17_OTHER)/make.log 2>&1; then \
	  echo "equivalence passed release 1.2's netlist against release 1.7's RTL"; exit 1; \
	fi
	grep -q 'Found difference' $(R17_OTHER)/pnr/equiv.log
	grep 'diagnosis: suspect: ' $(R17_OTHER)/pnr/equiv.log | grep -qF '$(R17_OTHER_POINT)'
	@echo "equivalence finds release 1.2's netlist different from release 1.7's RTL, suspect $(R17_OTHER_POINT)"

R17_OTHER_POINT = u_sample_rst_sync/meta

# Release 1.7's sign-off ends SIGNOFF OPEN: every check passes but the
# mutant draw, which signoff/pending lists. Its own checks follow.
signoff-release-1.7: release-1.7-layout release-1.7-synth
	$(SIGNOFF) run $(R17_CFG)
	$(MAKE) --no-print-directory release-1.7-checks

signoff-release-1.7-ci: release-1.7-src
	$(SIGNOFF) run $(R17_CFG) --only lock,design,bench --out $(BUILD)/signoff/release_1_7_ci

release-1.7-reset-timing: release-1.7-layout
	$(call run_reset_timing,slow,$(SLOW_LIB_FILES),$(R17_SRC)/constraints/iqcal_func.sdc,$(R17_DIR)/pnr/logs/reset_timing_slow.log,$(R17_DIR)) \
	  || { grep '^RESET\|rror' $(R17_DIR)/pnr/logs/reset_timing_slow.log; exit 1; }
	$(call run_reset_timing,fast,$(FAST_LIB_FILES),$(R17_SRC)/constraints/iqcal_func.sdc,$(R17_DIR)/pnr/logs/reset_timing_fast.log,$(R17_DIR)) \
	  || { grep '^RESET\|rror' $(R17_DIR)/pnr/logs/reset_timing_fast.log; exit 1; }
	grep -h '^FIGURE reset_paths\|^RESET' $(R17_DIR)/pnr/logs/reset_timing_slow.log $(R17_DIR)/pnr/logs/reset_timing_fast.log

# On release 1.7's layout the strobe's order is the wrong way, so a
# sample clock cut to 4 ns must make the access part fail too
test-release-1.7-reset-timing: release-1.7-layout
	if $(call run_reset_timing,slow,$(SLOW_LIB_FILES),$(abspath tests/cases/comp_timing_tight.sdc),$(R17_DIR)/pnr/logs/reset_timing_bad.log,$(R17_DIR),reset_paths_bad); then \
	  echo "reset_timing passed a 4 ns sample clock"; exit 1; \
	fi
	grep -q '^RESET FAIL slow setup clk_sample slack -' $(R17_DIR)/pnr/logs/reset_timing_bad.log
	grep -q "^RESET FAIL slow access strobe: port_ack's clear leads req_sync's by .* and port_rdata misses the first edge" \
	  $(R17_DIR)/pnr/logs/reset_timing_bad.log
	@echo "reset_timing rejects the 4 ns sample clock and the access strobe's order with it"

# Nets whose wiring differs from release 1.2, its mean clock arrivals and
# its abstract
check-release-1.7-routes: release-1.7-layout
	python3 scripts/compare_routes.py $(R17_START)/final.def $(R17_DIR)/pnr/final.def

check-release-1.7-arrivals: release-1.7-layout
	python3 scripts/compare_arrivals.py $(R17_START)/reports $(R17_DIR)/pnr/reports $(ECO_CLOCKS)

check-release-1.7-lef: release-1.7-layout
	python3 scripts/compare_lef.py $(R17_START)/views/$(DESIGN_NAME).lef $(R17_DIR)/pnr/views/$(DESIGN_NAME).lef

# Release 1.7's rules bench on release 1.2's RTL: the front end's
# completion term must be seen to change between clk_ctrl edges. On
# release 1.7's own RTL the same bench passes in check-rules.
test-release-1.2-edge-check: release-1.7-src
	rm -rf $(R17_DIR)/release_1_2
	mkdir -p $(R17_DIR)/release_1_2
	git archive $(R17_BASE) rtl | tar -x -C $(R17_DIR)/release_1_2
	$(MAKE) --no-print-directory -C $(R17_SRC) BUILD=$(abspath $(R17_DIR)) rules-on-rtl \
	  RULES_RTL=$(abspath $(R17_DIR))/release_1_2
	! grep -q '^exit 0$$' $(R17_DIR)/own/rules_on/top.log
	grep -q '^RULES FAIL' $(R17_DIR)/own/rules_on/top.log
	grep -q '^RULES edge: .*u_regport.complete' $(R17_DIR)/own/rules_on/top.log
	@echo "the rules bench rejects release 1.2's RTL on the front end's completion term"

# The two synchronizers and the rerouted nets on the part of release 1.7
# that holds them
R17_PICTURE_AREA = 1420.0 0.0 1580.0 90.0

picture-release-1.7: release-1.7-layout
	PICTURE_DEF=$(R17_DIR)/pnr/final.def PICTURE_PNG=runs/release_1_7_detail.png PICTURE_WIDTH=900 \
	  PICTURE_AREA="$(R17_PICTURE_AREA)" PICTURE_HIGHLIGHT="u_sample_rst_sync?/* u_sample_rst_ctrl_sync?/*" \
	  PICTURE_NETS="$$(sed -n 's/^eco: .*: reset \([^ ]*\) from .*, constant high \([^ ]*\)$$/\1 \2/p' \
	  $(R17_DIR)/pnr/logs/reset_sync.log | tr '\n' ' ')" QT_QPA_PLATFORM=offscreen $(CHECK) -gui scripts/layout_picture.tcl

# ---------------------------------------------------------------- releases
# Each release is rebuilt by the make of its own commit, in a checkout at
# build/releases/<version>/src, and its final DEF and LEF are copied to
# build/releases/<version>. Release 1.1 builds release 1.0 in its checkout
# and then its ECO. Release 1.2 is the 122.88 MHz product, release 1.3 its
# 153.6 MHz grade.
RELEASES      = release-1.0 release-1.1 release-1.2 release-1.3
RELEASE_DIR   = $(BUILD)/releases
RELEASE_CPUS ?= 3-8
RELEASE_ENV   = $(filter-out MAKEFLAGS MFLAGS MAKELEVEL GNUMAKEFLAGS PNR_% RELEASE_% %%, \
                  $(foreach v,$(.VARIABLES),$(if $(filter environment,$(origin $(v))),$(v))))

RELEASE_1.0_COMMIT = f24520839ddf7092f25b5f457ded8af9f0c3abf7
RELEASE_1.0_LAYOUT = build/pnr
RELEASE_1.0_GOALS  = gds views final-timing final-ir
RELEASE_1.1_COMMIT = 7ce10c8bf7b780be5a5ec1e54abbc57f94d9f11e
RELEASE_1.1_LAYOUT = build/eco/pnr
RELEASE_1.1_GOALS  = eco-layout
RELEASE_1.2_COMMIT = 8e0eea65a03df033aa633e790721645be1070600
RELEASE_1.2_LAYOUT = build/pnr
RELEASE_1.2_GOALS  = views
RELEASE_1.3_COMMIT = e451a84a9b99f477e9e9ed3639007aa121f3fac3
RELEASE_1.3_LAYOUT = build/pnr
RELEASE_1.3_GOALS  = views

.PHONY: $(RELEASES)

$(RELEASES): release-%:
	RELEASE_DIR=$(RELEASE_DIR) RELEASE_CPUS=$(RELEASE_CPUS) RELEASE_ENV="$(RELEASE_ENV)" \
	  scripts/build_release.sh $* $(RELEASE_$*_COMMIT) $(RELEASE_$*_LAYOUT) $(RELEASE_$*_GOALS)

# ------------------------------------------------- clock arrival references
# Reports only (scripts/checks.mk): the clock arrivals of the tree's
# layout, of release 1.5's and of release 1.2's, from the clock pin and
# from the chip driver's input, early, late and midway
.PHONY: clock-references eco-clock-references release-1.2-clock-references

clock-references: views
	$(MAKE) --no-print-directory read-clock-references

eco-clock-references: eco-layout
	$(ECO_MAKE) read-clock-references

release-1.2-clock-references: release-1.2
	$(MAKE) --no-print-directory read-clock-references REF_SRC=$(RELEASE_DIR)/1.2/src \
	  REF_PNR=$(RELEASE_DIR)/1.2/src/build/pnr REF_DIR=$(OWN_DIR)/references_1.2

# ---------------------------------------------------------------------- CI
model-test:
	python3 -m pytest -q tests

signoff-ci:
	$(SIGNOFF) run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci

signoff-early: $(PNR_DIR)/3_place.odb
	$(SIGNOFF) run $(SIGNOFF_CFG) --early $(PNR_DIR)/3_place.def --out $(BUILD)/signoff/early

# Each of the ten deliberate faults of the SAT flag must fail the sat run
# of the testbench, and the clean RTL must pass it
test-sat-mutants:
	SIM="$(SIM)" tests/cases/run_sat_mutants.sh $(BUILD)/sat_mutants

# The last netlist of the CI flow, the placed one, against the RTL
equiv-place: $(PNR_DIR)/3_place.odb
	$(MAKE) --no-print-directory equiv-layout LAYOUT_NETLIST=$(PNR_DIR)/3_place.v

ci:
	scripts/ci.sh model-test signoff-ci mutant-equiv ci-flow equiv-place signoff-early own-check-tests \
	  test-sat-mutants signoff-eco-ci test-clear-faults signoff-reset-eco-ci test-reset-edge-check \
	  signoff-release-1.7-ci test-release-1.2-edge-check

# Any script in the router with the flow's settings, such as a look at a stage
tcl:
	taskset -c $(PNR_CPUS) $(PNR) $(SCRIPT)

clean-pnr:
	rm -rf $(PNR_DIR)/*.odb $(PNR_DIR)/*.def $(PNR_DIR)/*.hash
