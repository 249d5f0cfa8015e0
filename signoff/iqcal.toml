# ============================================================================
# iqcal.toml : sign-off configuration of the iqcal hard macro
# ============================================================================
include = "signoff/iqcal.limits.toml"
design  = "design.json"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
