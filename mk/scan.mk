SCAN_BUILD := $(BUILD)/scan
SCAN_LINK_BUILD := $(BUILD)/mtr_link
SCAN_TOP_BUILD := $(BUILD)/mtr_top
SCAN_CPUS ?=
SCAN_COMMA := ,
SCAN_PIN = $(if $(SCAN_CPUS),taskset -c $(SCAN_CPUS))

# The chains are stitched after global placement. The shift runs on the netlist of a later
# stage once it is named here, as final for the routed levels.
SCAN_LINK_STAGE ?= stitch
SCAN_TOP_STAGE ?= stitch

.PHONY: scan-sim-link scan-sim-top scan-sim-selftest check-scan-link check-scan-top check-scan-selftest

# netlists without the physical cells
define scan_netlist
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL* FILLER* DECAP*} %s\n' $< $@ > $(@:.v=.tcl)
	$(SCAN_PIN) $(PNR_RUN) $(@:.v=.tcl) > $(@:.v=.log) 2>&1 || { tail -20 $(@:.v=.log); exit 1; }
endef

$(SCAN_BUILD)/mtr_link_%.v: $(SCAN_LINK_BUILD)/%.odb
	$(scan_netlist)

$(SCAN_BUILD)/mtr_top_%.v: $(SCAN_TOP_BUILD)/%.odb
	$(scan_netlist)

# shift simulation
SCAN_MODELS := $(sort $(wildcard rtl/models/*.sv))
SCAN_SIM = $(SCAN_PIN) python3 scripts/scan_shift_sim.py --kit-models $(FLOW_HOME)/platforms/asap7/verilog/stdcell \
	$(foreach model,$(SCAN_MODELS),--model $(model))
SCAN_LINK_NETLIST := $(SCAN_BUILD)/mtr_link_$(SCAN_LINK_STAGE).v
SCAN_TOP_NETLIST := $(SCAN_BUILD)/mtr_top_$(SCAN_TOP_STAGE).v

# run folder, then the remaining options
define scan_run
$(SCAN_SIM) --out $(SCAN_BUILD)/$(1) --files $(SCAN_BUILD)/$(1)/files.f \
		--simulate "$(call SIM4_RUN,$(SCAN_BUILD)/$(1)/files.f,scan_shift_tb,)" $(2)
endef

SCAN_LINK_RUN = --top mtr_link --chains $(SCAN_LINK_BUILD)/chains.txt
SCAN_TOP_RUN = --top mtr_top --netlist $(SCAN_TOP_NETLIST) --chains $(SCAN_TOP_BUILD)/chains.txt \
	--partition-netlist $(SCAN_LINK_NETLIST) --partition-chains $(SCAN_LINK_BUILD)/chains.txt

scan-sim-link: $(SCAN_LINK_NETLIST) $(SCAN_LINK_BUILD)/stitch.odb
	$(call scan_run,link,$(SCAN_LINK_RUN) --netlist $(SCAN_LINK_NETLIST))

scan-sim-top: $(SCAN_TOP_NETLIST) $(SCAN_LINK_NETLIST) $(SCAN_TOP_BUILD)/stitch.odb $(SCAN_LINK_BUILD)/stitch.odb
	$(call scan_run,top,$(SCAN_TOP_RUN))

# The shift is seen to fail on a chain cut in a copy of each netlist (top chain 0 holds the
# lockup latch), on the partition before stitching, and on a chain list that lacks a chain.
define scan_expect_failure
	! $(call scan_run,$(1),$(2)) > $(SCAN_BUILD)/$(1).txt
	grep -q -F '$(3)' $(SCAN_BUILD)/$(1).txt
endef

scan-sim-selftest: $(SCAN_LINK_NETLIST) $(SCAN_TOP_NETLIST) $(SCAN_BUILD)/mtr_link_place.v \
		$(SCAN_LINK_BUILD)/stitch.odb $(SCAN_TOP_BUILD)/stitch.odb
	$(call scan_expect_failure,link_cut,$(SCAN_LINK_RUN) --netlist $(SCAN_LINK_NETLIST) --break-chain 5,chain 5 (scan_in[5] to scan_out[5]))
	$(call scan_expect_failure,top_cut,$(SCAN_TOP_RUN) --break-chain 0,chain 0 (scan_in[0] to scan_out[0]))
	$(call scan_expect_failure,link_unstitched,$(SCAN_LINK_RUN) --netlist $(SCAN_BUILD)/mtr_link_place.v,bits wrong)
	$(call scan_expect_failure,link_missing,--top mtr_link --netlist $(SCAN_LINK_NETLIST) \
		--chains tests/cases/scan_link_missing.chains,no chain 15)
	@echo "scan shift: 4 broken cases fail on their fault"

# chain rules on the stitched layouts, with the chain lists
SCAN_LEFS = $(foreach lef,$(CELL_LEFS),--lef $(lef))
SCAN_CHECK = python3 scripts/check_floorplan.py --only scan

check-scan-link: $(SCAN_LINK_BUILD)/stitch.odb
	$(SCAN_CHECK) --level link --def $(SCAN_LINK_BUILD)/stitch.def --chains $(SCAN_LINK_BUILD)/chains.txt \
		$(SCAN_LEFS) --lef $(KIT_LEF)/fakeregfile_128x64.lef --lef $(KIT_LEF)/fakeregfile_64x64.lef \
		--settings flow/mtr_link/setup.tcl

check-scan-top: $(SCAN_TOP_BUILD)/stitch.odb
	PARTITION_VIEWS=$(PARTITION_VIEWS) $(SCAN_CHECK) --level top --def $(SCAN_TOP_BUILD)/stitch.def \
		--chains $(SCAN_TOP_BUILD)/chains.txt $(SCAN_LEFS) --lef $(PARTITION_VIEWS)/mtr_link.lef \
		--settings flow/mtr_top/setup.tcl

# Each chain rule is seen to fail on a hand-written layout, chain list or setting that breaks
# it, and to pass on the layout and list they were made from.
SCAN_SELFTEST = $(BUILD)/check_scan
SCAN_CHECK_CASE = $(SCAN_CHECK) --level top --lef $(KIT_LEF)/asap7_tech_1x_201209.lef \
	--lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef --lef tests/cases/floorplan_mtr_link.lef

define scan_check_failure
	! $(SCAN_CHECK_CASE) $(2) > $(SCAN_SELFTEST)/$(1).txt
	grep -q -F '$(3)' $(SCAN_SELFTEST)/$(1).txt
endef

SCAN_CASE_SETTINGS := --settings tests/cases/floorplan_top_settings.tcl

check-scan-selftest:
	@mkdir -p $(SCAN_SELFTEST)
	$(SCAN_CHECK_CASE) $(SCAN_CASE_SETTINGS) --def tests/cases/floorplan_top.def \
		--chains tests/cases/floorplan_top.chains > $(SCAN_SELFTEST)/floorplan_top.txt
	$(call scan_check_failure,open_chain,$(SCAN_CASE_SETTINGS) --def tests/cases/floorplan_top_open_chain.def,1 chains are not stitched while others are)
	$(call scan_check_failure,unbalanced,$(SCAN_CASE_SETTINGS) --def tests/cases/floorplan_top_unbalanced.def,balanced within one wanted)
	$(call scan_check_failure,no_lockup,$(SCAN_CASE_SETTINGS) --def tests/cases/floorplan_top_no_lockup.def,without a lockup latch)
	$(call scan_check_failure,lockup_clock,$(SCAN_CASE_SETTINGS) --def tests/cases/floorplan_top_lockup_clock.def,lockup latch lock0 is clocked from cfg_clk)
	$(call scan_check_failure,lockup_high,$(SCAN_CASE_SETTINGS) --def tests/cases/floorplan_top_lockup_high.def,not transparent while its clock is low)
	$(call scan_check_failure,sync_end,$(SCAN_CASE_SETTINGS) --def tests/cases/floorplan_top_sync_end.def,ends on the synchronizer first stage u_cfg_reset_sync.stage1)
	$(call scan_check_failure,sync_lockup,$(SCAN_CASE_SETTINGS) --def tests/cases/floorplan_top_sync_lockup.def,first stage u_hold_sync.meta hands its bit to another clock)
	$(call scan_check_failure,tck_chain,$(SCAN_CASE_SETTINGS) --def tests/cases/floorplan_top_tck_chain.def,f7 on tck$(SCAN_COMMA) which stays out of scan)
	$(call scan_check_failure,tck_setting,--settings tests/cases/floorplan_top_settings_tck.tcl --def tests/cases/floorplan_top.def,does not keep tck out of scan)
	$(call scan_check_failure,list_order,$(SCAN_CASE_SETTINGS) --def tests/cases/floorplan_top.def --chains tests/cases/floorplan_top_swapped.chains,chain 0 differs from the layout at position 0)
	$(call scan_check_failure,list_polarity,$(SCAN_CASE_SETTINGS) --def tests/cases/floorplan_top.def --chains tests/cases/floorplan_top_polarity.chains,f8 is listed with the wrong polarity)
	$(call scan_check_failure,list_clock,$(SCAN_CASE_SETTINGS) --def tests/cases/floorplan_top.def --chains tests/cases/floorplan_top_clock.chains,f8 is listed on core_clk)
	$(call scan_check_failure,list_counts,$(SCAN_CASE_SETTINGS) --def tests/cases/floorplan_top.def --chains tests/cases/floorplan_top_counts.chains,chain 0 counts 2 flops and 0 lockup latches)
	$(call scan_check_failure,list_out_polarity,$(SCAN_CASE_SETTINGS) --def tests/cases/floorplan_top.def --chains tests/cases/floorplan_top_out_polarity.chains,chain 1 gives the wrong polarity at scan_out)
	$(call scan_check_failure,list_ports,$(SCAN_CASE_SETTINGS) --def tests/cases/floorplan_top.def --chains tests/cases/floorplan_top_ports.chains,chain 2 runs from scan_in[2] to scan_out[3])
	$(call scan_check_failure,list_missing,$(SCAN_CASE_SETTINGS) --def tests/cases/floorplan_top.def --chains tests/cases/floorplan_top_missing.chains,chain 7 is missing)
	@echo "scan check: 1 layout passes, 16 broken cases fail on their fault"
