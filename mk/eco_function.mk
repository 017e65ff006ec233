ECO_LINK_BUILD := $(BUILD)/mtr_link_eco

.PHONY: eco-synth sim-eco sim-eco-one sim4-eco

# The partition's own synthesis rule and key, given the patched copies instead of rtl/, so that
# the script, settings and order of sources are those of build/mtr_link/synth.v.
eco-synth: eco-sources
	@$(MAKE) --no-print-directory $(ECO_LINK_BUILD)/synth.v LINK_BUILD=$(ECO_LINK_BUILD) \
		LINK_RTL="$$(ls $(ECO_SRC)/rtl/lib/*.sv | LC_ALL=C sort | tr '\n' ' ') $$(ls $(ECO_SRC)/rtl/link/*.sv | LC_ALL=C sort | tr '\n' ' ')"
	@grep -Eq '^ *DFF[A-Za-z0-9_]* +\\u_regs\.overflow_seen[$$_ ]' $(ECO_LINK_BUILD)/synth.v \
		|| { echo "no flip-flop named u_regs.overflow_seen in $(ECO_LINK_BUILD)/synth.v"; exit 1; }
	@echo "$(ECO_LINK_BUILD)/synth.v holds $$(grep -E '^ *DFF[A-Za-z0-9_]* +\\u_regs\.overflow_seen[$$_ ]' $(ECO_LINK_BUILD)/synth.v | awk '{print $$1, $$2}')"

# patched testbench on the patched RTL, through make sim's own recipe in a folder of its own;
# tb/link_regs_probe.sv reaches into the RTL and is left out of sign-off's bench
ECO_SIM_DIR := $(BUILD)/sim-eco
ECO_SIM_RTL = $(addprefix $(ECO_SRC)/,$(SIM_RTL))
ECO_SIM_TB = $(addprefix $(ECO_SRC)/,$(SIM_TB)) $(ECO_SRC)/tb/link_regs_probe.sv
ECO_SIM_RUNS = $(SIM_RUNS) \
	+test=flag_choice \
	+test=flag_full \
	+test=flag_flush \
	+test=flag_idle \
	+test=flag_clear \
	+test=flag_clear_loss \
	+test=flag_saturated \
	+test=flag_core_reset \
	+test=flag_first_read \
	+test=flag_hist_read \
	+test=flag_cfg_reset
ECO_SIM_VARS = SIM_DIR=$(ECO_SIM_DIR) SIM_RTL="$(ECO_SIM_RTL)" SIM_TB="$(ECO_SIM_TB)"

sim-eco: eco-sources
	@$(MAKE) --no-print-directory sim $(ECO_SIM_VARS) SIM_RUNS='$(ECO_SIM_RUNS)'

sim-eco-one: eco-sources
	@$(MAKE) --no-print-directory sim-one $(ECO_SIM_VARS) TEST=$(TEST) ARGS='$(ARGS)'

# four-state resets run, in which the probe also fails on an unknown overflow_seen in any link
sim4-eco: eco-sources
	@$(MAKE) --no-print-directory sim4 $(ECO_SIM_VARS)
