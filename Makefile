.DEFAULT_GOAL := finish

include flow/flow.mk
include tb/bench.mk
include model/protocol/model.mk

SIGNOFF_OUT := build/signoff

.PHONY: ci signoff function-ci

# CI
# Function checks on the sources, then the flow through global placement with
# its own checks, the early sign-off on the placed database and the floorplan
# and scan targets.
function-ci:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function

ci: function-ci place check-floorplan signoff-early

# SIGN-OFF
# Every level from a clean build to GDS, then every check of the command and
# the project's own scripts.
signoff: finish
	signoff run signoff/$(DESIGN).toml --out $(SIGNOFF_OUT)/$(DESIGN)
