SYNTH := gatesyn
PNR := laypnr
SIM4 := poppy
EQUIV := eqcheck

TOOL_THREADS ?= $(THREADS)

# synthesis runs its own Tcl script: level, output folder, threads, then the sources
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# place and route takes OpenROAD scripts and ends with them
PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(TOOL_THREADS)
PNR_HOOKS := tools/hooks

# four-state simulation, called with a file list, the top module and plusargs
SIM4_SEED ?= 1
SIM4_RUN = $(SIM4) sim -f $(1) --top $(2) --seed $(SIM4_SEED) $(3)

# equivalence of a layout's netlist with the RTL: top, netlist, folder, stages, threads, sources
EQUIV_SCRIPT := tools/equiv.sh

# the four tools must be installed
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH) $(PNR) $(SIM4) $(EQUIV); do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
