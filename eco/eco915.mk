# 915 MHz timing round on the 880 MHz database, its sign-off and its own checks. It starts from the final
# database of $(BUILD_DIR) and the parasitics of that database's sign-off run.

ECO915_DIR ?= build/ifu_eco915

# setup repaired at 1.092 ns with 10 ps over the extraction's spread, hold kept with 5 ps, at most 2% new buffers
ECO915_SETUP_MARGIN_PS := 10
ECO915_HOLD_MARGIN_PS := 5
ECO915_BUFFER_PERCENT := 2
ECO915_SPEF := $(BUILD_DIR)/signoff/parasitics
ECO915_FILES := $(OPENROAD_FILES) eco/eco915.sh eco/eco915.tcl eco/eco915_unrouted.tcl flow/eco_route.tcl flow/final.tcl flow/clock_slew.tcl \
  flow/report.tcl flow/report_tree.tcl
ECO915_VARS := $(OPENROAD_VARS) TYPICAL_LIBS ROUTING_LAYERS CLOCK_ROUTING_LAYERS DETAILED_ROUTE_ITERATIONS RCX_RULES \
  FILL_CELLS CLOCK_SLEW_LIMIT_PS ECO915_SETUP_MARGIN_PS ECO915_HOLD_MARGIN_PS ECO915_BUFFER_PERCENT ROUTING_ADJUSTMENTS \
  CONGESTION_ITERATIONS
ECO915_HASH := $(call stage_hash,$(GDS_HASH),$(ECO915_FILES),$(ECO915_VARS))
export ECO915_SETUP_MARGIN_PS ECO915_HOLD_MARGIN_PS ECO915_BUFFER_PERCENT

$(if $(wildcard $(ECO915_DIR)/final.gds),,$(shell rm -f $(ECO915_DIR)/stamps/eco915-*))

.PHONY: eco915 signoff-eco915 handoff-eco915

eco915: $(ECO915_DIR)/stamps/eco915-$(ECO915_HASH)

$(ECO915_DIR)/stamps/eco915-$(ECO915_HASH): | $(STAMPS)/gds-$(GDS_HASH)
	@test -s $(ECO915_SPEF)/SS.spef -a -s $(ECO915_SPEF)/FF.spef \
	  || { echo "eco915: $(ECO915_SPEF) has no parasitics, run the 880 MHz sign-off first"; exit 1; }
	@mkdir -p $(ECO915_DIR)/stamps $(ECO915_DIR)/logs
	@rm -f $(ECO915_DIR)/stamps/eco915-*
	@echo "== eco915 (logs in $(ECO915_DIR)/logs)"
	@start=$$(date +%s); BUILD_DIR=$(ECO915_DIR) ECO_START_DB=$(BUILD_DIR)/final.odb \
	  ECO_SLOW_SPEF=$(ECO915_SPEF)/SS.spef ECO_FAST_SPEF=$(ECO915_SPEF)/FF.spef \
	  bash eco/eco915.sh 2>&1 | tee $(ECO915_DIR)/logs/eco915.log || exit 1; \
	  echo "== eco915 took $$(( $$(date +%s) - start )) s"
	$(call stream_gds,$(ECO915_DIR))
	@touch $@

# whole sign-off at 1.092 ns, then the own checks and the hand-off views of the ECO database
signoff-eco915: eco915
	@failed=""; \
	signoff run signoff/ifu_eco915.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) --out $(ECO915_DIR)/signoff || failed="$$failed signoff"; \
	python3 eco/check_eco.py --start $(BUILD_DIR)/final.odb --eco $(ECO915_DIR)/final.odb || failed="$$failed check_eco"; \
	$(MAKE) -k checks CHECKS_SIGNOFF_OUT=$(ECO915_DIR)/signoff CHECKS_DIR=$(ECO915_DIR)/checks \
	  IDLE_PERIODS=1.092 SLVT_ARGS=--no-plan || failed="$$failed checks"; \
	$(MAKE) check-pins PINS_DB=$(ECO915_DIR)/final.odb || failed="$$failed pins"; \
	$(MAKE) handoff-eco915 || failed="$$failed handoff"; \
	if [ -n "$$failed" ]; then echo "signoff-eco915: failed:$$failed"; exit 1; fi; \
	echo "signoff-eco915: every part passed"

handoff-eco915: eco915
	$(call write_handoff,$(ECO915_DIR),1092)
