.DEFAULT_GOAL := finish

include flow/flow.mk
include eco/eco.mk
include tb/bench.mk
include model/protocol/model.mk

SIGNOFF_OUT := build/signoff

.PHONY: ci signoff function-ci

# CI
# Function checks on the sources of both revisions and the bench's bank
# preference check on its bad input, then the flow through global placement
# with its own checks, the early sign-off on the placed database and the
# floorplan and scan targets.
function-ci: eco-src
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function
	signoff run signoff/$(DESIGN)_eco.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function_eco

ci: function-ci bench-bad place check-floorplan signoff-early scan-shift-placed check-cases

# SIGN-OFF
# Every level from a clean build to GDS, the ECO revision included, then
# every check of the command and the project's own scripts on both. The
# base's sign-off runs on 3 cores beside the ECO stage, which takes the
# flow's 12 threads; the ECO's sign-off then takes 12. SIGNOFF_ARGS adds
# options to both runs, such as --record after a change that moves the
# recorded figures.
SIGNOFF_ARGS ?=

signoff: finish eco-src
	@mkdir -p $(SIGNOFF_OUT); status=0; \
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_ARGS) -j 3 --out $(SIGNOFF_OUT)/$(DESIGN) > $(SIGNOFF_OUT)/$(DESIGN).log 2>&1 & base=$$!; \
	{ $(MAKE) --no-print-directory eco-finish eco-synth && \
	  signoff run signoff/$(DESIGN)_eco.toml $(SIGNOFF_ARGS) -j 12 --out $(SIGNOFF_OUT)/$(DESIGN)_eco; } > $(SIGNOFF_OUT)/$(DESIGN)_eco.log 2>&1 & eco=$$!; \
	wait $$base || status=1; wait $$eco || status=1; \
	tail -3 $(SIGNOFF_OUT)/$(DESIGN).log $(SIGNOFF_OUT)/$(DESIGN)_eco.log; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

# OWN CHECKS
# What the sign-off command does not check, on the final database: the scan
# shift through every chain, the four-state check, the SLVT share, the
# floorplan and pin targets, and the clock trees against each other.
FINAL := $(BUILD)/6_final.odb

.PHONY: own-checks scan-shift scan-shift-placed clock-skew slvt-share check-final check-cases

own-checks:
	@status=0; \
	for check in xcheck scan-shift slvt-share check-final clock-skew; do \
	  $(MAKE) --no-print-directory $$check || { echo "OWN CHECK FAILED: $$check"; status=1; }; \
	done; \
	exit $$status

scan-shift: $(FINAL)
	SCAN_DB=$(FINAL) SCAN_WORK=build/scan_shift scripts/scan_shift.sh

scan-shift-placed: $(BUILD)/3_place.odb
	SCAN_DB=$(BUILD)/3_place.odb SCAN_WORK=build/scan_shift_placed scripts/scan_shift.sh

clock-skew: $(FINAL)
	CLOCK_DB=$(FINAL) CLOCK_SPEF_SLOW=$(SIGNOFF_OUT)/$(DESIGN)/parasitics/SS.spef \
	  CLOCK_SPEF_FAST=$(SIGNOFF_OUT)/$(DESIGN)/parasitics/FF.spef openroad -no_splash -exit scripts/clock_skew.tcl

slvt-share: $(FINAL)
	SLVT_INPUT=$(FINAL) openroad -no_splash -exit scripts/slvt_share.tcl

check-final: $(FINAL)
	CHECK_DB=$(FINAL) CHECK_REPORT=$(BUILD)/reports/check_final.rpt openroad -no_splash -exit scripts/check_floorplan.tcl
	@cat $(BUILD)/reports/check_final.rpt

# Every own check fails on its bad input
check-cases: $(BUILD)/3_place.odb
	openroad -no_splash -exit tests/cases/flow_checks_bad.tcl
	openroad -no_splash -exit tests/cases/bad_floorplan.tcl
	openroad -no_splash -exit tests/cases/clock_skew_bad.tcl
	! SLVT_INPUT=tests/cases/slvt_heavy.v openroad -no_splash -exit scripts/slvt_share.tcl
	SCAN_DB=$(BUILD)/3_place.odb tests/cases/scan_shift_bad.sh
	tests/cases/spef_merge_cases.sh

# PORT REPORT
# The port and crossing slacks of the integration notes, at SS and FF, on the
# final database and the sign-off run's SPEFs (after make signoff), one corner
# a session; port-report-bad shows the report failing on a SPEF with a loaded
# net left out. PORT_BUILD and PORT_SIGNOFF name the revision's folders.
PORT_BUILD ?= $(BUILD)
PORT_SIGNOFF ?= $(SIGNOFF_OUT)/$(DESIGN)

.PHONY: port-report eco-port-report port-report-bad

port-report: $(PORT_BUILD)/6_final.odb
	@mkdir -p $(PORT_BUILD)/reports
	for corner in slow:SS fast:FF; do \
	  PORT_CORNER=$${corner%:*} PORT_DB=$(PORT_BUILD)/6_final.odb PORT_SPEF=$(PORT_SIGNOFF)/parasitics/$${corner#*:}.spef \
	    PORT_REPORT=$(PORT_BUILD)/reports/port_report_$${corner%:*}.rpt \
	    openroad -no_splash -exit scripts/port_report.tcl > $(PORT_BUILD)/reports/port_report_$${corner%:*}.log 2>&1 \
	    || { tail -5 $(PORT_BUILD)/reports/port_report_$${corner%:*}.log; exit 1; }; \
	  cat $(PORT_BUILD)/reports/port_report_$${corner%:*}.rpt; \
	done

eco-port-report: eco-finish
	$(MAKE) --no-print-directory port-report PORT_BUILD=build/ipse_eco PORT_SIGNOFF=$(SIGNOFF_OUT)/$(DESIGN)_eco

port-report-bad: $(FINAL)
	PORT_DB=$(FINAL) PORT_SPEF=$(SIGNOFF_OUT)/$(DESIGN)/parasitics/FF.spef tests/cases/port_report_bad.sh

# PIN ORDER
# The pin order document for the neighbours, from the final database, and its
# generator's run on a copy with known faults. PIN_DB and PIN_RUN name another
# database and its run.
PIN_DB ?= $(FINAL)
PIN_RUN ?=

.PHONY: pin-order pin-order-cases

pin-order: $(PIN_DB)
	PIN_DB=$(PIN_DB) PIN_RUN=$(PIN_RUN) PIN_DOC=doc/pin_order.rst openroad -no_splash -exit scripts/pin_order.tcl

pin-order-cases: $(PIN_DB)
	PIN_DB=$(PIN_DB) openroad -no_splash -exit tests/cases/pin_order_bad.tcl
