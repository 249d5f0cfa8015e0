--- a/Makefile
+++ b/Makefile
@@ -85,9 +85,29 @@
 $(PNR_DIR)/5_route.odb: $(PNR_DIR)/route.hash
 	$(call run_stage,route)
 
+# Release 1.7 starts from release 1.2's routed layout, ECO_START, and its
+# metal-only change, ECO_SCRIPT, stands in place of the route and timing
+# ECO stages, which would add cells.
+ifdef ECO_START
+INPUTS_metal_eco = $(ECO_START) $(FLOW_COMMON) $(ECO_SCRIPT) flow/corners.tcl flow/extract.tcl \
+                   $(ECO_SHIFT_SDC) $(PNR_DIR)/views/constraints/iqcal_common.sdc
+
+$(PNR_DIR)/metal_eco.hash: $(ECO_START) $(ECO_SHIFT_SDC) $(PNR_DIR)/views/constraints/iqcal_common.sdc
+
+$(PNR_DIR)/5_1_eco.odb: $(PNR_DIR)/metal_eco.hash
+	SHIFT_SDC=$(ECO_SHIFT_SDC) taskset -c $(PNR_CPUS) $(PNR) $(ECO_SCRIPT) 2>&1 \
+	  | tee $(PNR_DIR)/logs/$(basename $(notdir $(ECO_SCRIPT))).log
+
+# The slice registers keep their scripted places of release 1.2
+$(PNR_DIR)/slices.txt: $(dir $(ECO_START))slices.txt
+	mkdir -p $(@D)
+	cp $< $@
+check-final: $(PNR_DIR)/slices.txt
+else
 $(PNR_DIR)/5_1_eco.odb: $(PNR_DIR)/eco.hash
 	$(call run_extract,$(PNR_DIR)/5_route.def,$(PNR_DIR)/eco.spef)
 	SHIFT_SDC=$(ECO_SHIFT_SDC) $(call run_stage,eco)
+endif
 
 # The final stage changes no cell or wire, so 5_1_eco.def is its layout
 $(PNR_DIR)/6_final.odb: $(PNR_DIR)/finish.hash
diff -ruN a/scripts/checks.mk b/scripts/checks.mk
--- a/scripts/checks.mk
+++ b/scripts/checks.mk
@@ -33,7 +33,7 @@
 FINAL_DEF      ?= $(BUILD)/pnr/final.def
 FINAL_GDS      ?= $(BUILD)/pnr/iqcal.gds
 
-.PHONY: own-checks own-check-tests check-xreset test-xreset-check check-rules test-rules-check check-scan \
+.PHONY: own-checks own-check-tests check-xreset test-xreset-check check-rules test-rules-check rules-on-rtl check-scan \
         test-scan-check check-topmetal2 test-topmetal2-check check-clocks test-clock-check \
         bench-bist-cal test-bench-bist-cal release-1.1-power power-groups test-power-groups
 
@@ -116,6 +116,13 @@
 	grep -q '^RULES PASS divider' $(OWN_DIR)/rules/divider.log
 	grep -q '^exit 0$$' $(OWN_DIR)/rules/divider.log
 
+# The rules bench of this copy on the RTL of another tree, RULES_RTL: a
+# report for a failing case, whose caller judges the result
+rules-on-rtl:
+	$(require_sim)
+	test -d $(RULES_RTL)/rtl
+	$(call run_rules,$(OWN_DIR)/rules_on,$(RULES_RTL))
+
 # The four mutants that the sign-off's testbench cannot reach: the read
 # request without its clock enable, corr_start without reset, the step
 # count loaded in IDLE and no return to IDLE after an overflow
