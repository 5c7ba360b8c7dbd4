# Own checks that sign-off does not make: scan shift, idle power, SLVT share and clock tree.
# Each check-* target runs a check on the latest database of build/ifu, or on the final netlist,
# database and SPEF of a sign-off run, and each test-* target shows that the check fails on its
# bad inputs.

SHELL := bash
CHECKS_DIR ?= build/checks
CHECKS_STAGES ?= final route cts place
CHECKS_DB ?= $(firstword $(foreach stage,$(CHECKS_STAGES),$(wildcard build/ifu/$(stage).odb)) build/ifu/final.odb)
# CHECKS_SIGNOFF_OUT names the out folder of a whole sign-off run, whose final netlist, database and
# SPEF the checks then read instead of build/ifu
CHECKS_SIGNOFF_OUT ?=
CHECKS_NETLIST ?= $(if $(CHECKS_SIGNOFF_OUT),$(CHECKS_SIGNOFF_OUT)/layout/final.v)
CHECKS_SOURCE = $(if $(CHECKS_NETLIST),--netlist $(CHECKS_NETLIST),--odb $(CHECKS_DB))

# idle power reads the final netlist with its typical SPEF, else a database (extracted when routed)
# (a routed stage of build/ifu has one SPEF beside it, since ASAP7 has one set of extraction rules)
CHECKS_TYPICAL_SPEF ?= $(strip $(if $(CHECKS_SIGNOFF_OUT),$(firstword $(foreach corner,typical typ tt TT,\
  $(wildcard $(CHECKS_SIGNOFF_OUT)/parasitics/*$(corner)*.spef)) $(CHECKS_SIGNOFF_OUT)/parasitics/typical.spef),\
  $(wildcard $(basename $(CHECKS_DB)).spef)))
CHECKS_POWER_SOURCE = $(if $(CHECKS_NETLIST),--netlist $(CHECKS_NETLIST),--odb $(CHECKS_DB)) \
  $(if $(CHECKS_TYPICAL_SPEF),--spef $(CHECKS_TYPICAL_SPEF))

# the clock tree check needs a database with a tree
CHECKS_TREE_DB ?= $(strip $(if $(CHECKS_SIGNOFF_OUT),$(CHECKS_SIGNOFF_OUT)/layout/final.odb,\
  $(firstword $(foreach stage,final route cts,$(wildcard build/ifu/$(stage).odb)) build/ifu/cts.odb)))
CHECKS_SLOW_SPEF ?= $(strip $(if $(CHECKS_SIGNOFF_OUT),$(firstword $(foreach corner,slow ss SS,\
  $(wildcard $(CHECKS_SIGNOFF_OUT)/parasitics/*$(corner)*.spef)) $(CHECKS_SIGNOFF_OUT)/parasitics/slow.spef),\
  $(wildcard $(basename $(CHECKS_TREE_DB)).spef)))

.PHONY: checks test-checks check-scan-shift test-scan-shift check-slvt-share test-slvt-share \
  check-clock-tree test-clock-tree check-idle-power test-idle-power

checks: check-scan-shift check-slvt-share check-clock-tree check-idle-power
test-checks: test-scan-shift test-slvt-share test-clock-tree test-idle-power

# $(call expect_failure,name,command,texts): the command must fail and print every text
define expect_failure
	@mkdir -p $(CHECKS_DIR)/tests
	@log=$(CHECKS_DIR)/tests/$(1).log; \
	if $(2) > $$log 2>&1; then echo "$(1): accepted, see $$log"; exit 1; fi; \
	for text in $(3); do \
	  grep -q -- "$$text" $$log || { echo "$(1): failed without '$$text', see $$log"; exit 1; }; \
	done; \
	grep -E "FAIL" $$log | tail -4; echo "$(1): rejected as it should be"
endef

# scan shift through every chain

check-scan-shift:
	python3 scripts/scan_shift.py $(CHECKS_SOURCE) --work $(CHECKS_DIR)/scan

test-scan-shift:
	@mkdir -p $(CHECKS_DIR)/scan_bad
	$(if $(CHECKS_NETLIST),cp $(CHECKS_NETLIST) $(CHECKS_DIR)/scan_bad/good.v,\
	  python3 -c 'import sys; sys.path.insert(0, "scripts"); import netlist; \
	  netlist.write_netlist("$(abspath $(CHECKS_DB))", "$(CHECKS_DIR)/scan_bad/good.v")')
	python3 tests/cases/scan_bad_netlist.py $(CHECKS_DIR)/scan_bad/good.v $(CHECKS_DIR)/scan_bad
	$(call expect_failure,scan_missing,python3 scripts/scan_shift.py --netlist $(CHECKS_DIR)/scan_bad/none.v \
	  --work $(CHECKS_DIR)/scan_missing,"cannot run" "scan_shift: FAIL")
	$(call expect_failure,scan_cut,python3 scripts/scan_shift.py --netlist $(CHECKS_DIR)/scan_bad/scan_cut.v \
	  --work $(CHECKS_DIR)/scan_cut,"chain 2 breaks" "scan_out\[2\] does not carry scan_in\[2\]")
	$(call expect_failure,scan_crossed,python3 scripts/scan_shift.py --netlist $(CHECKS_DIR)/scan_bad/scan_crossed.v \
	  --work $(CHECKS_DIR)/scan_crossed,"chain 3 ends at scan_out\[5\]" "it carries scan_in\[5\]")
	$(call expect_failure,scan_gate_closed,python3 scripts/scan_shift.py \
	  --netlist $(CHECKS_DIR)/scan_bad/scan_gate_closed.v --work $(CHECKS_DIR)/scan_gate_closed,\
	  "unknown bits" "scan_shift: FAIL")

# SLVT share, against the specification's 25 % and the plan's 10 % at 880 MHz

# the ECO database is held to the specification's 25 % only (SLVT_ARGS=--no-plan)
SLVT_ARGS ?=

check-slvt-share:
	python3 scripts/slvt_share.py $(CHECKS_SOURCE) $(SLVT_ARGS) --work $(CHECKS_DIR)/slvt

test-slvt-share:
	@mkdir -p $(CHECKS_DIR)/slvt_bad
	$(if $(CHECKS_NETLIST),cp $(CHECKS_NETLIST) $(CHECKS_DIR)/slvt_bad/good.v,\
	  python3 -c 'import sys; sys.path.insert(0, "scripts"); import netlist; \
	  netlist.write_netlist("$(abspath $(CHECKS_DB))", "$(CHECKS_DIR)/slvt_bad/good.v")')
	python3 tests/cases/slvt_bad_netlist.py $(CHECKS_DIR)/slvt_bad/good.v $(CHECKS_DIR)/slvt_bad
	$(call expect_failure,slvt_missing,python3 scripts/slvt_share.py --netlist $(CHECKS_DIR)/slvt_bad/none.v,\
	  "cannot run")
	$(call expect_failure,slvt_third,python3 scripts/slvt_share.py --netlist $(CHECKS_DIR)/slvt_bad/slvt_third.v,\
	  "FAIL. [0-9.]* % SLVT .* specification")
	$(call expect_failure,slvt_eighth,python3 scripts/slvt_share.py --netlist $(CHECKS_DIR)/slvt_bad/slvt_eighth.v,\
	  "PASS. [0-9.]* % SLVT .* specification" "FAIL. [0-9.]* % SLVT against the plan")
	$(call expect_failure,slvt_unknown,python3 scripts/slvt_share.py --netlist $(CHECKS_DIR)/slvt_bad/slvt_unknown.v,\
	  "unknown Vt: BUFx2_ASAP7_75t_XL")

# clock insertion and skew at the slow corner, against the plan's 300 ps and 30 ps at port registers

check-clock-tree:
	python3 scripts/clock_tree_report.py --odb $(CHECKS_TREE_DB) $(if $(CHECKS_SLOW_SPEF),--spef $(CHECKS_SLOW_SPEF)) \
	  --work $(CHECKS_DIR)/clock

test-clock-tree:
	@mkdir -p $(CHECKS_DIR)/clock_bad
	GOOD_DB=$(CHECKS_TREE_DB) BAD_DB=$(CHECKS_DIR)/clock_bad/skewed.odb \
	  openroad -no_init -exit tests/cases/clock_skewed.tcl > $(CHECKS_DIR)/clock_bad/skewed.log 2>&1
	$(call expect_failure,clock_missing,python3 scripts/clock_tree_report.py --odb $(CHECKS_DIR)/clock_bad/none.odb \
	  --work $(CHECKS_DIR)/clock_missing,"cannot run")
	$(call expect_failure,clock_no_tree,python3 scripts/clock_tree_report.py --odb build/ifu/place.odb \
	  --work $(CHECKS_DIR)/clock_no_tree,"no clock tree: [0-9]* of [0-9]* clock pins have no buffer")
	$(call expect_failure,clock_skewed,python3 scripts/clock_tree_report.py --odb $(CHECKS_DIR)/clock_bad/skewed.odb \
	  --work $(CHECKS_DIR)/clock_skewed,"latest dec_bundle\[0\]_reg/CLK" "FAIL skew at the port registers")

# idle against full-load standard-cell power at 1.136 and 1.092 ns, against the specification's 15 %

IDLE_PERIODS ?= 1.136 1.092

check-idle-power:
	python3 scripts/idle_power.py $(CHECKS_POWER_SOURCE) --periods $(IDLE_PERIODS) --work $(CHECKS_DIR)/power

test-idle-power:
	@mkdir -p $(CHECKS_DIR)/power_bad
	GOOD_DB=$(CHECKS_DB) BAD_DB=$(CHECKS_DIR)/power_bad/gate_open.odb \
	  openroad -no_init -exit tests/cases/power_gate_open.tcl > $(CHECKS_DIR)/power_bad/gate_open.log 2>&1
	$(call expect_failure,power_missing,python3 scripts/idle_power.py --odb $(CHECKS_DIR)/power_bad/none.odb \
	  --work $(CHECKS_DIR)/power_missing,"cannot run")
	$(call expect_failure,power_scope,python3 scripts/idle_power.py --odb $(CHECKS_DB) --periods 1.136 \
	  --scope ifu_tb/nothing --work $(CHECKS_DIR)/power,"only 0.0 % of pins have activity" \
	  "clock pins behind a gate have no activity")
	$(call expect_failure,power_gate_open,python3 scripts/idle_power.py --odb $(CHECKS_DIR)/power_bad/gate_open.odb \
	  --periods 1.136 --work $(CHECKS_DIR)/power_gate_open,"u_gate_ic.u_gate.u_icg.$$" "FAIL at 1.136 ns")

# bump feed points in both sign-off configurations against the routed M9 straps

BUMPS_DB ?= build/ifu/final.odb
BUMP_SOURCES = openroad -python -no_splash scripts/bump_sources.py --odb $(BUMPS_DB)

.PHONY: check-bumps test-check-bumps
check-bumps:
	$(BUMP_SOURCES) --config signoff/ifu.toml --check
	$(BUMP_SOURCES) --config signoff/ifu_eco915.toml --check

test-check-bumps:
	@mkdir -p $(CHECKS_DIR)/bumps_bad
	sed -E 's/^sources.VDD = \[\["M9", [0-9.]+,/sources.VDD = [["M9", 1.5,/' signoff/ifu.toml > $(CHECKS_DIR)/bumps_bad/moved.toml
	grep -v "^# end of bump feed points" signoff/ifu.toml > $(CHECKS_DIR)/bumps_bad/no_marker.toml
	$(call expect_failure,bumps_moved,$(BUMP_SOURCES) --config $(CHECKS_DIR)/bumps_bad/moved.toml --check,\
	  "differ from the straps")
	$(call expect_failure,bumps_no_marker,$(BUMP_SOURCES) --config $(CHECKS_DIR)/bumps_bad/no_marker.toml --check,\
	  "has no marker lines")
	$(call expect_failure,bumps_missing,$(BUMP_SOURCES:build/ifu/final.odb=$(CHECKS_DIR)/bumps_bad/none.odb) \
	  --config signoff/ifu.toml --check,"cannot read")

# The scan view against its bad inputs: the view of $(BUILD_DIR)'s database with two flops swapped, one left
# out, a chain stopping at another's port, a wrong IN or OUT pin, a wrong inversion count, an unreadable
# line, a file cut off and a chain missing, and a missing view or netlist.
SCAN_VIEW_NETLIST ?= $(BUILD_DIR)/handoff/sandgrouse_ifu.v
SCAN_VIEW ?= $(BUILD_DIR)/handoff/sandgrouse_ifu.scandef
SCAN_VIEW_CHECK = python3 scripts/check_scan_view.py

.PHONY: test-scan-view
test-scan-view:
	@mkdir -p $(CHECKS_DIR)/scan_view_bad
	python3 tests/cases/scan_view_bad.py $(SCAN_VIEW) $(CHECKS_DIR)/scan_view_bad
	$(call expect_failure,scan_view_missing,$(SCAN_VIEW_CHECK) --view $(CHECKS_DIR)/scan_view_bad/none.scandef \
	  --netlist $(SCAN_VIEW_NETLIST),"cannot run: .*none.scandef is missing or empty")
	$(call expect_failure,scan_view_no_netlist,$(SCAN_VIEW_CHECK) --view $(SCAN_VIEW) \
	  --netlist $(CHECKS_DIR)/scan_view_bad/none.v,"cannot run: .*none.v is missing or empty")
	$(call expect_failure,scan_view_swapped,$(SCAN_VIEW_CHECK) --view $(CHECKS_DIR)/scan_view_bad/scan_swapped.scandef \
	  --netlist $(SCAN_VIEW_NETLIST),"FAIL: chain_2 flop 300 is .* in the view. .* in the netlist")
	$(call expect_failure,scan_view_dropped,$(SCAN_VIEW_CHECK) --view $(CHECKS_DIR)/scan_view_bad/scan_dropped.scandef \
	  --netlist $(SCAN_VIEW_NETLIST),"FAIL: chain_4 has 1055 flops in the view. 1056 in the netlist")
	$(call expect_failure,scan_view_crossed_stop,$(SCAN_VIEW_CHECK) \
	  --view $(CHECKS_DIR)/scan_view_bad/scan_crossed_stop.scandef --netlist $(SCAN_VIEW_NETLIST),\
	  "FAIL: chain_3 stops at scan_out\[5\]. the netlist's chain 3 at scan_out\[3\]")
	$(call expect_failure,scan_view_wrong_in,$(SCAN_VIEW_CHECK) --view $(CHECKS_DIR)/scan_view_bad/scan_wrong_in.scandef \
	  --netlist $(SCAN_VIEW_NETLIST),"FAIL: chain_6 flop 10 .* has IN pin D. the chain reaches it at SI")
	$(call expect_failure,scan_view_wrong_out,$(SCAN_VIEW_CHECK) --view $(CHECKS_DIR)/scan_view_bad/scan_wrong_out.scandef \
	  --netlist $(SCAN_VIEW_NETLIST),"FAIL: chain_7 flop 1055 .* has OUT pin Q. the chain goes on from QN")
	$(call expect_failure,scan_view_inversions,$(SCAN_VIEW_CHECK) \
	  --view $(CHECKS_DIR)/scan_view_bad/scan_inversions.scandef --netlist $(SCAN_VIEW_NETLIST),\
	  "FAIL: chain_0 has 1055 inversions in its comment. 1056 in the netlist")
	$(call expect_failure,scan_view_unreadable,$(SCAN_VIEW_CHECK) \
	  --view $(CHECKS_DIR)/scan_view_bad/scan_unreadable.scandef --netlist $(SCAN_VIEW_NETLIST),\
	  "FAIL: cannot run: line [0-9]* cannot be read" "cannot be read: .*OUT QN$$")
	$(call expect_failure,scan_view_truncated,$(SCAN_VIEW_CHECK) \
	  --view $(CHECKS_DIR)/scan_view_bad/scan_truncated.scandef --netlist $(SCAN_VIEW_NETLIST),\
	  "FAIL: cannot run: chain_5 .line [0-9]*. has no closing ';'")
	$(call expect_failure,scan_view_chain_missing,$(SCAN_VIEW_CHECK) \
	  --view $(CHECKS_DIR)/scan_view_bad/scan_chain_missing.scandef --netlist $(SCAN_VIEW_NETLIST),\
	  "FAIL: SCANCHAINS says 8. the view holds 7 chains")
