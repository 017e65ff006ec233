ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_COPIED := rtl tb model
ECO_ORIGINALS := $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' | LC_ALL=C sort)
ECO_PATCHES := $(shell find eco -name '*.patch' | LC_ALL=C sort)

.PHONY: eco-sources

eco-sources: $(ECO_DIR)/sources.ok

$(ECO_DIR)/sources.key: $(ECO_ORIGINALS) $(ECO_PATCHES) FORCE
	$(link_key)

# Fuzz is off, so a patch whose context has moved fails here instead of landing on
# the wrong lines. The mark is left only when every patch applied.
$(ECO_DIR)/sources.ok: $(ECO_DIR)/sources.key
	@rm -rf $(ECO_SRC) $@
	@mkdir -p $(ECO_SRC)
	@cp -a $(ECO_COPIED) $(ECO_SRC)/
	@[ -n "$(ECO_PATCHES)" ] || { echo "no patches under eco/"; exit 1; }
	@for patch in $(ECO_PATCHES); do \
		if ! patch -d $(ECO_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - \
			< $$patch > $(ECO_DIR)/patch.log 2>&1; then \
			echo "$$patch does not apply to the copy in $(ECO_SRC):"; cat $(ECO_DIR)/patch.log; exit 1; \
		fi; \
		echo "applied $$patch"; \
	done
	@cp $< $@
