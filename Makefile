# Sandgrouse-IFU implementation flow: synthesis, floorplan and placement of the ifu level.
#
# Every stage keeps its database in $(BUILD_DIR) and a stamp named after a hash of what it reads:
# its scripts, the values of its settings and the stamp of the stage before it. A stage reruns only
# when that hash changes, so an edit restarts the flow from the first stage that reads the edited
# file. Later stages (cts, route, final, gds) join the chain the same way.

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

FLOW_HOME ?= /opt/orfs/flow
DESIGN_JSON ?= design.json
BUILD_DIR ?= build/ifu
NUM_CORES ?= 8
DESIGN_TOP := sandgrouse_ifu
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
STAMPS := $(BUILD_DIR)/stamps

include flow/settings.mk

DESIGN_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(DESIGN_JSON) 2>/dev/null)

export FLOW_HOME BUILD_DIR NUM_CORES DESIGN_TOP DESIGN_FILES FUNC_SDC SHIFT_SDC
export TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS SLOW_LIBS FAST_LIBS MAKE_TRACKS SET_RC_TCL DONT_USE_CELLS
export SYNTH_LIBS SYNTH_PERIOD_PS SYNTH_DRIVER SYNTH_LOAD_FF TIE_HIGH TIE_LOW ADDER_MAP ABC_SCRIPT
export CORE_UTILIZATION CORE_ASPECT CORE_MARGIN CORE_WIDTH CORE_HEIGHT CHANNEL_WIDTH MACRO_HALO TAP_CELL TAP_DISTANCE PIN_FILE
export ROUTING_LAYERS CLOCK_ROUTING_LAYERS PLACE_DENSITY PLACE_PAD SCAN_CHAINS SETUP_MARGIN_PS REPAIR_PERIOD_PS REPORT_PERIODS_PS ECO915_SETUP_MARGIN_PS
export SCAN_ENABLE_REGIONS SCAN_ENABLE_FANOUT SCAN_ENABLE_ROOT_BUFFER SCAN_ENABLE_REGION_BUFFER SCAN_ENABLE_LEAF_BUFFER
export CTS_ROOT_BUFFER CTS_BUFFERS CTS_GATE_CELL CTS_PAD_BUFFER LATE_GATE_RADIUS_UM UNIT_GATE_OFFSET HOLD_UNCERTAINTY_PS HOLD_MARGINS_PS HOLD_BUFFER_PERCENT HOLD_CELL HOLD_CELL_SETUP_PS
export CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CLOCK_SLEW_PS CLOCK_SLEW_TT_PS TYPICAL_LIBS REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN
export ROUTING_ADJUSTMENTS CONGESTION_ITERATIONS DETAILED_ROUTE_ITERATIONS RCX_RULES ROUTE_STEP
export ECO_HOLD_MARGIN_PS ECO_BUFFER_PERCENT ECO_SLEW_MARGIN ECO_CAP_MARGIN CLOCK_SLEW_LIMIT_PS
export FILL_CELLS GDS_FILES GDS_ALLOW_EMPTY

# stage inputs: files whose content counts, and settings whose values count
SYNTH_FILES := flow/synth.tcl $(DESIGN_FILES)
SYNTH_VARS := DESIGN_TOP DESIGN_FILES SYNTH_LIBS MACRO_LIBS DONT_USE_CELLS SYNTH_PERIOD_PS SYNTH_DRIVER \
  SYNTH_LOAD_FF TIE_HIGH TIE_LOW ADDER_MAP ABC_SCRIPT
OPENROAD_FILES := flow/setup.tcl flow/repair_setup.tcl $(FUNC_SDC)
OPENROAD_VARS := REPAIR_PERIOD_PS TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS FAST_LIBS DONT_USE_CELLS SET_RC_TCL
FLOORPLAN_FILES := $(OPENROAD_FILES) flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl \
  flow/pdn.tcl $(PIN_FILE)
FLOORPLAN_VARS := $(OPENROAD_VARS) MAKE_TRACKS CORE_UTILIZATION CORE_ASPECT CORE_MARGIN CORE_WIDTH CORE_HEIGHT CHANNEL_WIDTH \
  MACRO_HALO TAP_CELL TAP_DISTANCE
GPL_FILES := $(OPENROAD_FILES) flow/gpl.tcl flow/scan_stitch.tcl
GPL_VARS := $(OPENROAD_VARS) ROUTING_LAYERS CLOCK_ROUTING_LAYERS PLACE_DENSITY PLACE_PAD SCAN_CHAINS
PLACE_FILES := $(OPENROAD_FILES) flow/place.tcl flow/scan_enable.tcl flow/report.tcl
PLACE_VARS := $(OPENROAD_VARS) ROUTING_LAYERS CLOCK_ROUTING_LAYERS SETUP_MARGIN_PS REPORT_PERIODS_PS \
  SCAN_ENABLE_REGIONS SCAN_ENABLE_FANOUT SCAN_ENABLE_ROOT_BUFFER SCAN_ENABLE_REGION_BUFFER SCAN_ENABLE_LEAF_BUFFER
CTS_FILES := $(OPENROAD_FILES) flow/cts.tcl flow/scan_order.tcl flow/hold_margins.tcl flow/report.tcl flow/report_tree.tcl flow/clock_slew.tcl
CTS_VARS := $(PLACE_VARS) SCAN_CHAINS CTS_ROOT_BUFFER CTS_BUFFERS CTS_GATE_CELL CTS_PAD_BUFFER LATE_GATE_RADIUS_UM UNIT_GATE_OFFSET HOLD_UNCERTAINTY_PS HOLD_MARGINS_PS HOLD_BUFFER_PERCENT HOLD_CELL HOLD_CELL_SETUP_PS \
  CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CLOCK_SLEW_PS CLOCK_SLEW_TT_PS TYPICAL_LIBS REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN
GRT_FILES := $(OPENROAD_FILES) flow/route.tcl flow/hold_margins.tcl flow/report.tcl flow/report_tree.tcl flow/clock_slew.tcl
GRT_VARS := $(PLACE_VARS) ECO915_SETUP_MARGIN_PS HOLD_UNCERTAINTY_PS HOLD_MARGINS_PS HOLD_BUFFER_PERCENT HOLD_CELL HOLD_CELL_SETUP_PS ROUTING_ADJUSTMENTS CONGESTION_ITERATIONS CLOCK_SLEW_PS CLOCK_SLEW_TT_PS \
  TYPICAL_LIBS REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN
ROUTE_FILES := $(GRT_FILES)
ROUTE_VARS := $(OPENROAD_VARS) ROUTING_LAYERS DETAILED_ROUTE_ITERATIONS RCX_RULES
ECO_FILES := $(OPENROAD_FILES) flow/eco.sh flow/eco.tcl flow/eco_route.tcl flow/clock_slew.tcl flow/report.tcl \
  flow/report_tree.tcl
ECO_VARS := $(OPENROAD_VARS) TYPICAL_LIBS ROUTING_LAYERS CLOCK_ROUTING_LAYERS DETAILED_ROUTE_ITERATIONS RCX_RULES \
  ECO_HOLD_MARGIN_PS ECO_BUFFER_PERCENT ECO_SLEW_MARGIN ECO_CAP_MARGIN CLOCK_SLEW_LIMIT_PS ROUTING_ADJUSTMENTS CONGESTION_ITERATIONS
FINAL_FILES := $(OPENROAD_FILES) flow/final.tcl
FINAL_VARS := $(OPENROAD_VARS) FILL_CELLS
GDS_FILES_READ := $(KLAYOUT_TECH) $(STREAM_SCRIPT)
GDS_VARS := TECH_LEF CELL_LEFS MACRO_LEFS GDS_FILES GDS_ALLOW_EMPTY

# $(call stage_hash,previous hash,files,variables)
stage_hash = $(shell { echo '$(1)'; cat $(2); echo '$(foreach v,$(3),$(v)=$($(v)))'; } | sha1sum | cut -c1-16)

SYNTH_HASH := $(call stage_hash,,$(SYNTH_FILES),$(SYNTH_VARS))
FLOORPLAN_HASH := $(call stage_hash,$(SYNTH_HASH),$(FLOORPLAN_FILES),$(FLOORPLAN_VARS))
GPL_HASH := $(call stage_hash,$(FLOORPLAN_HASH),$(GPL_FILES),$(GPL_VARS))
PLACE_HASH := $(call stage_hash,$(GPL_HASH),$(PLACE_FILES),$(PLACE_VARS))
CTS_HASH := $(call stage_hash,$(PLACE_HASH),$(CTS_FILES),$(CTS_VARS))
GRT_HASH := $(call stage_hash,$(CTS_HASH),$(GRT_FILES),$(GRT_VARS))
ROUTE_HASH := $(call stage_hash,$(GRT_HASH),$(ROUTE_FILES),$(ROUTE_VARS))
ECO_HASH := $(call stage_hash,$(ROUTE_HASH),$(ECO_FILES),$(ECO_VARS))
FINAL_HASH := $(call stage_hash,$(ECO_HASH),$(FINAL_FILES),$(FINAL_VARS))
GDS_HASH := $(call stage_hash,$(FINAL_HASH),$(GDS_FILES_READ),$(GDS_VARS))

# a stage whose database is gone runs again, whatever its stamp says
$(foreach stage,synth.v floorplan.odb gpl.odb place.odb cts.odb grt.odb route.odb eco.odb final.odb,\
  $(if $(wildcard $(BUILD_DIR)/$(stage)),,$(shell rm -f $(STAMPS)/$(basename $(stage))-*)))
$(if $(wildcard $(BUILD_DIR)/final.gds),,$(shell rm -f $(STAMPS)/gds-*))

# log lines that stop the flow: the timer's warnings about constraints that match nothing
LOG_ERRORS := \[WARNING STA-0[0-9]+\] .*(not found|no valid objects)

OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_CORES)

# $(call run_stage,name,command)
define run_stage
	@mkdir -p $(STAMPS) $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	@rm -f $(STAMPS)/$(1)-*
	@echo "== $(1) (log in $(BUILD_DIR)/logs/$(1).log)"
	@start=$$(date +%s); $(2) > $(BUILD_DIR)/logs/$(1).log 2>&1 \
	  || { tail -30 $(BUILD_DIR)/logs/$(1).log; echo "$(1) failed"; exit 1; }; \
	  echo "== $(1) took $$(( $$(date +%s) - start )) s"
	@! grep -E '$(LOG_ERRORS)' $(BUILD_DIR)/logs/$(1).log || { echo "$(1): a constraint matches nothing"; exit 1; }
	@touch $@
endef

.PHONY: synth floorplan gpl place cts grt route eco final gds signoff cells check-floorplan test-check-floorplan clean

# the floorplan check reads the latest placed database
CHECKED_DB ?= $(firstword $(wildcard $(BUILD_DIR)/place.odb $(BUILD_DIR)/gpl.odb) $(BUILD_DIR)/gpl.odb)
CHECK_FLOORPLAN = openroad -python scripts/check_floorplan.py --floorplan $(BUILD_DIR)/floorplan.odb \
  --pins $(PIN_FILE)

synth: $(STAMPS)/synth-$(SYNTH_HASH)
floorplan: $(STAMPS)/floorplan-$(FLOORPLAN_HASH)
gpl: $(STAMPS)/gpl-$(GPL_HASH)
place: $(STAMPS)/place-$(PLACE_HASH)
cts: $(STAMPS)/cts-$(CTS_HASH)
grt: $(STAMPS)/grt-$(GRT_HASH)
route: $(STAMPS)/route-$(ROUTE_HASH)
eco: $(STAMPS)/eco-$(ECO_HASH)
final: $(STAMPS)/final-$(FINAL_HASH)
gds: $(STAMPS)/gds-$(GDS_HASH)

$(STAMPS)/synth-$(SYNTH_HASH):
	@test -n "$(DESIGN_FILES)" || { echo "no design files in $(DESIGN_JSON)"; exit 1; }
	$(call run_stage,synth,yosys -c flow/synth.tcl)

$(STAMPS)/floorplan-$(FLOORPLAN_HASH): | $(STAMPS)/synth-$(SYNTH_HASH)
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)
	@grep -E "^(floorplan|pins|scan|supply):" $(BUILD_DIR)/logs/floorplan.log

$(STAMPS)/gpl-$(GPL_HASH): | $(STAMPS)/floorplan-$(FLOORPLAN_HASH)
	$(call run_stage,gpl,$(OPENROAD) flow/gpl.tcl)
	@grep -E "^(scan|timing|supply|constraints):" $(BUILD_DIR)/logs/gpl.log

$(STAMPS)/place-$(PLACE_HASH): | $(STAMPS)/gpl-$(GPL_HASH)
	$(call run_stage,place,$(OPENROAD) flow/place.tcl)
	@grep -E "^(timing|scan):" $(BUILD_DIR)/logs/place.log

$(STAMPS)/cts-$(CTS_HASH): | $(STAMPS)/place-$(PLACE_HASH)
	$(call run_stage,cts,$(OPENROAD) flow/cts.tcl)
	@grep -E "^(cts|clock|timing|scan):" $(BUILD_DIR)/logs/cts.log

$(STAMPS)/grt-$(GRT_HASH): | $(STAMPS)/cts-$(CTS_HASH)
	$(call run_stage,grt,ROUTE_STEP=global $(OPENROAD) flow/route.tcl)
	@grep -E "^(route|antenna|clock|timing|scan):" $(BUILD_DIR)/logs/grt.log

$(STAMPS)/route-$(ROUTE_HASH): | $(STAMPS)/grt-$(GRT_HASH)
	$(call run_stage,route,ROUTE_STEP=detailed $(OPENROAD) flow/route.tcl)
	@grep -E "^(route|timing):" $(BUILD_DIR)/logs/route.log

$(STAMPS)/eco-$(ECO_HASH): | $(STAMPS)/route-$(ROUTE_HASH)
	$(call run_stage,eco,bash flow/eco.sh)
	@grep -E "^(eco|timing|clock):" $(BUILD_DIR)/logs/eco.log

$(STAMPS)/final-$(FINAL_HASH): | $(STAMPS)/eco-$(ECO_HASH)
	$(call run_stage,final,$(OPENROAD) flow/final.tcl)
	@grep -E "^(final|supply):" $(BUILD_DIR)/logs/final.log

# The GDS is streamed from the final DEF with the platform's layer map. The KLayout technology
# names its LEFs relative to the DEF's folder, so the flow writes its own copy there.
# $(call stream_gds,folder): GDS of the folder's final DEF
define stream_gds
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $(1)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(1)
	@mkdir -p $(1)/logs
	klayout -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(1)/final.def -rd in_files="$(GDS_FILES)" -rd seal_file="" \
	  -rd out_file=$(1)/final.gds -rd tech_file=$(1)/klayout.lyt -rd layer_map="" -r $(STREAM_SCRIPT) > $(1)/logs/gds.log 2>&1 \
	  || { tail -20 $(1)/logs/gds.log; echo "gds failed"; exit 1; }
	@! grep -E "ERROR" $(1)/logs/gds.log || { echo "gds: the stream has errors"; exit 1; }
endef

$(STAMPS)/gds-$(GDS_HASH): | $(STAMPS)/final-$(FINAL_HASH)
	@rm -f $(STAMPS)/gds-*
	$(call stream_gds,$(BUILD_DIR))
	@touch $@

# The hand-off views of the routed database, its whole sign-off (whose rebuilt check compares the committed
# views with them), the project's own checks and the views' checks, then the 915 MHz rounds and the same
# for their database, and last the views' checks against their bad inputs. Every part runs, and the target
# fails if any of them failed. SIGNOFF_ARGS adds to both sign-off runs (--record, --release).
signoff: gds
	@failed=""; \
	$(MAKE) handoff || failed="$$failed handoff"; \
	signoff run signoff/ifu.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) --out $(BUILD_DIR)/signoff || failed="$$failed signoff"; \
	python3 scripts/reset_xcheck.py || failed="$$failed reset_xcheck"; \
	! grep -H "STA-1652" $(BUILD_DIR)/logs/*.log | head -5 | grep . || failed="$$failed spef_names"; \
	bash scripts/bench_entries.sh || failed="$$failed bench_entries"; \
	$(MAKE) -k checks CHECKS_STAGES=final CHECKS_SIGNOFF_OUT=$(BUILD_DIR)/signoff IDLE_PERIODS=1.136 || failed="$$failed checks"; \
	$(MAKE) check-pins || failed="$$failed pins"; \
	$(MAKE) hold-census HOLD_DIR=$(BUILD_DIR)/hold || failed="$$failed hold_census"; \
	$(MAKE) check-handoff || failed="$$failed check_handoff"; \
	$(MAKE) signoff-eco915 || failed="$$failed eco915"; \
	$(MAKE) test-check-model || failed="$$failed test_check_model"; \
	$(MAKE) test-scan-view CHECKS_DIR=$(BUILD_DIR)/checks || failed="$$failed test_scan_view"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every part passed"

# synthesized cell count, without the macros
cells: synth
	@awk '/^ +[0-9]+ +[0-9.E+]+ +cells$$/ {total = $$1} \
	  /fakeram/ {macros += $$1} /DFFHQN/ {flops += $$1} \
	  /Chip area/ {area = $$NF} \
	  END {printf "cells: %d logic cells (%d flops) and %d macros, %s um2 with macros\n", total - macros, flops, macros, area}' \
	  $(BUILD_DIR)/reports/synth_stat.txt

check-floorplan:
	$(CHECK_FLOORPLAN) --placed $(CHECKED_DB) --settings flow/settings.mk 2>&1 | grep -v -E "^(OpenROAD |Features |This program|Components |\[WARNING ORD-0039\]|swig)"

# The check must reject an unreadable database, a damaged one and bad settings, each for its reasons.
test-check-floorplan:
	@mkdir -p $(BUILD_DIR)/tests
	@GOOD_DB=$(CHECKED_DB) BAD_DB=$(BUILD_DIR)/tests/bad.odb \
	  openroad -no_init -exit tests/cases/bad_floorplan.tcl > $(BUILD_DIR)/tests/bad_floorplan.log 2>&1
	@passed=0; failed=0; \
	expect() { \
	  name=$$1; shift; log=$(BUILD_DIR)/tests/$$name.log; \
	  if $(CHECK_FLOORPLAN) $$ARGS > $$log 2>&1; then echo "$$name: accepted"; failed=$$((failed + 1)); return; fi; \
	  for text in "$$@"; do \
	    grep -q -- "$$text" $$log || { echo "$$name: rejected without '$$text'"; failed=$$((failed + 1)); return; }; \
	  done; \
	  echo "$$name: rejected"; passed=$$((passed + 1)); \
	}; \
	ARGS="--placed $(BUILD_DIR)/tests/missing.odb --settings flow/settings.mk"; \
	expect missing_database "cannot read the inputs"; \
	ARGS="--placed $(BUILD_DIR)/tests/bad.odb --settings flow/settings.mk"; \
	expect bad_floorplan "bank 1 (column 0) has its pins on the west" "port dec_ready is on the north edge" \
	  "chain 3 forks or breaks after 1 flops" "within the 2 um macro halo"; \
	ARGS="--placed $(CHECKED_DB) --settings tests/cases/bad_settings.mk"; \
	expect bad_settings "CORE_UTILIZATION is 70" "ROUTING_LAYERS reaches M8"; \
	echo "check_floorplan rejections: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD_DIR)

# model checks, kept beside the models
-include model/model.mk

# the project's own checks on the built database
include scripts/checks.mk

# Hand-off views: GDS, abstract LEF, netlist, SPEF and timing models (late and early) for each corner, the
# SDC of each mode and the scan view. The timing models' tables run over these transitions at the clk pin
# and at the input pins (ps), and output loads (fF, the axis of the kit's cells).
MODEL_CLOCK_SLEWS := 5 10 20 40 80
MODEL_DATA_SLEWS := 5 10 20 40 80
MODEL_LOADS := 1.44 2.88 5.76 11.52 23.04 46.08 92.16
export MODEL_CLOCK_SLEWS MODEL_DATA_SLEWS MODEL_LOADS
HANDOFF_MODELS := sandgrouse_ifu_slow_max.lib sandgrouse_ifu_slow_min.lib sandgrouse_ifu_fast_max.lib \
  sandgrouse_ifu_fast_min.lib
HANDOFF_VIEWS := sandgrouse_ifu.gds sandgrouse_ifu.lef sandgrouse_ifu.v sandgrouse_ifu_func.sdc sandgrouse_ifu_shift.sdc \
  ifu_slow.spef ifu_fast.spef $(HANDOFF_MODELS) sandgrouse_ifu.scandef

# $(call handoff_steps,folder,period in ps,steps): OpenROAD sessions of flow/handoff.tcl side by side
define handoff_steps
	@pids=""; for step in $(3); do \
	  BUILD_DIR=$(1) HANDOFF_STEP=$$step HANDOFF_PERIOD_PS=$(2) $(OPENROAD) flow/handoff.tcl > $(1)/logs/handoff_$$step.log 2>&1 & \
	  pids="$$pids $$!:$$step"; \
	done; failed=""; for entry in $$pids; do \
	  wait $${entry%%:*} || { tail -20 $(1)/logs/handoff_$${entry#*:}.log; failed="$$failed $${entry#*:}"; }; \
	done; test -z "$$failed" || { echo "handoff: the session of$$failed failed"; exit 1; }
endef

# $(call write_handoff,folder,period in ps)
define write_handoff
	@mkdir -p $(1)/handoff $(1)/logs
	@rm -f $(addprefix $(1)/handoff/,$(HANDOFF_VIEWS))
	$(call handoff_steps,$(1),$(2),slow fast)
	$(call handoff_steps,$(1),$(2),func shift)
	python3 scripts/timing_model.py --arcs $(1)/handoff/model_slow.arcs --corner slow --kit-lib $(firstword $(SLOW_LIBS)) \
	  --out $(1)/handoff
	python3 scripts/timing_model.py --arcs $(1)/handoff/model_fast.arcs --corner fast --kit-lib $(firstword $(FAST_LIBS)) \
	  --out $(1)/handoff
	cp $(1)/final.gds $(1)/handoff/sandgrouse_ifu.gds
	@for view in $(HANDOFF_VIEWS); do \
	  test -s $(1)/handoff/$$view || { echo "handoff: $$view is missing or empty in $(1)/handoff"; exit 1; }; \
	done
	@echo "handoff: every view is in $(1)/handoff"
endef

# The timing model check (scripts/check_timing_model.py), at both corners: the models in a wrapper, driven and
# loaded as the functional constraints say, against the database's own timing with the view's parasitics.
# The check derives each figure's tolerance from the models' construction (Integration notes, Timing
# models), with no allowance on top.
MODEL_TOLERANCE_PS := 0

# $(call model_sessions,folder,period in ps,check folder,steps,corners,max model,min model): flow/model_check.tcl
# sessions side by side; a model path may hold CORNER
define model_sessions
	@pids=""; for corner in $(5); do for step in $(4); do \
	  max=$(strip $(6)); max=$${max//CORNER/$$corner}; min=$(strip $(7)); min=$${min//CORNER/$$corner}; \
	  CHECK_STEP=$$step CHECK_CORNER=$$corner CHECK_DIR=$(3) CHECK_PERIOD_PS=$(2) CHECK_DB=$(1)/final.odb \
	  CHECK_SPEF=$(1)/handoff/ifu_$$corner.spef CHECK_LEF=$(1)/handoff/sandgrouse_ifu.lef CHECK_MODEL_MAX=$$max \
	  CHECK_MODEL_MIN=$$min CHECK_WRAPPER=$(3)/wrapper.v \
	  $(OPENROAD) flow/model_check.tcl > $(3)/$${step}_$$corner.log 2>&1 & pids="$$pids $$!:$${step}_$$corner"; \
	done; done; failed=""; for entry in $$pids; do \
	  wait $${entry%%:*} || { tail -5 $(3)/$${entry#*:}.log; failed="$$failed $${entry#*:}"; }; \
	done; test -z "$$failed" || { echo "model_check: the session of$$failed failed"; exit 1; }
endef

# $(call check_model,folder,period in ps)
define check_model
	@rm -rf $(1)/model_check; mkdir -p $(1)/model_check
	@python3 scripts/check_timing_model.py --wrapper $(1)/model_check/wrapper.v --arcs $(1)/handoff/model_slow.arcs
	$(call model_sessions,$(1),$(2),$(1)/model_check,signed_off integrator,slow fast,\
	  $(1)/handoff/sandgrouse_ifu_CORNER_max.lib,$(1)/handoff/sandgrouse_ifu_CORNER_min.lib)
	@failed=0; for corner in slow fast; do \
	  python3 scripts/check_timing_model.py --signed-off $(1)/model_check/signed_off_$$corner.arcs \
	    --integrator $(1)/model_check/integrator_$$corner.arcs --model-max $(1)/handoff/sandgrouse_ifu_$${corner}_max.lib \
	    --model-min $(1)/handoff/sandgrouse_ifu_$${corner}_min.lib --period $(2) --tolerance $(MODEL_TOLERANCE_PS) \
	    --spef $(1)/handoff/ifu_$$corner.spef --model-arcs $(1)/handoff/model_$$corner.arcs \
	    --label "$(notdir $(1)) $$corner" --summary $(1)/model_check/summary_$$corner.json || failed=1; \
	done; exit $$failed
endef

# the scan view against the routed netlist of its database: $(call check_scan_view,folder)
check_scan_view = python3 scripts/check_scan_view.py --view $(1)/handoff/sandgrouse_ifu.scandef \
  --netlist $(1)/handoff/sandgrouse_ifu.v

.PHONY: handoff check-handoff
handoff: $(STAMPS)/gds-$(GDS_HASH)
	$(call write_handoff,$(BUILD_DIR),1136)

# the timing models and the scan view of the views that make handoff built, or of HANDOFF_DIR's at HANDOFF_PERIOD
HANDOFF_DIR ?= $(BUILD_DIR)
HANDOFF_PERIOD ?= 1136
check-handoff:
	@failed=""; \
	$(MAKE) --no-print-directory check-model-of HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_PERIOD=$(HANDOFF_PERIOD) \
	  || failed="$$failed model"; \
	$(call check_scan_view,$(HANDOFF_DIR)) || failed="$$failed scan_view"; \
	test -z "$$failed" || { echo "check-handoff: failed:$$failed"; exit 1; }

# the views and the model check of a database already in HANDOFF_DIR, at HANDOFF_PERIOD ps, with no stage
# rebuilt
.PHONY: handoff-of
handoff-of:
	$(call write_handoff,$(HANDOFF_DIR),$(HANDOFF_PERIOD))

.PHONY: check-model-of test-check-model
check-model-of:
	$(call check_model,$(HANDOFF_DIR),$(HANDOFF_PERIOD))

# The model check against its bad inputs, at the slow corner of the 880 MHz database, after the checks of
# both databases: a model with one arc changed by 10 ps, the 915 MHz database's models (written at the
# other period), the fast corner's models, and a missing model.
MODEL_BAD := $(BUILD_DIR)/model_bad
define expect_model_failure
	@log=$(MODEL_BAD)/$(1).log; \
	if python3 scripts/check_timing_model.py --signed-off $(BUILD_DIR)/model_check/signed_off_slow.arcs \
	  --integrator $(MODEL_BAD)/$(1)/integrator_slow.arcs --model-max $(2) --model-min $(3) --period 1136 \
	  --tolerance $(MODEL_TOLERANCE_PS) --spef $(BUILD_DIR)/handoff/ifu_slow.spef \
	  --model-arcs $(BUILD_DIR)/handoff/model_slow.arcs --label "$(1)" > $$log 2>&1; then echo "$(1): accepted, see $$log"; exit 1; fi; \
	grep -q -- "$(4)" $$log || { echo "$(1): failed without '$(4)', see $$log"; exit 1; }; \
	tail -1 $$log; echo "$(1): rejected as it should be"
endef

test-check-model:
	@rm -rf $(MODEL_BAD); mkdir -p $(MODEL_BAD)/arc $(MODEL_BAD)/period $(MODEL_BAD)/corner $(MODEL_BAD)/missing
	@for case in arc period corner missing; do cp $(BUILD_DIR)/model_check/wrapper.v $(MODEL_BAD)/$$case/; done
	python3 tests/cases/model_bad.py $(BUILD_DIR)/handoff/sandgrouse_ifu_slow_max.lib \
	  $(MODEL_BAD)/arc/sandgrouse_ifu_slow_max.lib dec_ready 10
	$(call model_sessions,$(BUILD_DIR),1136,$(MODEL_BAD)/arc,integrator,slow,\
	  $(MODEL_BAD)/arc/sandgrouse_ifu_slow_max.lib,$(BUILD_DIR)/handoff/sandgrouse_ifu_slow_min.lib)
	$(call model_sessions,$(BUILD_DIR),1136,$(MODEL_BAD)/period,integrator,slow,\
	  $(ECO915_DIR)/handoff/sandgrouse_ifu_slow_max.lib,$(ECO915_DIR)/handoff/sandgrouse_ifu_slow_min.lib)
	$(call model_sessions,$(BUILD_DIR),1136,$(MODEL_BAD)/corner,integrator,slow,\
	  $(BUILD_DIR)/handoff/sandgrouse_ifu_fast_max.lib,$(BUILD_DIR)/handoff/sandgrouse_ifu_fast_min.lib)
	cp $(BUILD_DIR)/model_check/integrator_slow.arcs $(MODEL_BAD)/missing/
	$(call expect_model_failure,arc,$(MODEL_BAD)/arc/sandgrouse_ifu_slow_max.lib,\
	  $(BUILD_DIR)/handoff/sandgrouse_ifu_slow_min.lib,dec_ready setup rise: the model gives)
	$(call expect_model_failure,period,$(ECO915_DIR)/handoff/sandgrouse_ifu_slow_max.lib,\
	  $(ECO915_DIR)/handoff/sandgrouse_ifu_slow_min.lib,has min_period 1092 ps. and the database was signed off at 1136)
	$(call expect_model_failure,corner,$(BUILD_DIR)/handoff/sandgrouse_ifu_fast_max.lib,\
	  $(BUILD_DIR)/handoff/sandgrouse_ifu_fast_min.lib,differences or mismatches)
	$(call expect_model_failure,missing,$(MODEL_BAD)/missing/none.lib,\
	  $(BUILD_DIR)/handoff/sandgrouse_ifu_slow_min.lib,cannot run)

include scripts/pins.mk
include scripts/hold.mk
include eco/checks.mk
include eco/eco915.mk

# the guard on the resizer's internal setup repair: the installed OpenROAD passes, and another version,
# a swapped argument pair and a missing call each stop it
.PHONY: test-repair-signature
test-repair-signature:
	@$(OPENROAD) tests/cases/repair_signature.tcl 2>&1 | grep -E "^(installed|other_version|swapped|no_call|repair_signature):"; \
	  exit $${PIPESTATUS[0]}

# every own check of a routed database against its bad inputs
.PHONY: test-routed-checks
test-routed-checks: test-checks test-check-pins test-check-eco test-check-bumps
