# region of release 1.2.1's metal-only change: link_regs, the spares it took and its new wiring
LINK_ECO_TITLE ?= Partition around link_regs after the metal-only change of release 1.2.1
LINK_ECO_WINDOW ?= 24,108,64,164
LINK_ECO_INPUTS = --base $(BUILD)/mtr_link/final.def --changed $(BUILD)/mtr_link_eco/final.def \
	--nets $(BUILD)/mtr_link_eco/eco_nets.txt --plan $(BUILD)/mtr_link_eco/spares.txt

.PHONY: link-eco-picture

# The layouts are read as they stand and are not prerequisites, so that drawing the picture
# never starts a rebuild of release 1.2's partition or of the change. A missing input fails the script.
link-eco-picture:
	$(LINK_PIN) python3 scripts/eco_picture.py $(LINK_ECO_INPUTS) \
		$(foreach lef,$(filter-out %/asap7_tech_1x_201209.lef,$(LINK_LEFS)),--lef $(lef)) \
		--mark 'u_fifo\.overflow_add' "u_fifo overflow_add registers" --window $(LINK_ECO_WINDOW) --width 900 \
		--image doc/images/mtr_link_eco.png --title "$(LINK_ECO_TITLE)"
