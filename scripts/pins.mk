# Pin order of the routed database against flow/pins/ifu.pins, and the integration notes' pin tables
# against the database. Rewrite the tables with make pin-tables.

SHELL := bash
PINS_DB ?= build/ifu/final.odb
PINS_DIR ?= build/pins
PIN_TABLE = openroad -python -no_splash scripts/pin_table.py --pins flow/pins/ifu.pins

.PHONY: pin-tables check-pins test-check-pins

pin-tables:
	$(PIN_TABLE) --db $(PINS_DB) --doc doc/integration.rst

check-pins:
	$(PIN_TABLE) --db $(PINS_DB) --check
	$(PIN_TABLE) --db $(PINS_DB) --doc doc/integration.rst --check-doc

pins_comma := ,

# $(call pins_expect_failure,name,command,texts): the command must fail and print every text
define pins_expect_failure
	@mkdir -p $(PINS_DIR)/tests
	@log=$(PINS_DIR)/tests/$(1).log; \
	if $(2) > $$log 2>&1; then echo "$(1): accepted, see $$log"; exit 1; fi; \
	for text in $(3); do \
	  grep -q -- "$$text" $$log || { echo "$(1): failed without '$$text', see $$log"; exit 1; }; \
	done; \
	grep -E "FAIL" $$log | tail -4; echo "$(1): rejected as it should be"
endef

test-check-pins:
	@mkdir -p $(PINS_DIR)/tests
	GOOD_DB=$(PINS_DB) BAD_DB=$(PINS_DIR)/tests/bad.odb GOOD_DOC=doc/integration.rst BAD_DOC=$(PINS_DIR)/tests/integration.rst \
	  openroad -no_init -no_splash -exit -threads 1 tests/cases/pins_bad.tcl > $(PINS_DIR)/tests/pins_bad.log 2>&1
	$(call pins_expect_failure,pins_missing,$(PIN_TABLE) --db $(PINS_DIR)/tests/none.odb --check,\
	  "cannot run: $(PINS_DIR)/tests/none.odb is missing")
	$(call pins_expect_failure,pins_moved,$(PIN_TABLE) --db $(PINS_DIR)/tests/bad.odb --check,\
	  "pin dec_bundle\[4\] is at [0-9.]* um on the east edge$(pins_comma) its place in the pin order is [0-9.]* um" \
	  "pin dec_bundle\[10\] is at [0-9.]* um on the east edge$(pins_comma) its place in the pin order is [0-9.]* um" \
	  "pin dec_bundle\[4\] is out of order on the east edge" \
	  "pin dec_bundle\[10\] is out of order on the east edge" \
	  "pin scan_en is on the south edge$(pins_comma) the pin order puts it on the west edge" \
	  "pin scan_en is on M5$(pins_comma) the pin order gives M6" \
	  "missing pin dp_retire_valid" \
	  "extra pin dp_retire_strobe" \
	  "check: FAIL$(pins_comma) 8 mismatches")
	$(call pins_expect_failure,pins_stale_doc,$(PIN_TABLE) --db $(PINS_DB) --doc $(PINS_DIR)/tests/integration.rst \
	  --check-doc,"in the row of dec_bundle\[4\] has '- [0-9.]*' where '- [0-9.]*' is generated" \
	  "doc: FAIL")
	$(call pins_expect_failure,pins_no_markers,$(PIN_TABLE) --db $(PINS_DB) --doc doc/interface.rst --check-doc,\
	  "cannot run: doc/interface.rst needs the line")
