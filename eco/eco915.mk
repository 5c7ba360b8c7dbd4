# 915 MHz timing rounds on the 880 MHz database, their sign-off and their own checks. Round 1 starts
# from the final database of $(BUILD_DIR) and the parasitics of that database's sign-off run, and
# swaps Vt and sizes. Round 2 starts from round 1's database and extraction, and buffers what is left.
# Round 2's database is the 915 MHz database.

ECO915_ROUND1_DIR ?= build/ifu_eco915_1
ECO915_DIR ?= build/ifu_eco915

# repair at 1.092 ns, hold kept with 5 ps, at most 2% new buffers in a round
ECO915_PERIOD_PS := 1092
ECO915_HOLD_MARGIN_PS := 5
ECO915_BUFFER_PERCENT := 2
ECO915_SPEF := $(BUILD_DIR)/signoff/parasitics
ECO915_FILES := $(OPENROAD_FILES) eco/eco915.sh eco/eco915.tcl eco/vt_swap.tcl eco/eco915_vt.tcl eco/eco915_unrouted.tcl flow/eco_route.tcl flow/final.tcl flow/clock_slew.tcl \
  flow/report.tcl flow/report_tree.tcl
ECO915_VARS := $(OPENROAD_VARS) TYPICAL_LIBS ROUTING_LAYERS CLOCK_ROUTING_LAYERS DETAILED_ROUTE_ITERATIONS RCX_RULES \
  FILL_CELLS CLOCK_SLEW_LIMIT_PS ECO915_PERIOD_PS ECO915_SETUP_MARGIN_PS ECO915_HOLD_MARGIN_PS ECO915_BUFFER_PERCENT \
  ROUTING_ADJUSTMENTS CONGESTION_ITERATIONS
ECO915_ROUND1_HASH := $(call stage_hash,$(GDS_HASH) size,$(ECO915_FILES),$(ECO915_VARS))
ECO915_HASH := $(call stage_hash,$(ECO915_ROUND1_HASH) buffer,$(ECO915_FILES),$(ECO915_VARS))
export ECO915_HOLD_MARGIN_PS ECO915_BUFFER_PERCENT

$(if $(wildcard $(ECO915_ROUND1_DIR)/final.gds),,$(shell rm -f $(ECO915_ROUND1_DIR)/stamps/eco915-*))
$(if $(wildcard $(ECO915_DIR)/final.gds),,$(shell rm -f $(ECO915_DIR)/stamps/eco915-*))

.PHONY: eco915 signoff-eco915 handoff-eco915

eco915: $(ECO915_DIR)/stamps/eco915-$(ECO915_HASH)

# $(call eco915_round,folder,start database,parasitics folder,moves)
define eco915_round
	@test -s $(2) -a -s $(3)/SS.spef -a -s $(3)/FF.spef \
	  || { echo "eco915: $(2) or the parasitics in $(3) are missing"; exit 1; }
	@mkdir -p $(1)/stamps $(1)/logs $(1)/parasitics
	@rm -f $(1)/stamps/eco915-*
	@echo "== eco915 round into $(1), moves: $(4) (logs in $(1)/logs)"
	@start=$$(date +%s); BUILD_DIR=$(1) ECO_START_DB=$(2) ECO_SLOW_SPEF=$(3)/SS.spef ECO_FAST_SPEF=$(3)/FF.spef \
	  REPAIR_PERIOD_PS=$(ECO915_PERIOD_PS) ECO915_MOVES=$(4) \
	  bash eco/eco915.sh 2>&1 | tee $(1)/logs/eco915.log || exit 1; \
	  echo "== eco915 round took $$(( $$(date +%s) - start )) s"
	@ln -sf ../eco.spef $(1)/parasitics/SS.spef
	@ln -sf ../eco.spef $(1)/parasitics/FF.spef
	$(call stream_gds,$(1))
endef

$(ECO915_ROUND1_DIR)/stamps/eco915-$(ECO915_ROUND1_HASH): | $(STAMPS)/gds-$(GDS_HASH)
	@test -s $(ECO915_SPEF)/SS.spef || { echo "eco915: $(ECO915_SPEF) has no parasitics, run the 880 MHz sign-off first"; exit 1; }
	$(call eco915_round,$(ECO915_ROUND1_DIR),$(BUILD_DIR)/final.odb,$(ECO915_SPEF),size)
	@touch $@

$(ECO915_DIR)/stamps/eco915-$(ECO915_HASH): | $(ECO915_ROUND1_DIR)/stamps/eco915-$(ECO915_ROUND1_HASH)
	$(call eco915_round,$(ECO915_DIR),$(ECO915_ROUND1_DIR)/final.odb,$(ECO915_ROUND1_DIR)/parasitics,buffer)
	@touch $@

# Each round's database gets the whole sign-off at 1.092 ns against the same limits, its touched instances
# and frozen cells checked, and the own checks. The last round also gets its hand-off views (built before
# its sign-off, whose rebuilt check compares the committed views with them), the limit on instances
# touched over both rounds and the views' checks.
signoff-eco915: eco915
	@failed=""; \
	signoff run signoff/ifu_eco915_1.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) --out $(ECO915_ROUND1_DIR)/signoff \
	  || failed="$$failed round1_signoff"; \
	python3 eco/check_eco.py --start $(BUILD_DIR)/final.odb --eco $(ECO915_ROUND1_DIR)/final.odb || failed="$$failed round1_check_eco"; \
	! grep -H "STA-1652" $(ECO915_ROUND1_DIR)/logs/*.log $(ECO915_DIR)/logs/*.log | head -5 | grep . || failed="$$failed spef_names"; \
	$(MAKE) -k checks CHECKS_SIGNOFF_OUT=$(ECO915_ROUND1_DIR)/signoff CHECKS_DIR=$(ECO915_ROUND1_DIR)/checks \
	  IDLE_PERIODS=1.092 SLVT_ARGS=--no-plan || failed="$$failed round1_checks"; \
	$(MAKE) check-pins PINS_DB=$(ECO915_ROUND1_DIR)/final.odb || failed="$$failed round1_pins"; \
	$(MAKE) handoff-eco915 || failed="$$failed handoff"; \
	signoff run signoff/ifu_eco915.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) --out $(ECO915_DIR)/signoff || failed="$$failed signoff"; \
	python3 eco/check_eco.py --start $(ECO915_ROUND1_DIR)/final.odb --eco $(ECO915_DIR)/final.odb || failed="$$failed round2_check_eco"; \
	python3 eco/check_eco.py --start $(BUILD_DIR)/final.odb --eco $(ECO915_DIR)/final.odb || failed="$$failed check_eco"; \
	$(MAKE) -k checks CHECKS_SIGNOFF_OUT=$(ECO915_DIR)/signoff CHECKS_DIR=$(ECO915_DIR)/checks \
	  IDLE_PERIODS=1.092 SLVT_ARGS=--no-plan || failed="$$failed checks"; \
	$(MAKE) check-pins PINS_DB=$(ECO915_DIR)/final.odb || failed="$$failed pins"; \
	$(MAKE) check-handoff HANDOFF_DIR=$(ECO915_DIR) HANDOFF_PERIOD=1092 || failed="$$failed check_handoff"; \
	if [ -n "$$failed" ]; then echo "signoff-eco915: failed:$$failed"; exit 1; fi; \
	echo "signoff-eco915: every part passed"

handoff-eco915: eco915
	$(call write_handoff,$(ECO915_DIR),1092)
