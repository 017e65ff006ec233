HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff-work
HANDOFF_BUILD ?= $(BUILD)
HANDOFF_SOURCE ?= .
HANDOFF_RUN ?= $(FINAL_LINK) and $(FINAL_TOP)
HANDOFF_JOBS ?= 4
HANDOFF_CPUS ?=
HANDOFF_PIN = $(if $(HANDOFF_CPUS),taskset -c $(HANDOFF_CPUS))
HANDOFF_SCRIPT := python3 scripts/handoff.py --set $(HANDOFF_DIR)
HANDOFF_LEVELS := mtr_link mtr_top
HANDOFF_MODES := func shift capture mbist
STA_RUN = sta -no_init -no_splash -exit -threads 1

.PHONY: handoff handoff-set handoff-constraints handoff-readback handoff-selftest

# sign-off of each level on its final layout; the run folder keeps the netlist and SPEF that
# it judged, which go into the set. This file is read before the levels' own, so their
# folders are named from BUILD here.
$(FINAL_LINK)/report.json: $(BUILD)/mtr_link/final.def $(BUILD)/mtr_link/final.gds $(BUILD)/mtr_link/synth.v
	signoff run signoff/mtr_link.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

$(FINAL_TOP)/report.json: $(BUILD)/mtr_top/final.def $(BUILD)/mtr_top/final.gds $(BUILD)/mtr_top/synth.v \
		$(BUILD)/mtr_link/views/mtr_link.lef $(foreach corner,SS TT FF,$(BUILD)/mtr_link/views/mtr_link_$(corner).lib)
	signoff run signoff/mtr_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

handoff: $(BUILD)/mtr_link/final.gds $(BUILD)/mtr_top/final.gds link-views top-views $(BUILD)/scan/mtr_link_final.v \
		$(BUILD)/scan/mtr_top_final.v $(FINAL_LINK)/report.json $(FINAL_TOP)/report.json
	$(MAKE) handoff-set

# The set is made from what the build folder holds and rebuilds nothing of the layouts.
handoff-set:
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(HANDOFF_SCRIPT) collect --build $(HANDOFF_BUILD) --signoff-link $(FINAL_LINK) --signoff-top $(FINAL_TOP)
	$(HANDOFF_SCRIPT) spares --build $(HANDOFF_BUILD)
	$(MAKE) -j $(HANDOFF_JOBS) handoff-constraints
	$(HANDOFF_SCRIPT) check-sdc
	$(MAKE) -j $(HANDOFF_JOBS) handoff-readback
	$(HANDOFF_SCRIPT) table --work $(HANDOFF_WORK) --signoff-link $(FINAL_LINK) --signoff-top $(FINAL_TOP) \
		--run-label "$(HANDOFF_RUN)"
	$(MAKE) scan-sim-link SCAN_LINK_STAGE=final SCAN_LINK_BUILD=$(HANDOFF_BUILD)/mtr_link
	$(MAKE) scan-sim-top SCAN_TOP_STAGE=final SCAN_LINK_STAGE=final SCAN_LINK_BUILD=$(HANDOFF_BUILD)/mtr_link \
		SCAN_TOP_BUILD=$(HANDOFF_BUILD)/mtr_top
	$(MAKE) check-mbist-gates
	$(HANDOFF_SCRIPT) tests --scan $(SCAN_BUILD) --mbist $(MBIST_DIR)
	$(HANDOFF_SCRIPT) tap --source $(HANDOFF_SOURCE) --source-label "$$(git -C $(HANDOFF_SOURCE) rev-parse --short HEAD)"
	$(HANDOFF_SCRIPT) manifest --source $(HANDOFF_SOURCE) --build $(HANDOFF_BUILD) --signoff-link $(FINAL_LINK) \
		--signoff-top $(FINAL_TOP) --run-label "$(HANDOFF_RUN)"

# constraints and their read-back
# Each mode is written from a session at SS with the project's constraints on the set's
# netlist and SPEF, so every port budget names the register nearest the mean clock arrival at
# SS. A session at FF times the project's constraints there too. Each written file is then
# read alone in a fresh session at SS and FF, by the flow's timing tool and by OpenSTA.
HANDOFF_WRITES := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
	$(foreach corner,SS FF,$(HANDOFF_WORK)/project.$(level).$(mode).$(corner).tsv)))
HANDOFF_READS := $(foreach reader,flow opensta,$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
	$(foreach corner,SS FF,$(HANDOFF_WORK)/$(reader).$(level).$(mode).$(corner).tsv))))

handoff-constraints: $(HANDOFF_WRITES)
handoff-readback: $(HANDOFF_READS)

# session name: reader, level, mode and corner separated by dots
handoff_field = $(word $(2),$(subst ., ,$(1)))
define handoff_env
HANDOFF_LEVEL=$(call handoff_field,$(1),2) HANDOFF_MODE=$(call handoff_field,$(1),3) \
	HANDOFF_CORNER=$(call handoff_field,$(1),4) HANDOFF_RESULT=$(HANDOFF_WORK)/$(1).tsv \
	HANDOFF_NETLIST=$(HANDOFF_DIR)/$(call handoff_field,$(1),2)/$(call handoff_field,$(1),2).v \
	HANDOFF_SPEF=$(HANDOFF_DIR)/$(call handoff_field,$(1),2)/$(call handoff_field,$(1),2)_$(call handoff_field,$(1),4).spef \
	HANDOFF_PARTITION_LIB=$(HANDOFF_DIR)/mtr_link/mtr_link_$(call handoff_field,$(1),4).lib
endef
handoff_sdc = $(HANDOFF_DIR)/$(call handoff_field,$(1),2)/$(call handoff_field,$(1),2)_$(call handoff_field,$(1),3).sdc

$(HANDOFF_WORK)/%.tsv: TOOL_THREADS = 1

$(HANDOFF_WORK)/project.%.tsv:
	$(call handoff_env,project.$*) HANDOFF_SOURCE=$(HANDOFF_SOURCE) \
		HANDOFF_SDC_OUT=$(if $(filter %.SS,$*),$(call handoff_sdc,project.$*),$(HANDOFF_WORK)/project.$*.sdc) \
		$(HANDOFF_PIN) $(PNR_RUN) scripts/handoff_timing.tcl > $(HANDOFF_WORK)/project.$*.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/project.$*.log; exit 1; }

$(HANDOFF_WORK)/flow.%.tsv:
	$(call handoff_env,flow.$*) HANDOFF_SDC_IN=$(call handoff_sdc,flow.$*) \
		$(HANDOFF_PIN) $(PNR_RUN) scripts/handoff_timing.tcl > $(HANDOFF_WORK)/flow.$*.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/flow.$*.log; exit 1; }

$(HANDOFF_WORK)/opensta.%.tsv:
	$(call handoff_env,opensta.$*) HANDOFF_SDC_IN=$(call handoff_sdc,opensta.$*) \
		$(HANDOFF_PIN) $(STA_RUN) scripts/handoff_timing.tcl > $(HANDOFF_WORK)/opensta.$*.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/opensta.$*.log; exit 1; }

# Each check of the set is seen to fail on an input that breaks it: a constraint file that
# sources sign-off's SDC procedures, one without its setup uncertainty, a port of the specification that the
# netlist lacks, a failed scan run, a layout that is not the one sign-off judged and a top
# with an untied spare input. It needs a set made before.
HANDOFF_SELFTEST := $(BUILD)/handoff-selftest
HANDOFF_CASE = python3 scripts/handoff.py --set $(HANDOFF_SELFTEST)/set

define handoff_expect_failure
	! $(1) > $(HANDOFF_SELFTEST)/$(2).txt 2>&1
	grep -q -F '$(3)' $(HANDOFF_SELFTEST)/$(2).txt
endef

handoff-selftest: TOOL_THREADS = 2
handoff-selftest:
	$(call need_files,$(HANDOFF_DIR)/MANIFEST.txt $(HANDOFF_WORK)/flow.mtr_link.func.SS.tsv)
	@rm -rf $(HANDOFF_SELFTEST)
	@mkdir -p $(HANDOFF_SELFTEST)/set/mtr_link $(HANDOFF_SELFTEST)/set/mtr_top $(HANDOFF_SELFTEST)/work
	cp $(HANDOFF_DIR)/mtr_link/*.sdc $(HANDOFF_SELFTEST)/set/mtr_link
	cp $(HANDOFF_DIR)/mtr_top/*.sdc $(HANDOFF_DIR)/mtr_top/mtr_top.v $(HANDOFF_SELFTEST)/set/mtr_top
	echo 'source /opt/signoff/sdc.tcl' >> $(HANDOFF_SELFTEST)/set/mtr_link/mtr_link_func.sdc
	$(call handoff_expect_failure,$(HANDOFF_CASE) check-sdc,sourced,mtr_link_func.sdc)
	cp $(HANDOFF_WORK)/*.tsv $(HANDOFF_SELFTEST)/work
	sed '/set_clock_uncertainty -setup/d' $(HANDOFF_DIR)/mtr_link/mtr_link_func.sdc > $(HANDOFF_SELFTEST)/uncertain.sdc
	HANDOFF_LEVEL=mtr_link HANDOFF_MODE=func HANDOFF_CORNER=SS HANDOFF_RESULT=$(HANDOFF_SELFTEST)/work/flow.mtr_link.func.SS.tsv \
		HANDOFF_NETLIST=$(HANDOFF_DIR)/mtr_link/mtr_link.v HANDOFF_SPEF=$(HANDOFF_DIR)/mtr_link/mtr_link_SS.spef \
		HANDOFF_SDC_IN=$(HANDOFF_SELFTEST)/uncertain.sdc $(HANDOFF_PIN) $(PNR_RUN) scripts/handoff_timing.tcl \
		> $(HANDOFF_SELFTEST)/uncertain.log 2>&1
	$(call handoff_expect_failure,$(HANDOFF_CASE) table --work $(HANDOFF_SELFTEST)/work --signoff-link $(FINAL_LINK) \
		--signoff-top $(FINAL_TOP),uncertain,mtr_link func SS: setup)
	$(call handoff_expect_failure,$(HANDOFF_CASE) tap --source tests/cases/handoff_tap,tap,bsr_clock)
	$(call handoff_expect_failure,$(HANDOFF_CASE) tests --scan tests/cases/handoff_scan --mbist none,scan,no SCAN PASS)
	$(call handoff_expect_failure,$(HANDOFF_CASE) collect --build $(HANDOFF_BUILD) --signoff-link tests/cases/handoff_report \
		--signoff-top $(FINAL_TOP),report,differs from the file that sign-off judged)
	python3 scripts/spares_selftest.py $(HANDOFF_SELFTEST)/spare-cases > $(HANDOFF_SELFTEST)/spare-cases.txt
	@for level in mtr_link:clean mtr_top:untied_input; do \
	  mkdir -p $(HANDOFF_SELFTEST)/spare-build/$${level%:*}; \
	  cp $(HANDOFF_SELFTEST)/spare-cases/$${level#*:}/spares.txt $(HANDOFF_SELFTEST)/spare-cases/$${level#*:}/chains.txt \
	    $(HANDOFF_SELFTEST)/spare-build/$${level%:*}; \
	  cp $(HANDOFF_SELFTEST)/spare-cases/$${level#*:}/layout.def $(HANDOFF_SELFTEST)/spare-build/$${level%:*}/final.def; \
	done
	$(call handoff_expect_failure,$(HANDOFF_CASE) spares --build $(HANDOFF_SELFTEST)/spare-build,spares,the spare check fails on mtr_top)
	@grep -h 'hand-off' $(HANDOFF_SELFTEST)/*.txt
	@echo "hand-off set: 6 broken inputs fail on their fault"
