# own checks of the final database and netlist
CHECKS_DIR := $(BUILD_DIR)/checks
CHECK_OPENROAD := $(OPENROAD) -exit -no_init -threads 2
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
FINAL_VARIANT ?= final
FINAL_ODB := $(FLOW_WORK)/results/sky130hd/lmm/$(FINAL_VARIANT)/6_final.odb
SRAM_MODELS := $(foreach macro,$(SRAMS),$(CHECKS_DIR)/models/$(macro).v)

.PHONY: scan-shift xcheck spare-check utilization

# Icarus cannot bind the SRAM model's memory before its declaration, so the
# declaration moves to the top of a run-time copy; VERBOSE = 0 drops the access log.
$(CHECKS_DIR)/models/%.v: $(SRAM_DIR)/verilog/%.v
	@mkdir -p $(@D)
	@sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
	    -e 's/^\( *\)reg  csb0_reg;/\1reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];\n&/' \
	    -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@.tmp
	@test $$(grep -c 'mem \[0:RAM_DEPTH-1\]' $@.tmp) -eq 1 && grep -q 'VERBOSE = 0' $@.tmp
	@mv $@.tmp $@

# scan shift through every chain of the final netlist
SCAN_ODB ?= $(FINAL_ODB)
SCAN_DIR ?= $(CHECKS_DIR)/scan
scan-shift: $(SRAM_MODELS)
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_DIR)/lmm_final.v $(SCAN_DIR)/chains.hex $(SCAN_DIR)/chains.txt $(SCAN_DIR)/scan.vvp $(SCAN_DIR)/sim.log
	@LMM_ODB=$(SCAN_ODB) LMM_OUT=$(SCAN_DIR) $(CHECK_OPENROAD) $(ROOT)/scripts/scan_trace.tcl > $(SCAN_DIR)/trace.log 2>&1; \
	trace=$$?; \
	iverilog -g2005 -DFUNCTIONAL -DUNIT_DELAY=#1 -s lmm_scan_tb -o $(SCAN_DIR)/scan.vvp $(ROOT)/tb/lmm_scan_tb.v \
	  $(SCAN_DIR)/lmm_final.v $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v $(SRAM_MODELS) > $(SCAN_DIR)/compile.log 2>&1 && \
	(cd $(SCAN_DIR) && vvp -n scan.vvp > sim.log 2>&1); \
	{ echo "scan shift on $(SCAN_ODB)"; cat $(SCAN_DIR)/chains.txt; grep -E '^(chain|scan-shift)' $(SCAN_DIR)/sim.log; } > $(SCAN_DIR)/report.txt 2>&1; \
	summary=$$(grep '^scan-shift: ' $(SCAN_DIR)/sim.log | tail -1); \
	echo "$$(grep '^scan-trace: ' $(SCAN_DIR)/trace.log || echo 'scan-trace: did not finish'); $${summary:-scan-shift: simulation did not finish}"; \
	test $$trace -eq 0 && echo "$$summary" | grep -q '^scan-shift: 0 of 20 chains miss'

# four-state run of the RTL from reset: no control output unknown
XCHECK_DIR ?= $(CHECKS_DIR)/xcheck
xcheck: $(SRAM_MODELS)
	@mkdir -p $(XCHECK_DIR)
	@rm -f $(XCHECK_DIR)/xcheck.vvp $(XCHECK_DIR)/report.txt
	@iverilog -g2005 -DFUNCTIONAL -DUNIT_DELAY= -s lmm_xcheck -o $(XCHECK_DIR)/xcheck.vvp $(ROOT)/tb/lmm_xcheck.v $(VERILOG_FILES) \
	  $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v $(SRAM_MODELS) \
	  > $(XCHECK_DIR)/compile.log 2>&1 && \
	vvp -n $(XCHECK_DIR)/xcheck.vvp > $(XCHECK_DIR)/report.txt 2>&1; \
	summary=$$(grep '^xcheck: ' $(XCHECK_DIR)/report.txt | tail -1); \
	echo "$${summary:-xcheck: simulation did not finish, see $(XCHECK_DIR)}"; \
	echo "$$summary" | grep -q '^xcheck: 0 unknown'

# spare coverage and share on the final database
SPARE_ODB ?= $(FINAL_ODB)
spare-check:
	@mkdir -p $(CHECKS_DIR)
	@LMM_ROOT=$(ROOT) LMM_ODB=$(SPARE_ODB) $(CHECK_OPENROAD) $(ROOT)/scripts/spare_check.tcl > $(CHECKS_DIR)/spare_check.txt 2>&1; \
	status=$$?; \
	grep '^spare-check: ' $(CHECKS_DIR)/spare_check.txt || echo "spare-check: did not finish, see $(CHECKS_DIR)/spare_check.txt"; \
	exit $$status

# utilization over the L-shaped core of the final database
UTILIZATION_ODB ?= $(FINAL_ODB)
utilization:
	@mkdir -p $(CHECKS_DIR)
	@LMM_ROOT=$(ROOT) LMM_ODB=$(UTILIZATION_ODB) $(CHECK_OPENROAD) $(ROOT)/scripts/utilization.tcl > $(CHECKS_DIR)/utilization.txt 2>&1; \
	status=$$?; \
	grep '^utilization: ' $(CHECKS_DIR)/utilization.txt || echo "utilization: did not finish, see $(CHECKS_DIR)/utilization.txt"; \
	exit $$status
