HANDOFF_RELEASE ?= 1.2.1
HANDOFF_DIR := $(BUILD)/handoff-$(HANDOFF_RELEASE)
HANDOFF_WORK := $(BUILD)/handoff-work-$(HANDOFF_RELEASE)
HANDOFF_BUILD ?= $(BUILD)
HANDOFF_SOURCE ?= .
HANDOFF_JOBS ?= 4
HANDOFF_CPUS ?=
HANDOFF_PIN = $(if $(HANDOFF_CPUS),taskset -c $(HANDOFF_CPUS))
HANDOFF_SCRIPT := python3 scripts/handoff.py --set $(HANDOFF_DIR) --release $(HANDOFF_RELEASE)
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

# release 1.2.1: the partition changed in its metal layers, its views, and the top's GDS
# merged again with it; the top's own layout and views stay release 1.2's
FINAL_LINK_ECO ?= $(BUILD)/signoff/mtr_link_eco
FINAL_TOP_ECO ?= $(BUILD)/signoff/mtr_top_eco
HANDOFF_ECO := $(BUILD)/mtr_link_eco
HANDOFF_ECO_VIEWS := $(foreach corner,SS TT FF,$(HANDOFF_ECO)/views/mtr_link_$(corner).lib) \
	$(HANDOFF_ECO)/views/mtr_link.lef $(HANDOFF_ECO)/views/mtr_link.gds
HANDOFF_ECO_FILES := $(foreach name,final.def final.gds final.odb spares.txt eco_gates.txt eco_nets.txt eco_wiring.txt,\
	$(HANDOFF_ECO)/$(name))
HANDOFF_BASE_FILES := $(BUILD)/mtr_link/final.gds $(BUILD)/mtr_link/chains.txt $(BUILD)/mtr_link/views/mtr_link.lef \
	$(BUILD)/mtr_top/final.def $(BUILD)/mtr_top/chains.txt $(BUILD)/mtr_top/views/mtr_top.lef \
	$(foreach corner,SS TT FF,$(BUILD)/mtr_top/views/mtr_top_$(corner).lib)

$(FINAL_LINK_ECO)/report.json: $(HANDOFF_ECO)/final.def $(HANDOFF_ECO)/final.gds $(HANDOFF_ECO)/synth.v
	signoff run signoff/mtr_link_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

$(FINAL_TOP_ECO)/report.json: $(BUILD)/mtr_top/final.def $(BUILD)/mtr_top_eco/final.gds $(BUILD)/mtr_top/synth.v \
		$(HANDOFF_ECO_VIEWS)
	signoff run signoff/mtr_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# The release before the metal-only change gives the abstract, masks and timing that the
# changed partition is compared with.
HANDOFF_BEFORE_LINK ?= $(FINAL_LINK)
HANDOFF_BEFORE_TOP ?= $(FINAL_TOP)
HANDOFF_MASKS = $(HANDOFF_PIN) $(PYTHON_EXE) scripts/compare_masks.py --free M1,V1,M2,V2,M3,V3,M4 \
	--layer-names $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp

ifeq ($(HANDOFF_RELEASE),1.2)
HANDOFF_SIGNOFF_LINK = $(FINAL_LINK)
HANDOFF_SIGNOFF_TOP = $(FINAL_TOP)
HANDOFF_SCAN = $(SCAN_BUILD)
HANDOFF_MBIST = $(MBIST_DIR)
HANDOFF_SIM_TB = $(SIM_TB)

handoff: $(BUILD)/mtr_link/final.gds $(BUILD)/mtr_top/final.gds link-views top-views $(BUILD)/scan/mtr_link_final.v \
		$(BUILD)/scan/mtr_top_final.v $(FINAL_LINK)/report.json $(FINAL_TOP)/report.json
	$(MAKE) handoff-set

else ifeq ($(HANDOFF_RELEASE),1.2.1)
HANDOFF_SIGNOFF_LINK = $(FINAL_LINK_ECO)
HANDOFF_SIGNOFF_TOP = $(FINAL_TOP_ECO)
HANDOFF_SCAN = $(BUILD)/scan-eco
HANDOFF_MBIST = $(CHECKS_BUILD)/mbist-eco
HANDOFF_SIM_TB = $(addprefix $(BUILD)/eco/src/,$(SIM_TB))

# Release 1.2's stages are not made again here: their files must be in the build folder. The
# memory test runs the patched testbench, as sign-off's bench does for this release.
handoff: $(HANDOFF_ECO_FILES) $(HANDOFF_ECO_VIEWS) $(BUILD)/mtr_top_eco/final.gds \
		$(FINAL_LINK_ECO)/report.json $(FINAL_TOP_ECO)/report.json
	$(call need_files,$(HANDOFF_BASE_FILES) $(HANDOFF_BEFORE_LINK)/report.json $(HANDOFF_BEFORE_TOP)/report.json \
		$(HANDOFF_SIM_TB))
	$(MAKE) handoff-set

# The shift runs on the changed layout's netlist, which the scan rules would otherwise write
# from release 1.2's database.
$(BUILD)/scan-eco/mtr_link_final.v: $(HANDOFF_ECO)/final.odb
	$(scan_netlist)

else
$(error HANDOFF_RELEASE is 1.2 or 1.2.1, not $(HANDOFF_RELEASE))
endif

HANDOFF_RUN ?= $(HANDOFF_SIGNOFF_LINK) and $(HANDOFF_SIGNOFF_TOP)
HANDOFF_RUNS = --signoff-link $(HANDOFF_SIGNOFF_LINK) --signoff-top $(HANDOFF_SIGNOFF_TOP)

# The spare check reads each level's plan, chains and layout from one folder a level, so the
# changed partition's are linked into one.
HANDOFF_SPARES = $(if $(filter 1.2,$(HANDOFF_RELEASE)),$(HANDOFF_BUILD),$(HANDOFF_WORK)/spare-build)
define handoff_spare_build
	@mkdir -p $(HANDOFF_SPARES)/mtr_link
	ln -sfn $(abspath $(HANDOFF_BUILD)/mtr_top) $(HANDOFF_SPARES)/mtr_top
	ln -sf $(abspath $(HANDOFF_BUILD)/mtr_link_eco/spares.txt) $(abspath $(HANDOFF_BUILD)/mtr_link/chains.txt) \
		$(abspath $(HANDOFF_BUILD)/mtr_link_eco/final.def) $(HANDOFF_SPARES)/mtr_link
endef

# abstract and masks of the changed partition against release 1.2, and the change's summary
define handoff_eco_steps
	$(HANDOFF_SCRIPT) abstract --before-lef $(HANDOFF_BUILD)/mtr_link/views/mtr_link.lef
	$(HANDOFF_MASKS) --before $(HANDOFF_BUILD)/mtr_link/final.gds --after $(HANDOFF_DIR)/mtr_link/mtr_link.gds \
		--before-label "release 1.2" --after-label "release 1.2.1" --report $(HANDOFF_DIR)/eco/masks.txt
	$(HANDOFF_SCRIPT) eco --build $(HANDOFF_BUILD) $(HANDOFF_RUNS) --before-link $(HANDOFF_BEFORE_LINK) \
		--before-top $(HANDOFF_BEFORE_TOP) --run-label "$(HANDOFF_RUN)"
endef

# The set is made from what the build folder holds and rebuilds nothing of the layouts.
handoff-set:
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(HANDOFF_SCRIPT) collect --build $(HANDOFF_BUILD) $(HANDOFF_RUNS)
	$(if $(filter 1.2,$(HANDOFF_RELEASE)),,$(handoff_spare_build))
	$(HANDOFF_SCRIPT) spares --build $(HANDOFF_SPARES)
	$(if $(filter 1.2,$(HANDOFF_RELEASE)),,$(handoff_eco_steps))
	$(MAKE) -j $(HANDOFF_JOBS) handoff-constraints
	$(HANDOFF_SCRIPT) check-sdc
	$(MAKE) -j $(HANDOFF_JOBS) handoff-readback
	$(HANDOFF_SCRIPT) table --work $(HANDOFF_WORK) $(HANDOFF_RUNS) --run-label "$(HANDOFF_RUN)"
	$(MAKE) scan-sim-link SCAN_BUILD=$(HANDOFF_SCAN) SCAN_LINK_STAGE=final SCAN_LINK_BUILD=$(HANDOFF_BUILD)/mtr_link
	$(MAKE) scan-sim-top SCAN_BUILD=$(HANDOFF_SCAN) SCAN_TOP_STAGE=final SCAN_LINK_STAGE=final \
		SCAN_LINK_BUILD=$(HANDOFF_BUILD)/mtr_link SCAN_TOP_BUILD=$(HANDOFF_BUILD)/mtr_top
	$(MAKE) check-mbist-gates FINAL_LINK_NETLIST=$(HANDOFF_SIGNOFF_LINK)/layout/final.v \
		FINAL_TOP_NETLIST=$(HANDOFF_SIGNOFF_TOP)/layout/final.v MBIST_DIR=$(HANDOFF_MBIST) SIM_TB="$(HANDOFF_SIM_TB)"
	$(HANDOFF_SCRIPT) tests --scan $(HANDOFF_SCAN) --mbist $(HANDOFF_MBIST)
	$(HANDOFF_SCRIPT) tap --source $(HANDOFF_SOURCE) --source-label "$$(git -C $(HANDOFF_SOURCE) rev-parse --short HEAD)"
	$(HANDOFF_SCRIPT) manifest --source $(HANDOFF_SOURCE) --build $(HANDOFF_BUILD) $(HANDOFF_RUNS) \
		--before-link $(HANDOFF_BEFORE_LINK) --before-top $(HANDOFF_BEFORE_TOP) --run-label "$(HANDOFF_RUN)"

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
# netlist lacks, a failed scan run, a layout that is not the one sign-off judged, a top
# with an untied spare input, a partition whose abstract or base layers differ from
# release 1.2's, and a gate table on spares that the plan does not mark used. It needs a set
# made before.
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
	$(call handoff_expect_failure,$(HANDOFF_CASE) table --work $(HANDOFF_SELFTEST)/work $(HANDOFF_RUNS),uncertain,mtr_link func SS: setup)
	$(call handoff_expect_failure,$(HANDOFF_CASE) tap --source tests/cases/handoff_tap,tap,bsr_clock)
	$(call handoff_expect_failure,$(HANDOFF_CASE) tests --scan tests/cases/handoff_scan --mbist none,scan,no SCAN PASS)
	$(call handoff_expect_failure,$(HANDOFF_CASE) collect --build $(HANDOFF_BUILD) --signoff-link tests/cases/handoff_report \
		--signoff-top $(HANDOFF_SIGNOFF_TOP),report,differs from the file that sign-off judged)
	python3 scripts/spares_selftest.py $(HANDOFF_SELFTEST)/spare-cases > $(HANDOFF_SELFTEST)/spare-cases.txt
	@for level in mtr_link:clean mtr_top:untied_input; do \
	  mkdir -p $(HANDOFF_SELFTEST)/spare-build/$${level%:*}; \
	  cp $(HANDOFF_SELFTEST)/spare-cases/$${level#*:}/spares.txt $(HANDOFF_SELFTEST)/spare-cases/$${level#*:}/chains.txt \
	    $(HANDOFF_SELFTEST)/spare-build/$${level%:*}; \
	  cp $(HANDOFF_SELFTEST)/spare-cases/$${level#*:}/layout.def $(HANDOFF_SELFTEST)/spare-build/$${level%:*}/final.def; \
	done
	$(call handoff_expect_failure,$(HANDOFF_CASE) spares --build $(HANDOFF_SELFTEST)/spare-build,spares,the spare check fails on mtr_top)
	sed '0,/DIRECTION INPUT/s//DIRECTION OUTPUT/' $(HANDOFF_BUILD)/mtr_link/views/mtr_link.lef \
		> $(HANDOFF_SELFTEST)/set/mtr_link/mtr_link.lef
	$(call handoff_expect_failure,$(HANDOFF_CASE) abstract --release 1.2.1 \
		--before-lef $(HANDOFF_BUILD)/mtr_link/views/mtr_link.lef,abstract,abstract of mtr_link: changed)
	$(HANDOFF_PIN) $(PYTHON_EXE) scripts/gds_add_shape.py $(HANDOFF_BUILD)/mtr_link/final.gds \
		$(HANDOFF_SELFTEST)/base_layer.gds --layer 2/0 --layer 20/0
	$(call handoff_expect_failure,$(HANDOFF_MASKS) --before $(HANDOFF_BUILD)/mtr_link/final.gds \
		--after $(HANDOFF_SELFTEST)/base_layer.gds --report $(HANDOFF_SELFTEST)/base_layer_masks.rpt,masks,base layers: changed (fin 2/0))
	mkdir -p $(HANDOFF_SELFTEST)/eco-build/mtr_link_eco
	cp $(HANDOFF_BUILD)/mtr_link_eco/eco_*.txt $(HANDOFF_SELFTEST)/eco-build/mtr_link_eco
	cp $(HANDOFF_BUILD)/mtr_link/spares.txt $(HANDOFF_SELFTEST)/eco-build/mtr_link_eco
	$(call handoff_expect_failure,$(HANDOFF_CASE) eco --release 1.2.1 --build $(HANDOFF_SELFTEST)/eco-build,unmarked,disagree on)
	@grep -h 'hand-off\|: changed' $(HANDOFF_SELFTEST)/*.txt
	@echo "hand-off set: 9 broken inputs fail on their fault"
