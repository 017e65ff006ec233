# release 1.2: every level from a clean checkout to GDS, then sign-off and the project's own
# checks; each step runs even when an earlier one fails, and the target fails if any did. The
# partition's floorplan is judged at placement, before its chains exist; check-scan-link
# judges them once stitched. make signoff signs off release 1.2.1 (mk/eco_signoff.mk).
SIGNOFF_JOBS ?= 6
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_ARGS ?=
SIGNOFF_STEPS := \
	"signoff run signoff/mtr_link.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)" \
	"signoff run signoff/mtr_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)" \
	"$(MAKE) check-flat-timing" \
	"$(MAKE) scan-sim-link SCAN_LINK_STAGE=final" \
	"$(MAKE) scan-sim-top SCAN_TOP_STAGE=final SCAN_LINK_STAGE=final" \
	"$(MAKE) check-scan-link check-scan-top" \
	"$(MAKE) check-mbist-gates" \
	"$(MAKE) sim4" \
	"$(MAKE) check-targets" \
	"$(MAKE) check-floorplan-link CHECK_FLOORPLAN='python3 scripts/check_floorplan.py --before-stitch'" \
	"$(MAKE) check-floorplan-top" \
	"$(MAKE) check-over-partitions" \
	"$(MAKE) check-spares" \
	"$(MAKE) report-spare-power" \
	"$(MAKE) check-link-keys"

.PHONY: signoff-1.2 layouts

layouts:
	$(MAKE) link-gds link-views link-equiv
	$(MAKE) top-gds top-views top-links check-power-sources

signoff-1.2: layouts
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
		echo "== $$step"; \
		eval "$$step" || failed="$$failed\n  $$step"; \
	done; \
	if [ -n "$$failed" ]; then printf "failed:$$failed\n"; exit 1; fi
