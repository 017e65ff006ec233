ECO_LINK_BUILD := $(BUILD)/mtr_link_eco

.PHONY: eco-synth sim-eco sim4-eco

# The partition's own synthesis rule and key, given the patched copies instead of rtl/, so that
# the script, settings and order of sources are those of build/mtr_link/synth.v.
eco-synth: eco-sources
	@$(MAKE) --no-print-directory $(ECO_LINK_BUILD)/synth.v LINK_BUILD=$(ECO_LINK_BUILD) \
		LINK_RTL="$$(ls $(ECO_SRC)/rtl/lib/*.sv | LC_ALL=C sort | tr '\n' ' ') $$(ls $(ECO_SRC)/rtl/link/*.sv | LC_ALL=C sort | tr '\n' ' ')"
	@grep -Eq '^ *DFF[A-Za-z0-9_]* +\\u_regs\.overflow_seen[$$_ ]' $(ECO_LINK_BUILD)/synth.v \
		|| { echo "no flip-flop named u_regs.overflow_seen in $(ECO_LINK_BUILD)/synth.v"; exit 1; }
	@echo "$(ECO_LINK_BUILD)/synth.v holds $$(grep -E '^ *DFF[A-Za-z0-9_]* +\\u_regs\.overflow_seen[$$_ ]' $(ECO_LINK_BUILD)/synth.v | awk '{print $$1, $$2}')"
