ECO_BUILD := $(BUILD)/mtr_link_eco
# The stage's hooks stand apart from the flow's, whose sums every stage key of release 1.2 holds.
ECO_HOOKS = $(PNR_HOOKS)/eco
ECO_ENV = FLOW_BLOCK=mtr_link FLOW_BUILD=$(ECO_BUILD) FLOW_BASE=$(LINK_BUILD) FLOW_HOOKS=$(ECO_HOOKS)

.PHONY: link-metal-eco check-eco-wiring check-eco-wiring-selftest

$(ECO_BUILD)/%: TOOL_THREADS = $(LINK_THREADS)

# release 1.2.1: the metal-only change on release 1.2's final partition of the same build
$(ECO_BUILD)/metal_eco.key: $(LINK_BUILD)/final.odb $(LINK_BUILD)/final.spef $(LINK_BUILD)/spares.txt \
		flow/mtr_link/metal_eco.tcl flow/mtr_link/eco_gates.tsv $(LINK_SETUP) $(wildcard $(ECO_HOOKS)/*.tcl) FORCE
	$(link_key)

$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/spares.txt &: $(ECO_BUILD)/metal_eco.key
	$(ECO_ENV) $(LINK_PIN) $(PNR_RUN) flow/mtr_link/metal_eco.tcl > $(ECO_BUILD)/metal_eco.log 2>&1 \
		|| { tail -20 $(ECO_BUILD)/metal_eco.log; exit 1; }

$(ECO_BUILD)/klayout.lyt: $(LINK_KIT)/KLayout/asap7.lyt mk/link_eco.mk
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(LINK_LEFS) --reference-dir $(ECO_BUILD)

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def $(ECO_BUILD)/klayout.lyt $(LINK_CELL_GDS)
	GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=mtr_link -rd in_def=$< \
		-rd in_files="$(LINK_CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(ECO_BUILD)/klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(ECO_BUILD)/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/gds.log; exit 1; }

link-metal-eco: $(ECO_BUILD)/final.gds
	$(MAKE) check-eco-wiring

# Wiring against release 1.2 net by net: only listed nets differ, only on M1 to M4, and a
# branch net keeps every piece of its wiring.
check-eco-wiring: $(ECO_BUILD)/final.def
	python3 scripts/check_eco_wiring.py --base $(LINK_BUILD)/final.def --changed $(ECO_BUILD)/final.def \
		--nets $(ECO_BUILD)/eco_nets.txt --report $(ECO_BUILD)/eco_wiring.txt

check-eco-wiring-selftest:
	python3 scripts/eco_wiring_selftest.py $(BUILD)/checks/eco-wiring-selftest
