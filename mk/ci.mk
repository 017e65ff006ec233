# what CI runs on every landing
CI_DIR := $(BUILD)/ci
CI_JOBS ?= 12

.PHONY: test test-function test-flow test-early test-formal ci-lock

test: ci-lock test-function sim test-flow test-early test-formal

ci-lock:
	signoff lock

# bench, design rules, coverage and mutants at both levels; the partition is tested where it stands in the top.
# make sim adds the run that checks the macros' enables in scan shift, which sign-off's bench cannot hold
test-function:
	signoff run signoff/mtr_link.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_DIR)/link-function
	signoff run signoff/mtr_top.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_DIR)/top-function

# the partition through global placement with its failure checks, equivalence of that netlist
# with the RTL, the floorplan and scan targets, and the own checks on small broken inputs
test-flow:
	$(MAKE) link-checks link-equiv
	$(MAKE) check-floorplan-selftest check-own-selftest
	$(MAKE) check-floorplan-link CHECK_FLOORPLAN='python3 scripts/check_floorplan.py --before-stitch'

# constraints and taps of every level before routing
test-early:
	$(MAKE) link-checks link-views top-synth
	signoff run signoff/mtr_link.toml --early $(BUILD)/mtr_link/place.def -j $(CI_JOBS) --out $(CI_DIR)/link-early
	signoff run signoff/mtr_top.toml --early $(BUILD)/mtr_top/synth.v -j $(CI_JOBS) --out $(CI_DIR)/top-early

# proofs that the surviving mutants equal the RTL, and that each proof fails on a real change
test-formal: prove-survivors prove-survivors-selftest
