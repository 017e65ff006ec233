LINK_BUILD := $(BUILD)/mtr_link
LINK_THREADS ?= 8
LINK_CPUS ?=
LINK_PIN = $(if $(LINK_CPUS),taskset -c $(LINK_CPUS))

LINK_RTL := $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/link/*.sv))
LINK_SDC := $(sort $(wildcard constraints/mtr_link/*.sdc))
LINK_SETUP := flow/lib/flow.tcl flow/mtr_link/setup.tcl $(LINK_SDC) tools/tools.mk $(wildcard $(PNR_HOOKS)/*.tcl)
LINK_ENV = FLOW_BLOCK=mtr_link FLOW_BUILD=$(LINK_BUILD) FLOW_HOOKS=$(PNR_HOOKS)

.PHONY: link link-synth link-floorplan link-macros link-grid link-pins link-scan link-place link-checks link-views link-equiv link-image link-early FORCE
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

# The checks leave their mark only when they pass, so a failing run is never taken as done.
$(LINK_BUILD)/checks.key: $(LINK_BUILD)/place.odb flow/lib/checks.tcl $(LINK_SETUP) FORCE
	$(link_key)

$(LINK_BUILD)/checks.ok: $(LINK_BUILD)/checks.key
	@rm -f $@
	$(call link_stage,flow/lib/checks.tcl,checks)
	@cat $(LINK_BUILD)/checks.txt
	@cp $< $@

# equivalence of the placed netlist with the RTL
$(LINK_BUILD)/equiv.key: $(LINK_BUILD)/place.odb flow/lib/netlist.tcl $(EQUIV_SCRIPT) $(LINK_RTL) $(LINK_SETUP) FORCE
	$(link_key)

$(LINK_BUILD)/equiv.ok: $(LINK_BUILD)/equiv.key
	@rm -f $@
	$(call link_stage,flow/lib/netlist.tcl,netlist)
	$(LINK_PIN) $(EQUIV_SCRIPT) mtr_link $(LINK_BUILD)/place_compare.v $(LINK_BUILD)/equiv $(LINK_BUILD)/synth_stages \
		$(LINK_THREADS) $(LINK_RTL) > $(LINK_BUILD)/equiv.log 2>&1 || { tail -20 $(LINK_BUILD)/equiv.log; exit 1; }
	@tail -1 $(LINK_BUILD)/equiv.log
	@cp $< $@

# views for the top, from the placed partition until it has a clock tree
$(LINK_BUILD)/views.key: $(LINK_BUILD)/place.odb flow/lib/views.tcl $(LINK_SETUP) FORCE
	$(link_key)

$(LINK_BUILD)/views/mtr_link.lef $(LINK_BUILD)/views/mtr_link_SS.lib &: $(LINK_BUILD)/views.key
	$(call link_stage,flow/lib/views.tcl,views)

link-synth: $(LINK_BUILD)/synth.v
link-floorplan: $(LINK_BUILD)/floorplan.odb
link-macros: $(LINK_BUILD)/macros.odb
link-grid: $(LINK_BUILD)/grid.odb
link-pins: $(LINK_BUILD)/pins.odb
link-scan: $(LINK_BUILD)/scan.odb
link-place: $(LINK_BUILD)/place.odb
link-checks: $(LINK_BUILD)/checks.ok
link-equiv: $(LINK_BUILD)/equiv.ok
link-views: $(LINK_BUILD)/views/mtr_link.lef $(LINK_BUILD)/views/mtr_link_SS.lib

# picture of the placed partition for the documents
link-image: $(LINK_BUILD)/place.odb
	QT_QPA_PLATFORM=offscreen $(LINK_ENV) FLOW_IMAGE=$(LINK_BUILD)/placed.png \
		openroad -no_init -no_splash -exit flow/lib/image.tcl > $(LINK_BUILD)/image.log 2>&1
	magick $(LINK_BUILD)/placed.png -colors 16 PNG8:doc/images/mtr_link_placed.png

# constraints and taps of the placed partition against its sign-off limits
link-early: $(LINK_BUILD)/checks.ok
	signoff run signoff/mtr_link.toml --early $(LINK_BUILD)/place.def
