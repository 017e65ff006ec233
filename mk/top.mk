TOP_BUILD := $(BUILD)/mtr_top
TOP_THREADS ?= 8
TOP_CPUS ?=
TOP_PIN = $(if $(TOP_CPUS),taskset -c $(TOP_CPUS))
PARTITION_VIEWS ?= $(BUILD)/mtr_link/views

# The partitions are black boxes here: synthesis reads only the partition's ports.
TOP_RTL := $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv)) rtl/link/mtr_link.sv
TOP_SDC := $(sort $(wildcard constraints/mtr_top/*.sdc))
TOP_VIEWS := $(PARTITION_VIEWS)/mtr_link.lef $(PARTITION_VIEWS)/mtr_link_SS.lib $(PARTITION_VIEWS)/mtr_link_FF.lib
TOP_SETUP := flow/lib/flow.tcl flow/mtr_top/setup.tcl $(TOP_SDC) $(TOP_VIEWS) tools/tools.mk $(wildcard $(PNR_HOOKS)/*.tcl)
TOP_REPAIR := tools/top_repair.tcl
TOP_SCENES := flow/mtr_top/scenes.tcl $(TOP_REPAIR) $(TOP_SETUP)

# The clock tree starts from the stitched database; place skips the chains.
TOP_CLOCK_FROM ?= stitch

TOP_ENV = FLOW_BLOCK=mtr_top FLOW_BUILD=$(TOP_BUILD) FLOW_HOOKS=$(PNR_HOOKS) PARTITION_VIEWS=$(PARTITION_VIEWS) \
	CLOCK_FROM=$(TOP_CLOCK_FROM) TOP_REPAIR=$(TOP_REPAIR)

.PHONY: top top-links top-synth top-floorplan top-grid top-pins top-scan top-place top-spares top-stitch top-clock top-groute top-route \
	top-eco top-final top-gds top-image top-usage-map top-spare-map top-checks top-early \
	check-floorplan check-floorplan-link check-floorplan-top check-floorplan-pins check-floorplan-selftest

top: top-checks top-gds

FORCE:

define top_key
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define top_stage
	$(TOP_ENV) $(TOP_PIN) $(PNR_RUN) $(1) > $(TOP_BUILD)/$(2).log 2>&1 || { tail -20 $(TOP_BUILD)/$(2).log; exit 1; }
endef

$(TOP_BUILD)/%: TOOL_THREADS = $(TOP_THREADS)

# synthesis
$(TOP_BUILD)/synth.key: $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(top_key)

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.key
	$(TOP_PIN) $(SYNTH_RUN) mtr_top $(TOP_BUILD) $(TOP_THREADS) $(TOP_RTL) -blackbox mtr_link > $(TOP_BUILD)/synth.log 2>&1 || { tail -20 $(TOP_BUILD)/synth.log; exit 1; }

# outline and partitions, taps and grid, pins
$(TOP_BUILD)/floorplan.key: $(TOP_BUILD)/synth.v flow/mtr_top/floorplan.tcl $(TOP_SETUP) FORCE
	$(top_key)

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.key
	$(call top_stage,flow/mtr_top/floorplan.tcl,floorplan)

$(TOP_BUILD)/grid.key: $(TOP_BUILD)/floorplan.odb flow/mtr_top/grid.tcl $(TOP_SETUP) FORCE
	$(top_key)

$(TOP_BUILD)/grid.odb: $(TOP_BUILD)/grid.key
	$(call top_stage,flow/mtr_top/grid.tcl,grid)

$(TOP_BUILD)/pins.key: $(TOP_BUILD)/grid.odb flow/mtr_top/pins.tcl $(TOP_SETUP) FORCE
	$(top_key)

$(TOP_BUILD)/pins.odb: $(TOP_BUILD)/pins.key
	$(call top_stage,flow/mtr_top/pins.tcl,pins)

# scan flops, global placement, clock tree
$(TOP_BUILD)/scan.key: $(TOP_BUILD)/pins.odb flow/lib/scan.tcl $(TOP_SETUP) FORCE
	$(top_key)

$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/scan.key
	$(call top_stage,flow/lib/scan.tcl,scan)

$(TOP_BUILD)/place.key: $(TOP_BUILD)/scan.odb flow/lib/place.tcl $(TOP_SETUP) FORCE
	$(top_key)

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.key
	$(call top_stage,flow/lib/place.tcl,place)

$(TOP_BUILD)/spares.key: $(TOP_BUILD)/place.odb flow/lib/spares.tcl $(TOP_SETUP) FORCE
	$(top_key)

$(TOP_BUILD)/spares.odb: $(TOP_BUILD)/spares.key
	$(call top_stage,flow/lib/spares.tcl,spares)

$(TOP_BUILD)/stitch.key: $(TOP_BUILD)/spares.odb flow/lib/stitch.tcl $(TOP_SETUP) FORCE
	$(top_key)

$(TOP_BUILD)/stitch.odb: $(TOP_BUILD)/stitch.key
	$(call top_stage,flow/lib/stitch.tcl,stitch)

$(TOP_BUILD)/clock.key: $(TOP_BUILD)/$(TOP_CLOCK_FROM).odb flow/mtr_top/clock.tcl $(TOP_SCENES) FORCE
	$(top_key)

$(TOP_BUILD)/clock.odb: $(TOP_BUILD)/clock.key
	$(call top_stage,flow/mtr_top/clock.tcl,clock)

# global and detailed routing, the last repairs, fill
$(TOP_BUILD)/groute.key: $(TOP_BUILD)/clock.odb flow/mtr_top/groute.tcl $(TOP_SCENES) FORCE
	$(top_key)

$(TOP_BUILD)/groute.odb: $(TOP_BUILD)/groute.key
	$(call top_stage,flow/mtr_top/groute.tcl,groute)

$(TOP_BUILD)/route.key: $(TOP_BUILD)/groute.odb flow/mtr_top/route.tcl $(TOP_SCENES) FORCE
	$(top_key)

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.key
	$(call top_stage,flow/mtr_top/route.tcl,route)

$(TOP_BUILD)/eco.key: $(TOP_BUILD)/route.odb flow/mtr_top/eco.tcl $(TOP_SCENES) FORCE
	$(top_key)

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.key
	$(call top_stage,flow/mtr_top/eco.tcl,eco)

$(TOP_BUILD)/final.key: $(TOP_BUILD)/eco.odb flow/mtr_top/final.tcl $(TOP_SCENES) FORCE
	$(top_key)

$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def &: $(TOP_BUILD)/final.key
	$(call top_stage,flow/mtr_top/final.tcl,final)

# GDS
# The kit's cells and the partition's own GDS are merged into the DEF by KLayout. The SRAMs
# inside the partition have no layout in the kit, so their cells stay empty.
TOP_KIT := $(FLOW_HOME)/platforms/asap7
TOP_LEFS := $(TOP_KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(TOP_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PARTITION_VIEWS)/mtr_link.lef
TOP_CELL_GDS := $(foreach vt,R L SL,$(TOP_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(PARTITION_VIEWS)/mtr_link.gds

# The technology file names its LEFs from the DEF's folder, or the GDS loses its vias.
$(TOP_BUILD)/klayout.lyt: $(TOP_KIT)/KLayout/asap7.lyt mk/top.mk
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(TOP_LEFS) --reference-dir $(TOP_BUILD)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(TOP_BUILD)/klayout.lyt $(TOP_CELL_GDS)
	GDS_ALLOW_EMPTY='fakeregfile_.*' $(TOP_PIN) klayout -zz -rd design_name=mtr_top -rd in_def=$< \
		-rd in_files="$(TOP_CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(TOP_BUILD)/klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/gds.log; exit 1; }

# The checks leave their mark only when they pass, so a failing run is never taken as done.
$(TOP_BUILD)/checks.key: $(TOP_BUILD)/place.odb flow/lib/checks.tcl $(TOP_SETUP) FORCE
	$(top_key)

$(TOP_BUILD)/checks.ok: $(TOP_BUILD)/checks.key
	@rm -f $@
	$(call top_stage,flow/lib/checks.tcl,checks)
	@cat $(TOP_BUILD)/checks.txt
	@cp $< $@

# worst slack of each link's message inputs at the top, and link 1's longest route in full
$(TOP_BUILD)/final_links.txt: $(TOP_BUILD)/final.odb flow/mtr_top/links.tcl
	LINKS_STAGE=final $(call top_stage,flow/mtr_top/links.tcl,final_links)

top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-grid: $(TOP_BUILD)/grid.odb
top-pins: $(TOP_BUILD)/pins.odb
top-scan: $(TOP_BUILD)/scan.odb
top-place: $(TOP_BUILD)/place.odb
top-spares: $(TOP_BUILD)/spares.odb
top-stitch: $(TOP_BUILD)/stitch.odb
top-clock: $(TOP_BUILD)/clock.odb
top-groute: $(TOP_BUILD)/groute.odb
top-route: $(TOP_BUILD)/route.odb
top-eco: $(TOP_BUILD)/eco.odb
top-final: $(TOP_BUILD)/final.odb
top-gds: $(TOP_BUILD)/final.gds
top-links: $(TOP_BUILD)/final_links.txt
top-checks: $(TOP_BUILD)/checks.ok

# pictures of the placed and the routed top for the documents
top-image: $(TOP_BUILD)/place.odb $(TOP_BUILD)/final.def
	QT_QPA_PLATFORM=offscreen $(TOP_ENV) FLOW_DEF=$(TOP_BUILD)/place.def FLOW_IMAGE=$(TOP_BUILD)/placed.png \
		openroad -no_init -no_splash -exit flow/mtr_top/image.tcl > $(TOP_BUILD)/image.log 2>&1
	magick $(TOP_BUILD)/placed.png -colors 16 PNG8:doc/images/mtr_top_placed.png
	QT_QPA_PLATFORM=offscreen $(TOP_ENV) FLOW_DEF=$(TOP_BUILD)/final.def FLOW_IMAGE=$(TOP_BUILD)/routed.png \
		openroad -no_init -no_splash -exit flow/mtr_top/image.tcl >> $(TOP_BUILD)/image.log 2>&1
	magick $(TOP_BUILD)/routed.png -colors 16 PNG8:doc/images/mtr_top_routed.png

# share of the M4 to M7 tracks used by the routed top, by tile and by region of the L
TOP_USAGE_TITLE ?=

top-usage-map: $(TOP_BUILD)/usage.png

$(TOP_BUILD)/usage.png $(TOP_BUILD)/usage.txt &: $(TOP_BUILD)/final.def $(PARTITION_VIEWS)/mtr_link.lef scripts/usage_map.py
	$(TOP_PIN) python3 scripts/usage_map.py --def $(TOP_BUILD)/final.def \
		--tech-lef $(TOP_KIT)/lef/asap7_tech_1x_201209.lef --partition-lef $(PARTITION_VIEWS)/mtr_link.lef \
		--image $(TOP_BUILD)/usage.png --table $(TOP_BUILD)/usage.txt $(if $(TOP_USAGE_TITLE),--title "$(TOP_USAGE_TITLE)")

# spare-cell clusters over the routed top
TOP_SPARES_TITLE ?=

top-spare-map: $(TOP_BUILD)/final.def $(TOP_BUILD)/spares.txt
	$(TOP_PIN) python3 scripts/spare_map.py --def $(TOP_BUILD)/final.def --plan $(TOP_BUILD)/spares.txt \
		$(foreach lef,$(filter-out %/asap7_tech_1x_201209.lef,$(TOP_LEFS)),--lef $(lef)) --partition mtr_link \
		--width 600 --image doc/images/mtr_top_spares.png $(if $(TOP_SPARES_TITLE),--title "$(TOP_SPARES_TITLE)")

top-early: $(TOP_BUILD)/checks.ok
	signoff run signoff/mtr_top.toml --early $(TOP_BUILD)/place.def

# floorplan and scan targets of the placed levels
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py

check-floorplan: check-floorplan-link check-floorplan-top

check-floorplan-link: $(BUILD)/mtr_link/place.odb
	$(CHECK_FLOORPLAN) --level link --def $(BUILD)/mtr_link/place.def \
		$(foreach lef,$(CELL_LEFS) $(KIT_LEF)/fakeregfile_128x64.lef $(KIT_LEF)/fakeregfile_64x64.lef,--lef $(lef)) \
		--settings flow/mtr_link/setup.tcl

check-floorplan-top: $(TOP_BUILD)/stitch.odb
	$(TOP_ENV) $(CHECK_FLOORPLAN) --level top --def $(TOP_BUILD)/stitch.def \
		$(foreach lef,$(CELL_LEFS) $(PARTITION_VIEWS)/mtr_link.lef,--lef $(lef)) --settings flow/mtr_top/setup.tcl

# pin sides, link order and slot map of the top as soon as its pins stand, in CI
$(TOP_BUILD)/pins.def: $(TOP_BUILD)/pins.odb flow/mtr_top/pins_def.tcl
	$(call top_stage,flow/mtr_top/pins_def.tcl,pins_def)

check-floorplan-pins: $(TOP_BUILD)/pins.def
	$(TOP_ENV) $(CHECK_FLOORPLAN) --level top --def $< --only pin_sides,pin_counts,orientation,grid,layers \
		$(foreach lef,$(CELL_LEFS) $(PARTITION_VIEWS)/mtr_link.lef,--lef $(lef)) --settings flow/mtr_top/setup.tcl

# The check is seen to fail on hand-written layouts that break one target each, and to pass on
# the layouts they were made from. The small cases hold a few pins only, so pin counts are left out.
SELFTEST = $(BUILD)/check_floorplan
SELFTEST_TOP = $(CHECK_FLOORPLAN) --level top --lef $(KIT_LEF)/asap7_tech_1x_201209.lef \
	--lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef --lef tests/cases/floorplan_mtr_link.lef \
	--settings tests/cases/floorplan_top_settings.tcl --only keepouts,pin_sides,orientation,grid,scan,layers
SELFTEST_LINK = $(CHECK_FLOORPLAN) --level link --lef $(KIT_LEF)/asap7_tech_1x_201209.lef \
	--lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef --lef $(KIT_LEF)/fakeregfile_128x64.lef \
	--lef $(KIT_LEF)/fakeregfile_64x64.lef --settings tests/cases/floorplan_link_settings.tcl \
	--only keepouts,pin_sides,orientation,layers

define expect_failure
	! $(1) --def tests/cases/$(2).def > $(SELFTEST)/$(2).txt
	grep -q -F '$(3)' $(SELFTEST)/$(2).txt
endef

check-floorplan-selftest:
	@mkdir -p $(SELFTEST)
	$(SELFTEST_TOP) --def tests/cases/floorplan_top.def > $(SELFTEST)/floorplan_top.txt
	$(SELFTEST_TOP) --def tests/cases/floorplan_top_unstitched.def --before-stitch > $(SELFTEST)/floorplan_top_before.txt
	$(call expect_failure,$(SELFTEST_TOP),floorplan_top_pin_side,rec_valid: on the south edge)
	$(call expect_failure,$(SELFTEST_TOP),floorplan_top_turned,u_link5: orientation FS)
	$(call expect_failure,$(SELFTEST_TOP),floorplan_top_unstitched,chains are not yet stitched)
	$(call expect_failure,$(SELFTEST_TOP),floorplan_top_no_lockup,without a lockup latch)
	$(call expect_failure,$(SELFTEST_TOP),floorplan_top_old_slots,u_link3 from west to east)
	$(call expect_failure,$(SELFTEST_TOP),floorplan_top_column,u_link1 is not above u_link3)
	$(call expect_failure,$(SELFTEST_TOP),floorplan_top_link0_low,not level with u_link0 (290.0 to 490.0))
	$(call expect_failure,$(SELFTEST_TOP),floorplan_top_link1_high,not level with the spine (220.0 to 290.0))
	$(call expect_failure,$(SELFTEST_TOP),floorplan_top_west_order,link 0 messages: lowest pin at y 250.0)
	$(call expect_failure,$(SELFTEST_TOP),floorplan_top_outside_partition,not under u_link4 (236.0 to 336.0))
	$(call expect_failure,$(SELFTEST_TOP),floorplan_top_chain_pin_side,wanted the north edge beside u_link1)
	$(SELFTEST_LINK) --def tests/cases/floorplan_link.def > $(SELFTEST)/floorplan_link.txt
	$(call expect_failure,$(SELFTEST_LINK),floorplan_link_facing_edge,u_bank2: pins face west)
	@echo "floorplan check: 2 layouts pass, 12 broken ones fail on their fault"

# The bump feed points that sign-off reads come from the grid step. The committed copy is
# renewed by top-power-sources and must match the layout that sign-off judges.
TOP_POWER_SOURCES := signoff/mtr_top.power.toml

.PHONY: top-power-sources check-power-sources

top-power-sources: $(TOP_BUILD)/grid.odb
	{ echo "# bump feed points of the top's grid, written by flow/mtr_top/grid.tcl and copied by make top-power-sources"; \
	  grep -v '^#' $(TOP_BUILD)/power_sources.toml; } > $(TOP_POWER_SOURCES)

check-power-sources: $(TOP_BUILD)/grid.odb
	@grep -v '^#' $(TOP_BUILD)/power_sources.toml | cmp -s - <(grep -v '^#' $(TOP_POWER_SOURCES)) \
	  || { echo "$(TOP_POWER_SOURCES) differs from the grid's feed points: run make top-power-sources"; exit 1; }
	@echo "bump feed points match the grid"

# hand-off views: each timing corner in a session of its own, then the abstract, netlist,
# constraints and layout
TOP_CORNERS := SS TT FF
TOP_HANDOFF := $(TOP_BUILD)/views

.PHONY: top-views
.SECONDARY: $(foreach corner,$(TOP_CORNERS),$(TOP_BUILD)/views_$(corner).key)

$(TOP_BUILD)/views_%.key: $(TOP_BUILD)/final.odb flow/mtr_top/views.tcl $(TOP_SETUP) $(PARTITION_VIEWS)/mtr_link_TT.lib FORCE
	$(top_key)

$(TOP_HANDOFF)/mtr_top_%.lib: $(TOP_BUILD)/views_%.key
	FLOW_CORNER=$* $(call top_stage,flow/mtr_top/views.tcl,views_$*)

$(TOP_BUILD)/abstract.key: $(TOP_BUILD)/final.odb flow/mtr_top/abstract.tcl $(TOP_SETUP) FORCE
	$(top_key)

$(TOP_HANDOFF)/mtr_top.lef $(TOP_HANDOFF)/mtr_top.v $(TOP_HANDOFF)/mtr_top.sdc &: $(TOP_BUILD)/abstract.key
	$(call top_stage,flow/mtr_top/abstract.tcl,abstract)

$(TOP_HANDOFF)/mtr_top.gds: $(TOP_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

top-views: $(foreach corner,$(TOP_CORNERS),$(TOP_HANDOFF)/mtr_top_$(corner).lib) \
	$(TOP_HANDOFF)/mtr_top.lef $(TOP_HANDOFF)/mtr_top.gds
