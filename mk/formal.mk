FORMAL_DIR := $(BUILD)/formal
FORMAL_CPUS ?= 11-14
FORMAL_PIN = $(if $(FORMAL_CPUS),taskset -c $(FORMAL_CPUS))

.PHONY: prove-survivors prove-survivors-selftest

# equivalence of the surviving mutants, each made afresh from the committed RTL
prove-survivors:
	@mkdir -p $(FORMAL_DIR)
	$(FORMAL_PIN) python3 tests/formal/survivors.py --out $(FORMAL_DIR)

# the same proofs on changes that are not equivalent, each of which must fail
prove-survivors-selftest:
	@mkdir -p $(FORMAL_DIR)
	$(FORMAL_PIN) python3 tests/formal/survivors.py --out $(FORMAL_DIR) --broken
