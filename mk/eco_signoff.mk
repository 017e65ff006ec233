ECO_LINK_BUILD := $(BUILD)/mtr_link_eco
ECO_TOP_BUILD := $(BUILD)/mtr_top_eco
ECO_VIEWS := $(ECO_LINK_BUILD)/views
ECO_SCAN := $(ECO_TOP_BUILD)/scan
ECO_CHECKS := $(ECO_TOP_BUILD)/checks
ECO_SOURCES := $(BUILD)/eco/src
ECO_THREADS ?= 4
ECO_CPUS ?=
ECO_PIN = $(if $(ECO_CPUS),taskset -c $(ECO_CPUS))

# sign-off runs of release 1.2.1
ECO_FINAL_LINK := $(BUILD)/signoff/mtr_link_eco
ECO_FINAL_TOP := $(BUILD)/signoff/mtr_top_eco

# This file is read before the levels' own, so the prerequisites below name their files from
# BUILD and the kit, and the levels' variables appear only in recipes.
ECO_KIT := $(FLOW_HOME)/platforms/asap7
ECO_LINK_SETUP := flow/lib/flow.tcl flow/mtr_link/setup.tcl $(sort $(wildcard constraints/mtr_link/*.sdc)) tools/tools.mk \
	$(wildcard $(PNR_HOOKS)/*.tcl)
ECO_CORNERS := SS TT FF

.PHONY: eco-layouts eco-views eco-top-gds check-eco-lef check-eco-top-layout check-eco-flat-timing eco-scan-sim-link eco-scan-sim-top \
	check-eco-chains check-eco-mbist-gates check-eco-over-partitions check-eco-targets check-eco-selftest signoff

# views of the changed partition
# The partition's own view scripts run on the changed database, each corner in a session of
# its own, as for release 1.2.
ECO_LINK_ENV = FLOW_BLOCK=mtr_link FLOW_BUILD=$(ECO_LINK_BUILD) FLOW_HOOKS=$(PNR_HOOKS) FLOW_INPUT=$(LINK_CHAINS)

define eco_link_stage
	$(ECO_LINK_ENV) $(ECO_PIN) $(PNR_RUN) $(1) > $(ECO_LINK_BUILD)/$(2).log 2>&1 || { tail -20 $(ECO_LINK_BUILD)/$(2).log; exit 1; }
endef

$(ECO_LINK_BUILD)/%: TOOL_THREADS = $(ECO_THREADS)

.SECONDARY: $(foreach corner,$(ECO_CORNERS),$(ECO_LINK_BUILD)/views_$(corner).key)

$(ECO_LINK_BUILD)/views_%.key: $(ECO_LINK_BUILD)/final.odb flow/lib/views.tcl $(ECO_LINK_SETUP) FORCE
	$(link_key)

$(ECO_VIEWS)/mtr_link_%.lib: $(ECO_LINK_BUILD)/views_%.key
	FLOW_CORNER=$* $(call eco_link_stage,flow/lib/views.tcl,views_$*)

$(ECO_LINK_BUILD)/abstract.key: $(ECO_LINK_BUILD)/final.odb flow/lib/abstract.tcl $(ECO_LINK_SETUP) FORCE
	$(link_key)

$(ECO_VIEWS)/mtr_link.lef $(ECO_VIEWS)/mtr_link.v $(ECO_VIEWS)/mtr_link.sdc &: $(ECO_LINK_BUILD)/abstract.key
	$(call eco_link_stage,flow/lib/abstract.tcl,abstract)

$(ECO_VIEWS)/mtr_link.gds: $(ECO_LINK_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

eco-views: $(foreach corner,$(ECO_CORNERS),$(ECO_VIEWS)/mtr_link_$(corner).lib) $(ECO_VIEWS)/mtr_link.lef $(ECO_VIEWS)/mtr_link.gds

# The change keeps the pins and the outline, so the abstract must equal release 1.2's.
check-eco-lef: $(ECO_VIEWS)/mtr_link.lef
	python3 scripts/compare_lef.py $(BUILD)/mtr_link/views/mtr_link.lef $<

# top GDS merged again
# The top's DEF stays in its own folder, from which the technology file names the LEFs.
ECO_TOP_LEFS := $(ECO_KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ECO_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(ECO_VIEWS)/mtr_link.lef
ECO_TOP_CELL_GDS := $(foreach vt,R L SL,$(ECO_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(ECO_VIEWS)/mtr_link.gds

$(ECO_TOP_BUILD)/klayout.lyt: $(ECO_KIT)/KLayout/asap7.lyt mk/eco_signoff.mk
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(ECO_TOP_LEFS) --reference-dir $(BUILD)/mtr_top

$(ECO_TOP_BUILD)/final.gds: $(BUILD)/mtr_top/final.def $(ECO_TOP_BUILD)/klayout.lyt $(ECO_TOP_CELL_GDS)
	GDS_ALLOW_EMPTY='fakeregfile_.*' $(ECO_PIN) klayout -zz -rd design_name=mtr_top -rd in_def=$< \
		-rd in_files="$(ECO_TOP_CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(ECO_TOP_BUILD)/klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(ECO_TOP_BUILD)/gds.log 2>&1 || { tail -20 $(ECO_TOP_BUILD)/gds.log; exit 1; }

# the top's own layout of release 1.2, judged in its place by release 1.2.1's sign-off run
# Sign-off refuses a frozen start that is the judged file itself, so the copy opens with a
# comment line that names the release, and the frozen check shows that nothing else differs.
$(ECO_TOP_BUILD)/final.def: $(BUILD)/mtr_top/final.def
	@mkdir -p $(@D)
	{ echo "# mtr_top of release 1.2.1: the final layout of release 1.2, unchanged"; cat $<; } > $@

eco-top-gds: $(ECO_TOP_BUILD)/final.gds $(ECO_TOP_BUILD)/final.def

# Every cell of the merged GDS but the partition must be release 1.2's, shape for shape.
check-eco-top-layout: $(ECO_TOP_BUILD)/final.gds
	$(ECO_PIN) python3 scripts/compare_gds.py $(BUILD)/mtr_top/final.gds $< --changed mtr_link

# release 1.2 from RTL, then the metal-only change, the patched sources and their synthesis
eco-layouts: layouts
	$(MAKE) link-metal-eco eco-sources eco-synth
	$(MAKE) eco-views eco-top-gds

# flat timing and the memory test on the netlists and parasitics of the two sign-off runs
ECO_ON_FINAL = FINAL_LINK=$(ECO_FINAL_LINK) FINAL_TOP=$(ECO_FINAL_TOP) CHECKS_BUILD=$(ECO_CHECKS)
ECO_MBIST_TB = $(addprefix $(ECO_SOURCES)/,$(SIM_TB))

check-eco-flat-timing:
	$(MAKE) check-flat-timing $(ECO_ON_FINAL)

check-eco-mbist-gates:
	$(MAKE) check-mbist-gates $(ECO_ON_FINAL) SIM_TB="$(ECO_MBIST_TB)"

# scan shift through every chain of the changed partition, alone and under the top's own
# unchanged netlist, held to release 1.2's chain lists
$(ECO_SCAN)/mtr_link_final.v: $(ECO_LINK_BUILD)/final.odb
	$(scan_netlist)

eco-scan-sim-link: SCAN_BUILD = $(ECO_SCAN)
eco-scan-sim-link: $(ECO_SCAN)/mtr_link_final.v
	$(call scan_run,link,--top mtr_link --netlist $< --chains $(BUILD)/mtr_link/chains.txt)

eco-scan-sim-top: SCAN_BUILD = $(ECO_SCAN)
eco-scan-sim-top: $(BUILD)/scan/mtr_top_final.v $(ECO_SCAN)/mtr_link_final.v
	$(call scan_run,top,--top mtr_top --netlist $< --chains $(BUILD)/mtr_top/chains.txt \
		--partition-netlist $(ECO_SCAN)/mtr_link_final.v --partition-chains $(BUILD)/mtr_link/chains.txt)

# The chains traced through the changed layout must be release 1.2's, flop by flop.
check-eco-chains:
	$(SCAN_CHECK) --level link --def $(ECO_LINK_BUILD)/final.def --chains $(BUILD)/mtr_link/chains.txt \
		$(SCAN_LEFS) --lef $(KIT_LEF)/fakeregfile_128x64.lef --lef $(KIT_LEF)/fakeregfile_64x64.lef \
		--settings flow/mtr_link/setup.tcl

check-eco-over-partitions:
	$(MAKE) check-over-partitions PARTITION_VIEWS=$(ECO_VIEWS)

# targets of release 1.2.1 that sign-off does not judge
ECO_TARGETS = $(TARGETS_CHECK) --only link_slack,top_slack,flat_slack,frozen_cells

check-eco-targets:
	@failed=0; \
	$(ECO_TARGETS) --link-report $(ECO_FINAL_LINK)/report.json --top-report $(ECO_FINAL_TOP)/report.json \
		--flat-summary $(ECO_CHECKS)/flat/summary.tsv || failed=1; \
	$(MAKE) --no-print-directory check-eco-chains || failed=1; \
	exit $$failed

# Each new target is seen to fail on a report, summary or abstract that breaks it.
ECO_SELFTEST := $(CHECKS_BUILD)/eco-selftest

define eco_report
	printf '{"verdict": "PASS", "figures": {%s}}\n' '$(2)' > $(ECO_SELFTEST)/$(1).json
endef

ECO_SLACKS = $(foreach mode,func shift capture mbist,"setup_slack_$(mode)_SS_ns": $(1), "hold_slack_$(mode)_SS_ns": $(2), "hold_slack_$(mode)_FF_ns": $(3),)
ECO_CELLS = "cells_added": 0, "cells_removed": 0, "cells_resized": 0, "cells_moved": $(1)

check-eco-selftest:
	@rm -rf $(ECO_SELFTEST)
	@mkdir -p $(ECO_SELFTEST)
	@$(call eco_report,good,$(call ECO_SLACKS,0.08,0.02,0.012) $(call ECO_CELLS,0))
	@$(call eco_report,link_hold,$(call ECO_SLACKS,0.08,0.02,0.009) $(call ECO_CELLS,0))
	@$(call eco_report,top_setup,$(call ECO_SLACKS,0.029,0.02,0.012) $(call ECO_CELLS,0))
	@$(call eco_report,moved,$(call ECO_SLACKS,0.08,0.02,0.012) $(call ECO_CELLS,1))
	@$(call eco_report,no_frozen,$(call ECO_SLACKS,0.08,0.02,0.012) "power_mw": 1)
	@printf 'mode\tcorner\tsetup_ps\thold_ps\n' > $(ECO_SELFTEST)/flat_good.tsv
	@for mode in func shift capture mbist; do printf '%s\tSS\t25.0\t9.0\n%s\tFF\t300.0\t6.0\n' $$mode $$mode; done \
		>> $(ECO_SELFTEST)/flat_good.tsv
	@sed '/^mbist\tFF/s/\t6\.0$$/\t4.5/' $(ECO_SELFTEST)/flat_good.tsv > $(ECO_SELFTEST)/flat_hold.tsv
	@grep -v '^shift' $(ECO_SELFTEST)/flat_good.tsv > $(ECO_SELFTEST)/flat_missing.tsv
	$(ECO_TARGETS) --link-report $(ECO_SELFTEST)/good.json --top-report $(ECO_SELFTEST)/good.json \
		--flat-summary $(ECO_SELFTEST)/flat_good.tsv > $(ECO_SELFTEST)/good.txt
	! $(ECO_TARGETS) --link-report $(ECO_SELFTEST)/link_hold.json --top-report $(ECO_SELFTEST)/good.json \
		--flat-summary $(ECO_SELFTEST)/flat_good.tsv > $(ECO_SELFTEST)/link_hold.txt
	grep -q 'FAIL  mtr_link mbist FF hold +9.0 ps' $(ECO_SELFTEST)/link_hold.txt
	! $(ECO_TARGETS) --link-report $(ECO_SELFTEST)/good.json --top-report $(ECO_SELFTEST)/top_setup.json \
		--flat-summary $(ECO_SELFTEST)/flat_good.tsv > $(ECO_SELFTEST)/top_setup.txt
	grep -q 'FAIL  mtr_top func SS setup +29.0 ps' $(ECO_SELFTEST)/top_setup.txt
	! $(ECO_TARGETS) --link-report $(ECO_SELFTEST)/moved.json --top-report $(ECO_SELFTEST)/good.json \
		--flat-summary $(ECO_SELFTEST)/flat_good.tsv > $(ECO_SELFTEST)/moved.txt
	grep -q 'FAIL  mtr_link: cells_moved 1' $(ECO_SELFTEST)/moved.txt
	! $(ECO_TARGETS) --link-report $(ECO_SELFTEST)/no_frozen.json --top-report $(ECO_SELFTEST)/good.json \
		--flat-summary $(ECO_SELFTEST)/flat_good.tsv > $(ECO_SELFTEST)/no_frozen.txt
	grep -q 'FAIL  mtr_link: no cells_added' $(ECO_SELFTEST)/no_frozen.txt
	! $(ECO_TARGETS) --link-report $(ECO_SELFTEST)/good.json --top-report $(ECO_SELFTEST)/good.json \
		--flat-summary $(ECO_SELFTEST)/flat_hold.tsv > $(ECO_SELFTEST)/flat_hold.txt
	grep -q 'FAIL  mbist FF: setup +300.0 ps, hold +4.5 ps' $(ECO_SELFTEST)/flat_hold.txt
	! $(ECO_TARGETS) --link-report $(ECO_SELFTEST)/good.json --top-report $(ECO_SELFTEST)/good.json \
		--flat-summary $(ECO_SELFTEST)/flat_missing.tsv > $(ECO_SELFTEST)/flat_missing.txt
	grep -q 'FAIL  shift SS: no row' $(ECO_SELFTEST)/flat_missing.txt
	python3 scripts/compare_lef.py tests/cases/floorplan_mtr_link.lef tests/cases/floorplan_mtr_link.lef > $(ECO_SELFTEST)/lef_same.txt
	sed '0,/^ *RECT /s/RECT \([0-9.]*\)/RECT 9\1/' tests/cases/floorplan_mtr_link.lef > $(ECO_SELFTEST)/moved_pin.lef
	! python3 scripts/compare_lef.py tests/cases/floorplan_mtr_link.lef $(ECO_SELFTEST)/moved_pin.lef > $(ECO_SELFTEST)/lef_moved.txt
	grep -q '^differs' $(ECO_SELFTEST)/lef_moved.txt
	python3 scripts/compare_gds.py --write-cases $(ECO_SELFTEST)
	python3 scripts/compare_gds.py $(ECO_SELFTEST)/before.gds $(ECO_SELFTEST)/part_changed.gds --changed part \
		> $(ECO_SELFTEST)/gds_part.txt
	! python3 scripts/compare_gds.py $(ECO_SELFTEST)/before.gds $(ECO_SELFTEST)/top_changed.gds --changed part \
		> $(ECO_SELFTEST)/gds_top.txt
	grep -q 'FAIL cell top: layer 19/0: shapes differ' $(ECO_SELFTEST)/gds_top.txt
	@echo "release 1.2.1 checks: 1 input passes, 6 broken ones fail on their fault; a changed abstract and a changed top cell fail"

# release 1.2.1: release 1.2 from RTL, the metal-only change, sign-off of the changed partition
# and of the top on it, then the project's own checks. Release 1.2's configurations stand on
# their own release runs and are signed off again only by make signoff-1.2. Each step runs even
# when an earlier one fails, and the target fails if any did.
ECO_SIGNOFF_STEPS = \
	"signoff run signoff/mtr_link_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)" \
	"signoff run signoff/mtr_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)" \
	"$(MAKE) check-eco-wiring" \
	"$(MAKE) check-eco-lef" \
	"$(MAKE) check-eco-top-layout" \
	"$(MAKE) check-eco-flat-timing" \
	"$(MAKE) eco-scan-sim-link" \
	"$(MAKE) eco-scan-sim-top" \
	"$(MAKE) check-eco-mbist-gates" \
	"$(MAKE) sim-eco" \
	"$(MAKE) sim4-eco" \
	"$(MAKE) check-eco-over-partitions" \
	"$(MAKE) check-spares-eco" \
	"$(MAKE) check-link-keys" \
	"$(MAKE) check-eco-targets"

signoff: eco-layouts
	@failed=""; \
	for step in $(ECO_SIGNOFF_STEPS); do \
		echo "== $$step"; \
		eval "$$step" || failed="$$failed\n  $$step"; \
	done; \
	if [ -n "$$failed" ]; then printf "failed:$$failed\n"; exit 1; fi
