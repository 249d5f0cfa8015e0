# ============================================================================
# config.mk : layout settings of iqcal by flow stage
# ============================================================================

# ---------------------------------------------------------------- kit views
export PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR       ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export TECH_LEF       ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF         ?= $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SC_GDS         ?= $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
export SRAMS           = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
export SRAM_LEFS       = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export SRAM_GDS        = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export SLOW_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export RC_TCL         ?= $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES      ?= $(PLATFORM_DIR)/IHP_rcx_patterns.rules
export LAYER_MAP      ?= $(PLATFORM_DIR)/sg13g2.map
export KLAYOUT_TECH   ?= $(PLATFORM_DIR)/sg13g2.lyt

# ------------------------------------------------------------------ design
export DESIGN_NAME     = iqcal
export FLOW_SDC       ?= constraints/iqcal_func.sdc
export SHIFT_SDC      ?= constraints/iqcal_shift.sdc
export SDC_STRICT     ?= 1
export PNR_THREADS    ?= 6
export PNR_CPUS       ?= 9-14
export PNR_HOOKS      ?= tools/pnr_hooks.tcl

# Probe cells, the hold-keeper and the ungated latch stay out of repair.
# Decap cells break the kit's rule M1.b, so fill uses plain fillers only.
export DONT_USE_CELLS  = sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_decap_4 sg13g2_decap_8
export FILL_CELLS      = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export OCV_DERATE      = 0.05

# --------------------------------------------------------------- floorplan
# Core of 6,103 sites by 155 rows (2,929.44 x 585.90 um, 5.0:1), derived in
# the specification's floorplan section.
export CORE_SITES     ?= 6103
export CORE_ROWS      ?= 155
# Margins are whole tracks across and whole rows up
export CORE_MARGIN_X   = 10.08
export CORE_MARGIN_Y   = 11.34
export TARGET_UTIL     = 53
export ASPECT_RATIO    = 5.0
export SRAM_ORDER      = u_sram_meas u_sram_norm u_sram_cap0a u_sram_cap0b u_sram_cap1a u_sram_cap1b
export SRAM_GAP        = 10.08
export MACRO_HALO      = 5.04
# Metal1 carries the rails and the cell pins, so routes start on Metal2
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MIN_CLOCK_LAYER = Metal3
export PIN_LAYER_H     = Metal3
export PIN_LAYER_V     = Metal2
export SOUTH_PIN_PITCH = 5.04

# ------------------------------------------------------------- power grid
export RAIL_WIDTH      = 0.44
export TM1_WIDTH       = 4.0
export TM1_PITCH       = 75.6
export TM1_OFFSET      = 18.9
# Metal5 straps run along the middle of a row, clear of the Metal1 rails,
# so the rails' via stacks to TopMetal1 never pass through them.
export M5_WIDTH        = 0.8
export M5_SPACING      = 6.76
export M5_PITCH        = 105.84
export M5_OFFSET       = 12.83
export SRAM_M5_WIDTH   = 2.0
export SRAM_M5_PITCH   = 20.16
export IR_DROP_LIMIT   = 2.0
# Static drop is analysed at the typical corner and supply, as sign-off does
export IR_LIB_FILES    = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                         $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export IR_SUPPLY       = 1.20

# ------------------------------------------------------------------- scan
export SCAN_CHAINS     = 8
export SCAN_BALANCE    = 0.10
export SCAN_STRIP      = 40.32
export LOCKUP_CELL     = sg13g2_dllrq_1
export SCAN_EN_FANOUT  = 8

# -------------------------------------------------------------- placement
export PLACE_DENSITY  ?= 0.62
export PLACE_SEED     ?= 1
export SLICE_GAP       = 5.76
export SLICE_EDGE      = 2.88
export PLACE_WNS_GOAL  = -0.41

# ------------------------------------------------------------ spare cells
# Clusters for metal-only changes, in staggered rows under each SRAM size
# and upright in the west region. Kinds are listed as name, cell, count.
# Control clusters add the scan flops, on the clock of the unit they stand
# in, over the register file, the register port and the solver sequencer.
export SPARE_LOGIC     = inv sg13g2_inv_2 2 nand2 sg13g2_nand2_1 2 nor2 sg13g2_nor2_1 2 \
                         xor2 sg13g2_xor2_1 1 mux2 sg13g2_mux2_1 1 a21oi sg13g2_a21oi_1 1 \
                         o21ai sg13g2_o21ai_1 1 buf sg13g2_buf_4 1
export SPARE_FLOPS     = dff sg13g2_sdfrbp_1 2
export SPARE_TIE       = sg13g2_tielo
export SPARE_TIE_PINS  = 8
export SPARE_PITCH     = 150
export SPARE_ROWS      = 3
export SPARE_CLUSTERS  = 69
export SPARE_CONTROL   = 12
export SPARE_CONTROL_SHARE = u_regport 2 u_regs 4 u_solver 6
export SPARE_CONTROL_UNITS = u_regs u_regport u_solver
export SPARE_REACH     = 150
export SPARE_FLOP_REACH = 300

# ------------------------------------------------------------- clock tree
export CTS_BUF_LIST    = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CTS_ROOT_BUF    = sg13g2_buf_16
export CTS_MAX_SKEW    = 0.15
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 120
export CTS_BUF_DISTANCE = 300
export SRAM_CLOCK_ADVANCE = 1.2
# An SRAM's tap drives its two clock pins of 3.8 fF each, so the smallest
# clock buffer serves. Its delay at the slow corner is about 0.12 ns.
export CLOCK_TAP_BUF   = sg13g2_buf_2
export CLOCK_TAP_DELAY = 0.12
export CLOCK_DELAY_BUF = sg13g2_buf_2
export CLOCK_DELAY_PITCH = 20.16
export CLOCK_DELAY_MAX = 40
# Gates hung higher on the tree, with the advance of each in ns at the slow
# corner. The BIST controller's branch runs on long trunk wire and came out
# 0.13 ns late once routed.
export CTS_GATE_ADVANCE = u_bist/u_cg 0.10
export HOLD_SLACK_MARGIN = 0.1
# Repair stops at its setup margin. At 0 it left the compensator's product
# paths at +0.53 ns after the tree, with the gated RTL.
export SETUP_SLACK_MARGIN = 1.0

# ----------------------------------------------------------------- routing
# Metal2 and Metal3 carry most short wires, so the global router keeps more
# of their tracks in reserve for the detailed router.
export ROUTE_ADJUST_M2 = 0.65
export ROUTE_ADJUST_M3 = 0.5
export ROUTE_ADJUST_UP = 0.15
export ANTENNA_CELL    = sg13g2_antennanp
export ANTENNA_ITERATIONS = 5
export ANTENNA_MARGIN  = 30
export DRT_ITERATIONS  = 64

# -------------------------------------------------------------- extraction
# Capacitance of the slow and fast corners over the nominal rules, as
# sign-off extracts them. Resistance stays nominal at both.
export RC_MAX_CAP      = 1.12
export RC_MIN_CAP      = 0.88

# --------------------------------------------------------------------- eco
# Sign-off's bars: no setup or hold miss in either mode at either corner
export ECO_SETUP_MARGIN = 0.0
export ECO_HOLD_MARGIN  = 0.0
