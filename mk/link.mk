LINK_BUILD := $(BUILD)/mtr_link
LINK_THREADS ?= 8
LINK_CPUS ?=
LINK_PIN = $(if $(LINK_CPUS),taskset -c $(LINK_CPUS))

LINK_RTL := $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/link/*.sv))
LINK_SDC := $(sort $(wildcard constraints/mtr_link/*.sdc))
LINK_SETUP := flow/lib/flow.tcl flow/mtr_link/setup.tcl $(LINK_SDC) tools/tools.mk $(wildcard $(PNR_HOOKS)/*.tcl)
# The clock tree starts from the stitched chains once the stitch stage exists.
LINK_CHAINS ?= $(if $(wildcard flow/lib/stitch.tcl),stitch,place)
LINK_ENV = FLOW_BLOCK=mtr_link FLOW_BUILD=$(LINK_BUILD) FLOW_HOOKS=$(PNR_HOOKS) FLOW_INPUT=$(LINK_CHAINS)

.PHONY: link link-synth link-floorplan link-macros link-grid link-pins link-scan link-place link-spares link-stitch link-clock \
	link-groute link-route link-eco link-final link-gds link-checks link-views link-equiv link-image link-image-routed link-spare-map \
	link-early FORCE
FORCE:

link: link-checks

# A stage runs again only when the content of its inputs changes: each key holds their sums
# and is rewritten only when these differ.
define link_key
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define link_stage
	$(LINK_ENV) $(LINK_PIN) $(PNR_RUN) $(1) > $(LINK_BUILD)/$(2).log 2>&1 || { tail -20 $(LINK_BUILD)/$(2).log; exit 1; }
endef

$(LINK_BUILD)/%: TOOL_THREADS = $(LINK_THREADS)

# synthesis
$(LINK_BUILD)/synth.key: $(LINK_RTL) constraints/mtr_link/func.sdc constraints/mtr_link/link.sdc $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(link_key)

$(LINK_BUILD)/synth.v: $(LINK_BUILD)/synth.key
	$(LINK_PIN) $(SYNTH_RUN) mtr_link $(LINK_BUILD) $(LINK_THREADS) $(LINK_RTL) > $(LINK_BUILD)/synth.log 2>&1 || { tail -20 $(LINK_BUILD)/synth.log; exit 1; }

# floorplan, macros, taps and grid, pins
$(LINK_BUILD)/floorplan.key: $(LINK_BUILD)/synth.v flow/mtr_link/floorplan.tcl $(LINK_SETUP) FORCE
	$(link_key)

$(LINK_BUILD)/floorplan.odb: $(LINK_BUILD)/floorplan.key
	$(call link_stage,flow/mtr_link/floorplan.tcl,floorplan)

$(LINK_BUILD)/macros.key: $(LINK_BUILD)/floorplan.odb flow/mtr_link/macros.tcl $(LINK_SETUP) FORCE
	$(link_key)

$(LINK_BUILD)/macros.odb: $(LINK_BUILD)/macros.key
	$(call link_stage,flow/mtr_link/macros.tcl,macros)

$(LINK_BUILD)/grid.key: $(LINK_BUILD)/macros.odb flow/mtr_link/grid.tcl $(LINK_SETUP) FORCE
	$(link_key)

$(LINK_BUILD)/grid.odb: $(LINK_BUILD)/grid.key
	$(call link_stage,flow/mtr_link/grid.tcl,grid)

$(LINK_BUILD)/pins.key: $(LINK_BUILD)/grid.odb flow/mtr_link/pins.tcl $(LINK_SETUP) FORCE
	$(link_key)

$(LINK_BUILD)/pins.odb: $(LINK_BUILD)/pins.key
	$(call link_stage,flow/mtr_link/pins.tcl,pins)

# scan flops, global placement
$(LINK_BUILD)/scan.key: $(LINK_BUILD)/pins.odb flow/lib/scan.tcl $(LINK_SETUP) FORCE
	$(link_key)

$(LINK_BUILD)/scan.odb: $(LINK_BUILD)/scan.key
	$(call link_stage,flow/lib/scan.tcl,scan)

$(LINK_BUILD)/place.key: $(LINK_BUILD)/scan.odb flow/lib/place.tcl $(LINK_SETUP) FORCE
	$(link_key)

$(LINK_BUILD)/place.odb: $(LINK_BUILD)/place.key
	$(call link_stage,flow/lib/place.tcl,place)

# spare cells, scan chains, clock tree
$(LINK_BUILD)/spares.key: $(LINK_BUILD)/place.odb flow/lib/spares.tcl $(LINK_SETUP) FORCE
	$(link_key)

$(LINK_BUILD)/spares.odb: $(LINK_BUILD)/spares.key
	$(call link_stage,flow/lib/spares.tcl,spares)

$(LINK_BUILD)/stitch.key: $(LINK_BUILD)/spares.odb flow/lib/stitch.tcl $(LINK_SETUP) FORCE
	$(link_key)

$(LINK_BUILD)/stitch.odb: $(LINK_BUILD)/stitch.key
	$(call link_stage,flow/lib/stitch.tcl,stitch)

$(LINK_BUILD)/clock.key: $(LINK_BUILD)/$(LINK_CHAINS).odb flow/mtr_link/clock.tcl $(LINK_SETUP) FORCE
	$(link_key)

$(LINK_BUILD)/clock.odb: $(LINK_BUILD)/clock.key
	$(call link_stage,flow/mtr_link/clock.tcl,clock)

# global and detailed routes
$(LINK_BUILD)/groute.key: $(LINK_BUILD)/clock.odb flow/lib/global_route.tcl $(LINK_SETUP) FORCE
	$(link_key)

$(LINK_BUILD)/groute.odb: $(LINK_BUILD)/groute.key
	$(call link_stage,flow/lib/global_route.tcl,groute)

$(LINK_BUILD)/route.key: $(LINK_BUILD)/groute.odb flow/lib/route.tcl $(LINK_SETUP) FORCE
	$(link_key)

$(LINK_BUILD)/route.odb: $(LINK_BUILD)/route.key
	$(call link_stage,flow/lib/route.tcl,route)

# The checks leave their mark only when they pass, so a failing run is never taken as done.
$(LINK_BUILD)/checks.key: $(LINK_BUILD)/place.odb flow/lib/checks.tcl $(LINK_SETUP) FORCE
	$(link_key)

$(LINK_BUILD)/checks.ok: $(LINK_BUILD)/checks.key
	@rm -f $@
	$(call link_stage,flow/lib/checks.tcl,checks)
	@cat $(LINK_BUILD)/checks.txt
	@cp $< $@

# equivalence of the placed netlist with the RTL
$(LINK_BUILD)/equiv.key: $(LINK_BUILD)/spares.odb flow/lib/netlist.tcl $(EQUIV_SCRIPT) $(LINK_RTL) $(LINK_SETUP) FORCE
	$(link_key)

$(LINK_BUILD)/equiv.ok: $(LINK_BUILD)/equiv.key
	@rm -f $@
	$(call link_stage,flow/lib/netlist.tcl,netlist)
	$(LINK_PIN) $(EQUIV_SCRIPT) mtr_link $(LINK_BUILD)/place_compare.v $(LINK_BUILD)/equiv $(LINK_BUILD)/synth_stages \
		$(LINK_THREADS) $(LINK_RTL) > $(LINK_BUILD)/equiv.log 2>&1 || { tail -20 $(LINK_BUILD)/equiv.log; exit 1; }
	@tail -1 $(LINK_BUILD)/equiv.log
	@cp $< $@

# last repairs on the routed partition, then antennas and fill
$(LINK_BUILD)/eco.key: $(LINK_BUILD)/route.odb flow/mtr_link/eco.tcl $(LINK_SETUP) FORCE
	$(link_key)

$(LINK_BUILD)/eco.odb: $(LINK_BUILD)/eco.key
	$(call link_stage,flow/mtr_link/eco.tcl,eco)

$(LINK_BUILD)/final.key: $(LINK_BUILD)/eco.odb flow/lib/finish.tcl $(LINK_SETUP) FORCE
	$(link_key)

$(LINK_BUILD)/final.odb $(LINK_BUILD)/final.def &: $(LINK_BUILD)/final.key
	$(call link_stage,flow/lib/finish.tcl,final)

# GDS
# The kit's cell layouts are merged into the DEF by KLayout. The SRAMs have no layout in the
# kit, so their cells stay empty in the GDS, as black boxes.
LINK_KIT := $(FLOW_HOME)/platforms/asap7
LINK_LEFS := $(LINK_KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(LINK_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(LINK_KIT)/lef/fakeregfile_128x64.lef $(LINK_KIT)/lef/fakeregfile_64x64.lef
LINK_CELL_GDS := $(foreach vt,R L SL,$(LINK_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The technology file names its LEFs from the DEF's folder, or the GDS loses its vias.
$(LINK_BUILD)/klayout.lyt: $(LINK_KIT)/KLayout/asap7.lyt mk/link.mk
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(LINK_LEFS) --reference-dir $(LINK_BUILD)

$(LINK_BUILD)/final.gds: $(LINK_BUILD)/final.def $(LINK_BUILD)/klayout.lyt $(LINK_CELL_GDS)
	GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=mtr_link -rd in_def=$< \
		-rd in_files="$(LINK_CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(LINK_BUILD)/klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(LINK_BUILD)/gds.log 2>&1 || { tail -20 $(LINK_BUILD)/gds.log; exit 1; }

# views for the top: each timing corner in a session of its own, then the abstract, netlist,
# constraints and layout
LINK_CORNERS := SS TT FF
LINK_VIEWS := $(LINK_BUILD)/views

.SECONDARY: $(foreach corner,$(LINK_CORNERS),$(LINK_BUILD)/views_$(corner).key)

$(LINK_BUILD)/views_%.key: $(LINK_BUILD)/final.odb flow/lib/views.tcl $(LINK_SETUP) FORCE
	$(link_key)

$(LINK_VIEWS)/mtr_link_%.lib: $(LINK_BUILD)/views_%.key
	FLOW_CORNER=$* $(call link_stage,flow/lib/views.tcl,views_$*)

$(LINK_BUILD)/abstract.key: $(LINK_BUILD)/final.odb flow/lib/abstract.tcl $(LINK_SETUP) FORCE
	$(link_key)

$(LINK_VIEWS)/mtr_link.lef $(LINK_VIEWS)/mtr_link.v $(LINK_VIEWS)/mtr_link.sdc &: $(LINK_BUILD)/abstract.key
	$(call link_stage,flow/lib/abstract.tcl,abstract)

$(LINK_VIEWS)/mtr_link.gds: $(LINK_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

link-synth: $(LINK_BUILD)/synth.v
link-floorplan: $(LINK_BUILD)/floorplan.odb
link-macros: $(LINK_BUILD)/macros.odb
link-grid: $(LINK_BUILD)/grid.odb
link-pins: $(LINK_BUILD)/pins.odb
link-scan: $(LINK_BUILD)/scan.odb
link-place: $(LINK_BUILD)/place.odb
link-spares: $(LINK_BUILD)/spares.odb
link-stitch: $(LINK_BUILD)/stitch.odb
link-clock: $(LINK_BUILD)/clock.odb
link-groute: $(LINK_BUILD)/groute.odb
link-route: $(LINK_BUILD)/route.odb
link-eco: $(LINK_BUILD)/eco.odb
link-final: $(LINK_BUILD)/final.odb
link-gds: $(LINK_BUILD)/final.gds
link-checks: $(LINK_BUILD)/checks.ok
link-equiv: $(LINK_BUILD)/equiv.ok
link-views: $(foreach corner,$(LINK_CORNERS),$(LINK_VIEWS)/mtr_link_$(corner).lib) \
	$(LINK_VIEWS)/mtr_link.lef $(LINK_VIEWS)/mtr_link.gds

# pictures of the placed and the routed partition for the documents
link-image: $(LINK_BUILD)/place.odb
	QT_QPA_PLATFORM=offscreen $(LINK_ENV) FLOW_DEF=$(LINK_BUILD)/place.def FLOW_IMAGE=$(LINK_BUILD)/placed.png \
		openroad -no_init -no_splash -exit flow/lib/image.tcl > $(LINK_BUILD)/image.log 2>&1
	magick $(LINK_BUILD)/placed.png -colors 16 PNG8:doc/images/mtr_link_placed.png

link-image-routed: $(LINK_BUILD)/final.def
	QT_QPA_PLATFORM=offscreen $(LINK_ENV) FLOW_DEF=$(LINK_BUILD)/final.def FLOW_IMAGE=$(LINK_BUILD)/routed.png \
		openroad -no_init -no_splash -exit flow/lib/image.tcl > $(LINK_BUILD)/image.log 2>&1
	magick $(LINK_BUILD)/routed.png -colors 16 PNG8:doc/images/mtr_link_routed.png

# spare-cell clusters over the routed partition
LINK_SPARES_TITLE ?=

link-spare-map: $(LINK_BUILD)/final.def $(LINK_BUILD)/spares.txt
	$(LINK_PIN) python3 scripts/spare_map.py --def $(LINK_BUILD)/final.def --plan $(LINK_BUILD)/spares.txt \
		$(foreach lef,$(filter-out %/asap7_tech_1x_201209.lef,$(LINK_LEFS)),--lef $(lef)) --width 400 \
		--image doc/images/mtr_link_spares.png $(if $(LINK_SPARES_TITLE),--title "$(LINK_SPARES_TITLE)")

# constraints and taps of the placed partition against its sign-off limits
link-early: $(LINK_BUILD)/checks.ok
	signoff run signoff/mtr_link.toml --early $(LINK_BUILD)/place.def

# The partition's stage keys against those of the build that was signed off in run 012.
# Each key holds the sums of a stage's inputs, so equal keys mean the same RTL, scripts,
# settings and upstream databases. link-keys-record writes the list from a finished build.
LINK_KEYS_RECORD := runs/mtr_link_stage_keys.txt

.PHONY: link-keys-record check-link-keys
link-keys-record:
	cd $(LINK_BUILD) && sha256sum *.key > $(CURDIR)/$(LINK_KEYS_RECORD)

check-link-keys:
	@[ "$$(cd $(LINK_BUILD) && ls *.key | wc -l)" = "$$(wc -l < $(LINK_KEYS_RECORD))" ] \
		|| { echo "the partition's build has other stages than the signed-off one"; exit 1; }
	cd $(LINK_BUILD) && sha256sum --check --strict --quiet $(CURDIR)/$(LINK_KEYS_RECORD)
	@echo "partition stage keys equal those of the signed-off build"
