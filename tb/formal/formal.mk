# Formal proof of the pattern count engine, with its planted faults

FORMAL_DIR     := $(BUILD)/formal
FORMAL_TIMEOUT ?= 150

.PHONY: formal
formal:
	$(PYTHON) tb/formal/run_formal.py --build $(FORMAL_DIR) --timeout $(FORMAL_TIMEOUT)
