# layer XOR of a metal-only respin against the base: make layer-xor XOR_BASE=... XOR_RESPIN=...
PYTHON_EXE ?= python3
XOR_TOP ?= lmm
XOR_DIR ?= $(BUILD_DIR)/checks
XOR_TIMEOUT ?= 3600
XOR_THREADS ?= 3

# The DEF-to-GDS step writes the floorplan's placement blockages (macro halos and
# the channel blockages) on 14/0, which the kit's layer table does not name. It is
# held to the base like every other layer outside the metal stack of the respin.
XOR_EXTRA_LAYERS ?= 14/0=placement.blockage

.PHONY: layer-xor

layer-xor:
	@test -n "$(XOR_BASE)" -a -n "$(XOR_RESPIN)" || { echo "layer-xor: FAIL give XOR_BASE and XOR_RESPIN"; exit 2; }
	@mkdir -p $(XOR_DIR)
	@PDK_ROOT=$(PDK_ROOT) timeout $(XOR_TIMEOUT) $(PYTHON_EXE) $(ROOT)/scripts/layer_xor.py $(XOR_BASE) $(XOR_RESPIN) $(XOR_TOP) --threads $(XOR_THREADS) \
	  $(foreach layer,$(XOR_EXTRA_LAYERS),--extra-layer $(layer)) > $(XOR_DIR)/layer_xor.txt 2>&1; \
	status=$$?; \
	test $$status -ne 124 || echo "layer-xor: FAIL timed out after $(XOR_TIMEOUT) s" >> $(XOR_DIR)/layer_xor.txt; \
	grep -E '^layer-xor: (MISS|FAIL|ok)' $(XOR_DIR)/layer_xor.txt || echo "layer-xor: FAIL did not finish, see $(XOR_DIR)/layer_xor.txt"; \
	test $$status -eq 0 && tail -1 $(XOR_DIR)/layer_xor.txt | grep -q '^layer-xor: ok'
