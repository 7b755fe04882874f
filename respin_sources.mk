# patched sources of the metal-only respin: make respin-sources RESPIN=both|flag
ROOT ?= $(CURDIR)
RESPIN ?= both
RESPIN_DIR := build/respin/$(RESPIN)

# handoff_overrun alone, or with the pivot clamp; each change brings its tests
RESPIN_PATCHES_flag := $(sort $(wildcard $(ROOT)/eco/handoff_overrun*.patch))
RESPIN_PATCHES_both := $(RESPIN_PATCHES_flag) $(sort $(wildcard $(ROOT)/eco/pivot_clamp*.patch))
RESPIN_PATCHES := $(RESPIN_PATCHES_$(RESPIN))

.PHONY: respin-sources respin-synth

# --fuzz=0 and --batch make a hunk that does not match fail the target, and a
# leftover .rej fails it too
respin-sources:
	@test -n "$(RESPIN_PATCHES)" || { echo "respin-sources: RESPIN must be both or flag"; exit 2; }
	rm -rf $(ROOT)/$(RESPIN_DIR)
	mkdir -p $(ROOT)/$(RESPIN_DIR)
	cp -R $(ROOT)/rtl $(ROOT)/tb $(ROOT)/model $(ROOT)/$(RESPIN_DIR)/
	set -e; for file in $(RESPIN_PATCHES); do \
	  echo "applying $$(basename $$file)"; \
	  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $(ROOT)/$(RESPIN_DIR) -i $$file; \
	done
	test -z "$$(find $(ROOT)/$(RESPIN_DIR) -name '*.rej' -o -name '*.orig')"
	sed -e 's#"\(rtl\|tb\|model\)/#"$(RESPIN_DIR)/\1/#' $(ROOT)/design.json > $(ROOT)/$(RESPIN_DIR)/design.json
	test $$(grep -c '"$(RESPIN_DIR)/' $(ROOT)/$(RESPIN_DIR)/design.json) -eq $$(grep -c '"\(rtl\|tb\|model\)/' $(ROOT)/design.json)

# netlist of the patched RTL for the sign-off's equivalence, by the base's synthesis into
# variant respin_$(RESPIN): make respin-synth RESPIN=both|flag. Stock synthesis writes only
# the 1_* files, mem.json and clock_period.txt, so the routed files of 'make respin' stay.
RESPIN_NETLIST = $(FLOW_WORK)/results/sky130hd/lmm/respin_$(RESPIN)/1_2_yosys.v

respin-synth: respin-sources
	$(MAKE) --no-print-directory synth FLOW_VARIANT=respin_$(RESPIN) \
	  VERILOG_FILES="$(patsubst $(ROOT)/rtl/%,$(ROOT)/$(RESPIN_DIR)/rtl/%,$(VERILOG_FILES))"
	test -s $(RESPIN_NETLIST) && test $(RESPIN_NETLIST) -nt $(ROOT)/$(RESPIN_DIR)/design.json \
	  || { echo "respin-synth: no netlist newer than the patched sources at $(RESPIN_NETLIST)"; exit 1; }
