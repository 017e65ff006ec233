# what CI runs on every landing
CI_DIR := $(BUILD)/ci
CI_PARTS_DIR := $(CI_DIR)/parts

# cores of the parts that run side by side
# Together they stay within the 15 cores of a CI machine. The layout part runs two steps at a
# time, each on CI_LAYOUT_THREADS, so that the partition's early run overlaps its routing.
CI_TOP_JOBS ?= 5
CI_LINK_JOBS ?= 3
CI_LAYOUT_THREADS ?= 2
CI_CHECK_THREADS ?= 1
CI_ECO_JOBS ?= 1

# Each part runs in a make of its own and writes build folders that no other part writes. A
# new part is one more name and line here, and its cores come out of the ones above.
CI_PARTS := top-function link-function layout checks variants eco-function
CI_PART_top-function := -j 1 test-top-function
CI_PART_link-function := -j 1 test-link-function
CI_PART_layout := -j 2 test-flow test-early LINK_THREADS=$(CI_LAYOUT_THREADS) TOP_THREADS=$(CI_LAYOUT_THREADS) \
	CI_EARLY_JOBS=$(CI_LAYOUT_THREADS)
CI_PART_checks := -j 1 sim test-formal test-selftests SIM_THREADS=$(CI_CHECK_THREADS) FORMAL_CPUS=
CI_PART_variants := -j 1 sim4 sim4-variants sim-tap-variants SIM_THREADS=$(CI_CHECK_THREADS) \
	SIM_DIR=$(BUILD)/sim-variants TAP_VARIANT_DIR=$(BUILD)/sim-variants/tap
CI_PART_eco-function := -j 1 test-eco-function

.PHONY: test ci-lock test-function test-link-function test-top-function test-flow test-early test-formal \
	test-selftests ci-link-early ci-top-early test-eco-function

# Every part runs to its end, even when another fails, and make test fails if any did. A
# part's output is kept in its log and printed whole when the part ends.
test: ci-lock
	@rm -rf $(CI_PARTS_DIR)
	@mkdir -p $(CI_PARTS_DIR)
	@$(MAKE) --no-print-directory -k -j $(words $(CI_PARTS)) --output-sync=recurse $(addprefix ci-part-,$(CI_PARTS)); \
	status=$$?; \
	cat $(foreach part,$(CI_PARTS),$(CI_PARTS_DIR)/$(part).time) \
		| awk 'BEGIN { print "== parts of make test"; printf "%-16s %-7s %8s %8s\n", "part", "result", "wall s", "CPU s" } \
		{ printf "%-16s %-7s %8s %8s\n", $$1, $$2, $$3, $$4 }'; \
	exit $$status

ci-part-%:
	@TIMEFORMAT='%R %U %S'; \
	{ time $(MAKE) --no-print-directory --output-sync=target $(CI_PART_$*) > $(CI_PARTS_DIR)/$*.log 2>&1; } 2> $(CI_PARTS_DIR)/$*.clock; \
	status=$$?; \
	verdict=$$([ $$status = 0 ] && echo PASS || echo FAIL); \
	read wall user kernel < $(CI_PARTS_DIR)/$*.clock; \
	awk -v part=$* -v verdict=$$verdict -v wall=$$wall -v user=$$user -v kernel=$$kernel \
		'BEGIN { printf "%s %s %.0f %.0f\n", part, verdict, wall, user + kernel }' > $(CI_PARTS_DIR)/$*.time; \
	echo "== $*: $$verdict after $$(cut -d' ' -f3 $(CI_PARTS_DIR)/$*.time) s"; \
	cat $(CI_PARTS_DIR)/$*.log; \
	exit $$status

ci-lock:
	signoff lock

# bench, design rules, coverage and mutants at both levels; the partition is tested where it stands in the top.
# make sim adds the run that checks the macros' enables in scan shift, which sign-off's bench cannot hold
test-function: test-link-function test-top-function

test-link-function:
	signoff run signoff/mtr_link.toml --only lock,design,bench,coverage,mutants -j $(CI_LINK_JOBS) --out $(CI_DIR)/link-function

test-top-function:
	signoff run signoff/mtr_top.toml --only lock,design,bench,coverage,mutants -j $(CI_TOP_JOBS) --out $(CI_DIR)/top-function

# release 1.2.1: the patched bench on the patched partition RTL
test-eco-function: eco-sources
	signoff run signoff/mtr_link_eco.toml --only lock,design,bench -j $(CI_ECO_JOBS) --out $(CI_DIR)/eco-function

# The partition through global placement with its failure checks, its spare cells and chains,
# equivalence of that netlist with the RTL, and the floorplan and scan targets.
test-flow: CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --before-stitch
test-flow: link-checks link-equiv check-floorplan-link check-spares-link-placed

# constraints and taps of every level before routing; the top reads the partition's views
CI_EARLY_JOBS ?= 4
test-early: ci-link-early ci-top-early

ci-link-early: link-checks
	signoff run signoff/mtr_link.toml --early $(BUILD)/mtr_link/place.def -j $(CI_EARLY_JOBS) --out $(CI_DIR)/link-early

ci-top-early: link-views top-synth check-floorplan-pins
	signoff run signoff/mtr_top.toml --early $(BUILD)/mtr_top/synth.v -j $(CI_EARLY_JOBS) --out $(CI_DIR)/top-early

# proofs that the surviving mutants equal the RTL, and that each proof fails on a real change
test-formal: prove-survivors prove-survivors-selftest

# the own checks on small broken inputs
test-selftests: check-floorplan-selftest check-own-selftest check-over-partitions-selftest \
	check-spares-selftest check-eco-selftest check-eco-wiring-selftest
