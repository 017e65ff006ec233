CHECKS_BUILD := $(BUILD)/own-checks
CHECK_CPUS ?= 0,1
CHECK_PIN = $(if $(CHECK_CPUS),taskset -c $(CHECK_CPUS))
FLAT_THREADS ?= 4
FLAT_CPUS ?=
FLAT_PIN = $(if $(FLAT_CPUS),taskset -c $(FLAT_CPUS))

# final layouts as the sign-off runs export them
FINAL_TOP ?= $(BUILD)/signoff/mtr_top
FINAL_LINK ?= $(BUILD)/signoff/mtr_link
FINAL_TOP_NETLIST ?= $(FINAL_TOP)/layout/final.v
FINAL_LINK_NETLIST ?= $(FINAL_LINK)/layout/final.v

.PHONY: check-flat-timing check-mbist-gates check-mbist-gates-selftest check-targets check-own-selftest

define need_files
	@for file in $(1); do [ -r "$$file" ] || { echo "$@: missing $$file"; exit 1; }; done
endef

# flat timing of both levels
FLAT_DIR := $(CHECKS_BUILD)/flat
FLAT_MODES := func shift capture mbist
FLAT_CORNERS := SS FF

# mode corner folder top-netlist link-netlist top-spef link-spef [sdc]
define flat_session
FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) FLAT_TOP_NETLIST=$(4) FLAT_LINK_NETLIST=$(5) \
	FLAT_TOP_SPEF=$(6) FLAT_LINK_SPEF=$(7) $(if $(8),FLAT_SDC=$(8)) \
	$(FLAT_PIN) $(PNR_RUN) scripts/flat_timing.tcl > $(3)/$(1)_$(2).log 2>&1
endef

check-flat-timing: TOOL_THREADS = $(FLAT_THREADS)
check-flat-timing:
	@rm -rf $(FLAT_DIR)
	@mkdir -p $(FLAT_DIR)
	@failed=0; \
	for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    $(call flat_session,$${mode},$${corner},$(FLAT_DIR),$(FINAL_TOP_NETLIST),$(FINAL_LINK_NETLIST),$(FINAL_TOP)/parasitics/$${corner}.spef,$(FINAL_LINK)/parasitics/$${corner}.spef) \
	      || failed=1; \
	    [ -s $(FLAT_DIR)/$${mode}_$$corner/summary.tsv ] || failed=1; \
	    [ "$$(wc -l < $(FLAT_DIR)/$${mode}_$$corner/links.txt)" = 9 ] \
	      || { echo "flat timing $$mode $$corner: no report of the eight links' message inputs"; failed=1; }; \
	    grep '^flat timing' $(FLAT_DIR)/$${mode}_$$corner.log \
	      || { echo "flat timing $$mode $$corner: no result, see $(FLAT_DIR)/$${mode}_$$corner.log"; failed=1; }; \
	  done; \
	done; \
	cat $(FLAT_DIR)/*/summary.tsv 2>/dev/null | awk 'NR == 1 || $$1 != "mode"' > $(FLAT_DIR)/summary.tsv; \
	column -t $(FLAT_DIR)/summary.tsv; \
	grep -H '^1 ' $(FLAT_DIR)/*/links.txt; \
	exit $$failed

# memory test on the final netlists
MBIST_DIR := $(CHECKS_BUILD)/mbist
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS := $(sort $(wildcard rtl/models/*.sv))
MBIST_RUN := +test=mbist_fault '+sram_fault_path=u_link3.*g_bank[5].u_bank' +sram_fault_addr=77 +sram_fault_bit=9 +sram_stuck1_path=u_link0 +sram_stuck1_addr=21 +sram_stuck1_bit=40 +period_ns=1.25
# A second run plants a stuck-at-1 cell in all 88 macros, so that every link's memory collars
# show one; in link 3's bank 5 it is found before that macro's stuck-at-0 cell.
MBIST_RUN_ALL := +test=mbist_fault '+sram_fault_path=u_link3.*g_bank[5].u_bank' +sram_fault_addr=77 +sram_fault_bit=9 +sram_stuck1_path=u_link +sram_stuck1_addr=45 +sram_stuck1_bit=62 +period_ns=1.25

# The kit ships models of its RVT cells only. The LVT and SLVT cells behave alike, so they
# get copies of those models under their own names, in the run's folder.

# folder link-netlist
define mbist_gates
	$(call need_files,$(2) $(FINAL_TOP_NETLIST) $(MACRO_MODELS) $(SIM_TB))
	@rm -rf $(1)
	@mkdir -p $(1)/cells
	@for vt in L SL; do \
	  for model in $(KIT_MODELS)/asap7sc7p5t_*_RVT_TT_*.v $(KIT_MODELS)/empty.v; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(1)/cells/$${vt}_$$(basename $$model); \
	  done; \
	done
	@ls $(KIT_MODELS)/asap7sc7p5t_*_RVT_TT_*.v $(KIT_MODELS)/empty.v $(1)/cells/*.v > $(1)/files.f
	@printf '%s\n' $(MACRO_MODELS) $(2) $(FINAL_TOP_NETLIST) $(SIM_TB) >> $(1)/files.f
	$(CHECK_PIN) $(call SIM4_RUN,$(1)/files.f,$(SIM_TOP),$(3)) > $(1)/run.log 2>&1; echo $$? > $(1)/status
endef

check-mbist-gates:
	$(call mbist_gates,$(MBIST_DIR),$(FINAL_LINK_NETLIST),$(MBIST_RUN))
	@grep -h 'stuck at 0\|^ERROR\|^BENCH' $(MBIST_DIR)/run.log
	@[ "$$(cat $(MBIST_DIR)/status)" = 0 ] && grep -qx 'BENCH PASS' $(MBIST_DIR)/run.log \
	  || { echo "check-mbist-gates: no BENCH PASS, see $(MBIST_DIR)/run.log"; exit 1; }
	$(call mbist_gates,$(MBIST_DIR)-all,$(FINAL_LINK_NETLIST),$(MBIST_RUN_ALL))
	@grep -h 'cell planted\|^ERROR\|^BENCH' $(MBIST_DIR)-all/run.log
	@[ "$$(cat $(MBIST_DIR)-all/status)" = 0 ] && grep -qx 'BENCH PASS' $(MBIST_DIR)-all/run.log \
	  && grep -q 'stuck-at-1 cell in 88$$' $(MBIST_DIR)-all/run.log \
	  || { echo "check-mbist-gates: no BENCH PASS with 88 stuck-at-1 cells, see $(MBIST_DIR)-all/run.log"; exit 1; }

# The same run on a partition netlist whose result output is cut must fail on the results.
check-mbist-gates-selftest:
	$(call need_files,$(FINAL_LINK_NETLIST))
	@mkdir -p $(CHECKS_BUILD)/mbist-cut
	sed -f tests/cases/own_mbist_cut_result.sed $(FINAL_LINK_NETLIST) > $(CHECKS_BUILD)/mbist-cut/mtr_link.v
	$(call mbist_gates,$(CHECKS_BUILD)/mbist-cut/run,$(CHECKS_BUILD)/mbist-cut/mtr_link.v,$(MBIST_RUN))
	! grep -qx 'BENCH PASS' $(CHECKS_BUILD)/mbist-cut/run/run.log
	grep -q 'macro [0-9]* result' $(CHECKS_BUILD)/mbist-cut/run/run.log
	@echo "memory test on gates: a cut result output fails"

# targets that sign-off does not judge
# Utilization is the floorplan's target, fixed at RTL freeze, so it is judged on the placed
# partition as the floorplan check judges it; the clock tree and repair add to it later.
check-targets:
	python3 scripts/check_targets.py --link-netlist $(FINAL_LINK_NETLIST) --top-netlist $(FINAL_TOP_NETLIST) \
		--link-def $(BUILD)/mtr_link/place.def --link-report $(FINAL_LINK)/report.json \
		--top-report $(FINAL_TOP)/report.json

# the top's own nets over a partition
# No repeater can stand over a partition, so a message wire there fails the check; other nets
# are only counted.
OVER_PARTITIONS = python3 scripts/check_over_partitions.py --tech-lef $(KIT_LEF)/asap7_tech_1x_201209.lef
OVER_SELFTEST := $(CHECKS_BUILD)/over-partitions

.PHONY: check-over-partitions check-over-partitions-selftest

check-over-partitions:
	$(call need_files,$(BUILD)/mtr_top/final.def $(PARTITION_VIEWS)/mtr_link.lef)
	$(OVER_PARTITIONS) --def $(BUILD)/mtr_top/final.def --partition-lef $(PARTITION_VIEWS)/mtr_link.lef

# A message wire that rises over link 2 fails, and a time-stamp wire over link 3 is counted
# and passes. In both layouts a message wire ends on link 3's pin, which lies inside the
# outline by less than the tolerance.
check-over-partitions-selftest:
	@rm -rf $(OVER_SELFTEST)
	@mkdir -p $(OVER_SELFTEST)
	$(OVER_PARTITIONS) --partition-lef $(CASES)/over_partitions_mtr_link.lef \
		--def $(CASES)/over_partitions_other.def > $(OVER_SELFTEST)/other.txt
	grep -qE '^total +1 +0$$' $(OVER_SELFTEST)/other.txt
	! $(OVER_PARTITIONS) --partition-lef $(CASES)/over_partitions_mtr_link.lef \
		--def $(CASES)/over_partitions_message.def > $(OVER_SELFTEST)/message.txt
	grep -qF 'message nets over a partition: net101 (msg3_req_valid[0])' $(OVER_SELFTEST)/message.txt
	@grep -h '^total\|^message\|over partitions' $(OVER_SELFTEST)/other.txt $(OVER_SELFTEST)/message.txt
	@echo "nets over partitions: a time-stamp wire over a partition passes, a message wire fails"

# spare cells against their plan
# The placed partition is read from stitch.def, which the stitch stage writes beside
# stitch.odb, so that its spare flops are already on their chains.
SPARES_DIR := $(CHECKS_BUILD)/spares
SPARES_SELFTEST := $(CHECKS_BUILD)/spares-selftest
SPARES_LEFS = $(foreach vt,R L SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SPARES_LINK_PLAN ?= $(BUILD)/mtr_link/spares.txt
SPARES_LINK_CHAINS ?= $(BUILD)/mtr_link/chains.txt
SPARES_LINK_DEF ?= $(BUILD)/mtr_link/final.def
SPARES_LINK_PLACED_DEF ?= $(BUILD)/mtr_link/stitch.def
SPARES_TOP_PLAN ?= $(BUILD)/mtr_top/spares.txt
SPARES_TOP_CHAINS ?= $(BUILD)/mtr_top/chains.txt
SPARES_TOP_DEF ?= $(BUILD)/mtr_top/final.def
SPARES_ECO_PLAN ?= $(BUILD)/mtr_link_eco/spares.txt
SPARES_ECO_DEF ?= $(BUILD)/mtr_link_eco/final.def

.PHONY: check-spares check-spares-link-placed check-spares-eco check-spares-selftest

# name plan chains def [base plan]
define spares_check
$(CHECK_PIN) python3 scripts/check_spares.py $(SPARES_LEFS) --plan $(2) --chains $(3) --def $(4) \
	$(if $(5),--base-plan $(5)) --report $(SPARES_DIR)/$(1).txt --list $(SPARES_DIR)/$(1).tsv
endef

check-spares:
	$(call need_files,$(SPARES_LINK_PLAN) $(SPARES_LINK_CHAINS) $(SPARES_LINK_DEF) $(SPARES_TOP_PLAN) \
		$(SPARES_TOP_CHAINS) $(SPARES_TOP_DEF))
	@mkdir -p $(SPARES_DIR)
	@failed=0; \
	$(call spares_check,mtr_link,$(SPARES_LINK_PLAN),$(SPARES_LINK_CHAINS),$(SPARES_LINK_DEF)) || failed=1; \
	$(call spares_check,mtr_top,$(SPARES_TOP_PLAN),$(SPARES_TOP_CHAINS),$(SPARES_TOP_DEF)) || failed=1; \
	exit $$failed

check-spares-link-placed: $(BUILD)/mtr_link/stitch.odb
	$(call need_files,$(SPARES_LINK_PLAN) $(SPARES_LINK_CHAINS) $(SPARES_LINK_PLACED_DEF))
	@mkdir -p $(SPARES_DIR)
	$(call spares_check,mtr_link_placed,$(SPARES_LINK_PLAN),$(SPARES_LINK_CHAINS),$(SPARES_LINK_PLACED_DEF))

# The changed partition keeps release 1.2's chains, and its plan must be release 1.2's plan
# with only used marks added.
check-spares-eco:
	$(call need_files,$(SPARES_ECO_PLAN) $(SPARES_LINK_PLAN) $(SPARES_LINK_CHAINS) $(SPARES_ECO_DEF))
	@mkdir -p $(SPARES_DIR)
	$(call spares_check,mtr_link_eco,$(SPARES_ECO_PLAN),$(SPARES_LINK_CHAINS),$(SPARES_ECO_DEF),$(SPARES_LINK_PLAN))

# A clean generated level must pass, and copies with a cluster taken out of each kind of
# region, a loaded output, an untied input or a flop off its chain or clock must fail. A copy
# with a fix on spares marked used must pass, and the same fix without its marks, or with a
# used spare moved, resized or off its chain, must fail.
check-spares-selftest:
	@rm -rf $(SPARES_SELFTEST)
	$(CHECK_PIN) python3 scripts/spares_selftest.py $(SPARES_SELFTEST) $(SPARES_LEFS)

# self-tests: each broken input must fail on its fault
OWN_SELFTEST := $(CHECKS_BUILD)/selftest
CASES := tests/cases
TARGETS_CHECK := python3 scripts/check_targets.py

define expect_fault
	! $(1) > $(OWN_SELFTEST)/$(2).txt 2>&1
	grep -q -e '$(3)' $(OWN_SELFTEST)/$(2).txt
endef

# mode corner link-netlist top-spef link-spef sdc message
define expect_flat
	$(if $(7),!) $(call flat_session,$(1),$(2),$(OWN_SELFTEST),$(CASES)/own_flat_top.v,$(CASES)/$(3),$(CASES)/$(4),$(CASES)/$(5),$(CASES)/$(6))
	$(if $(7),grep -q -e '$(7)' $(OWN_SELFTEST)/$(1)_$(2).log)
endef

check-own-selftest: TOOL_THREADS = 2
check-own-selftest:
	@rm -rf $(OWN_SELFTEST)
	@mkdir -p $(OWN_SELFTEST)
	$(call expect_flat,good,SS,own_flat_link.v,own_flat_top.spef,own_flat_link.spef,own_flat.sdc)
	$(call expect_flat,skewed,SS,own_flat_link_skewed.v,own_flat_top.spef,own_flat_link_skewed.spef,own_flat.sdc,u_link0 skew [0-9.]* ps over 80 ps)
	$(call expect_flat,trunk,SS,own_flat_link.v,own_flat_top_trunk.spef,own_flat_link.spef,own_flat.sdc,trunk skew [0-9.]* ps over 20 ps)
	$(call expect_flat,fast,SS,own_flat_link.v,own_flat_top.spef,own_flat_link.spef,own_flat_fast.sdc,setup slack -)
	$(call expect_flat,unannotated,FF,own_flat_link.v,own_flat_top_unannotated.spef,own_flat_link.spef,own_flat.sdc,without parasitics and 1 in part)
	$(call expect_flat,absent,FF,own_flat_link.v,own_flat_top.spef,own_flat_link_absent.spef,own_flat.sdc,missing $(CASES)/own_flat_link_absent.spef)
	@for log in $(OWN_SELFTEST)/*.log; do grep '^flat timing' $$log | tail -1; done
	$(TARGETS_CHECK) --only slvt,utilization,ir_drop,clock_slew --link-netlist $(CASES)/own_targets_cells.v \
		--top-netlist $(CASES)/own_targets_cells.v --link-def $(CASES)/own_targets_link.def \
		--link-report $(CASES)/own_targets_ir_link.json --top-report $(CASES)/own_targets_ir_top.json \
		--constraints $(CASES)/own_flat.sdc > $(OWN_SELFTEST)/targets_good.txt
	$(call expect_fault,$(TARGETS_CHECK) --only slvt --link-netlist $(CASES)/own_targets_cells_slvt.v --top-netlist $(CASES)/own_targets_cells.v,targets_slvt,FAIL  mtr_link: SLVT 60.0%)
	$(call expect_fault,$(TARGETS_CHECK) --only utilization --link-def $(CASES)/own_targets_link_dense.def,targets_dense,FAIL  mtr_link: 69.0%)
	$(call expect_fault,$(TARGETS_CHECK) --only ir_drop --link-report $(CASES)/own_targets_ir_link.json --top-report $(CASES)/own_targets_ir_top_high.json,targets_ir_high,FAIL  sum 2.57%)
	$(call expect_fault,$(TARGETS_CHECK) --only ir_drop --link-report $(CASES)/own_targets_ir_link.json --top-report $(CASES)/own_targets_ir_top_missing.json,targets_ir_missing,no ir_drop_pct)
	$(call expect_fault,$(TARGETS_CHECK) --only clock_slew --constraints $(CASES)/own_targets_clock_slew.sdc,targets_clock_slew,limit clock-path slew)
	@grep -h 'FAIL  \|skip  ' $(OWN_SELFTEST)/targets_*.txt
	@echo "own checks: 2 inputs pass, 9 broken ones fail on their fault"

# spare cells' share of each level's power, from sign-off's power per instance; a top's table
# holds its own cells, the partitions' power aside
.PHONY: report-spare-power
report-spare-power:
	@mkdir -p $(CHECKS_BUILD)
	python3 scripts/spare_power.py --level mtr_link $(FINAL_LINK)/power/instances.tsv \
		--level mtr_top $(FINAL_TOP)/power/instances.tsv --report $(CHECKS_BUILD)/spare_power.txt

# mean clock arrival at the top's registers, from which the port budgets count, one corner a
# session on the sign-off run's netlist and parasitics with the partition's view of the corner
ARRIVAL_VIEWS ?= $(BUILD)/mtr_link/views
.PHONY: report-clock-arrival
report-clock-arrival: TOOL_THREADS = 2
report-clock-arrival:
	@mkdir -p $(CHECKS_BUILD)
	@failed=0; \
	for corner in SS FF; do \
	  ARRIVAL_CORNER=$$corner ARRIVAL_NETLIST=$(FINAL_TOP_NETLIST) ARRIVAL_SPEF=$(FINAL_TOP)/parasitics/$$corner.spef \
	    ARRIVAL_PARTITION_LIB=$(ARRIVAL_VIEWS)/mtr_link_$$corner.lib \
	    $(PNR_RUN) scripts/clock_arrival.tcl > $(CHECKS_BUILD)/clock_arrival_$$corner.log 2>&1 || failed=1; \
	  grep '^clock arrival' $(CHECKS_BUILD)/clock_arrival_$$corner.log || failed=1; \
	done; \
	exit $$failed
