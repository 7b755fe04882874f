# hand-off views for chip integration
HANDOFF_VARIANT ?= final
HANDOFF_RESULTS := $(FLOW_WORK)/results/sky130hd/lmm/$(HANDOFF_VARIANT)
HANDOFF_ODB := $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_DIR := $(BUILD_DIR)/handoff/$(HANDOFF_VARIANT)
HANDOFF_LOGS := $(HANDOFF_DIR)/logs

# one thread a session, so that the three corners can run side by side
HANDOFF_OPENROAD := $(OPENROAD) -exit -no_init -threads 1
HANDOFF_ENV := LMM_ROOT=$(ROOT) LMM_VIEWS_DIR=$(VIEWS_DIR) FLOW_HOME=$(FLOW_HOME) LMM_ODB=$(HANDOFF_ODB)

# Liberty corner and the extraction rules that go with it
HANDOFF_CORNERS := ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80
rc_ss_100C_1v60 := max
rc_ff_n40C_1v95 := min
rc_tt_025C_1v80 := nom

HANDOFF_SPEF := $(foreach rc,max min nom,$(HANDOFF_DIR)/lmm_$(rc).spef)
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lmm_$(corner).lib)
HANDOFF_SDC := $(HANDOFF_DIR)/lmm_func.sdc $(HANDOFF_DIR)/lmm_shift.sdc
HANDOFF_VIEWS := $(HANDOFF_DIR)/lmm.gds $(HANDOFF_DIR)/lmm.lef $(HANDOFF_DIR)/lmm.v $(HANDOFF_DIR)/lmm_lvs.v \
	$(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_LIBS)

.PHONY: handoff handoff-views handoff-check
.SECONDARY: $(HANDOFF_DIR)/model/lmm_func.sdc

handoff: handoff-check

handoff-views: $(HANDOFF_VIEWS)

$(HANDOFF_DIR)/lmm.gds: $(HANDOFF_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@.tmp
	mv $@.tmp $@

$(HANDOFF_DIR)/lmm.lef: $(HANDOFF_ODB) $(ROOT)/flow/handoff_lef.tcl
	@mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_ENV) LMM_LEF=$@.tmp $(HANDOFF_OPENROAD) $(ROOT)/flow/handoff_lef.tcl > $(HANDOFF_LOGS)/lef.log 2>&1
	mv $@.tmp $@

# netlists: logic cells only, and with every cell and the supplies for LVS
$(HANDOFF_DIR)/lmm.v $(HANDOFF_DIR)/lmm_lvs.v $(HANDOFF_DIR)/check/ports.txt &: $(HANDOFF_ODB) $(ROOT)/flow/handoff_netlist.tcl
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_DIR)/check
	$(HANDOFF_ENV) LMM_NETLIST=$(HANDOFF_DIR)/lmm.v.tmp LMM_LVS_NETLIST=$(HANDOFF_DIR)/lmm_lvs.v.tmp LMM_PORTS=$(HANDOFF_DIR)/check/ports.txt \
	$(HANDOFF_OPENROAD) $(ROOT)/flow/handoff_netlist.tcl > $(HANDOFF_LOGS)/netlist.log 2>&1
	mv $(HANDOFF_DIR)/lmm.v.tmp $(HANDOFF_DIR)/lmm.v
	mv $(HANDOFF_DIR)/lmm_lvs.v.tmp $(HANDOFF_DIR)/lmm_lvs.v

# parasitics as 'make extract' writes them
$(HANDOFF_DIR)/lmm_%.spef: $(HANDOFF_ODB) $(ROOT)/flow/extract.tcl
	@mkdir -p $(HANDOFF_LOGS)
	LMM_ODB=$(HANDOFF_ODB) LMM_RC=$* LMM_SPEF=$@.tmp \
	$(HANDOFF_OPENROAD) $(ROOT)/flow/extract.tcl > $(HANDOFF_LOGS)/extract_$*.log 2>&1
	mv $@.tmp $@

# constraints of each sign-off mode, resolved against the routed tree
$(HANDOFF_DIR)/lmm_%.sdc: $(HANDOFF_ODB) $(SDC_FILE) $(ROOT)/flow/handoff_sdc.tcl $(SRAM_VIEWS)
	@mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_ENV) SIGNOFF_MODE=$* LMM_SDC_OUT=$@.tmp $(HANDOFF_OPENROAD) $(ROOT)/flow/handoff_sdc.tcl \
	  > $(HANDOFF_LOGS)/sdc_$*.log 2>&1
	mv $@.tmp $@

# The model is characterized from the functional SDC with no driving cell on the clock ports,
# because the integrator's own clock tree drives them.
$(HANDOFF_DIR)/model/lmm_func.sdc: $(SDC_FILE)
	@mkdir -p $(@D)
	sed -e 's/^\(set_driving_cell .*\)\[all_inputs\]$$/\1[all_inputs -no_clocks]/' $< > $@.tmp
	test $$(grep -c '^set_driving_cell .*\[all_inputs -no_clocks\]$$' $@.tmp) -eq 1
	test $$(grep -c 'set_driving_cell' $@.tmp) -eq 1
	mv $@.tmp $@

# one corner a session, because with several corners loaded the fast model takes the
# slow corner's clock-to-output delays
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(HANDOFF_DIR)/lmm_$(corner).lib: $(HANDOFF_DIR)/lmm_$(rc_$(corner)).spef))
$(HANDOFF_DIR)/lmm_%.lib: $(HANDOFF_ODB) $(HANDOFF_DIR)/model/lmm_func.sdc $(ROOT)/flow/handoff_lib.tcl $(SRAM_VIEWS)
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_DIR)/check
	$(HANDOFF_ENV) SIGNOFF_MODE=func LMM_CORNER=$* LMM_SDC=$(HANDOFF_DIR)/model/lmm_func.sdc \
	LMM_SPEF=$(HANDOFF_DIR)/lmm_$(rc_$*).spef LMM_LIB_OUT=$@.tmp LMM_PORT_REPORT=$(HANDOFF_DIR)/check/model_$*.txt \
	$(HANDOFF_OPENROAD) $(ROOT)/flow/handoff_lib.tcl > $(HANDOFF_LOGS)/lib_$*.log 2>&1
	mv $@.tmp $@

# the routed block at each corner with the sign-off constraints, for the model check
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(HANDOFF_DIR)/check/routed_$(corner).txt: $(HANDOFF_DIR)/lmm_$(rc_$(corner)).spef))
$(HANDOFF_DIR)/check/routed_%.txt: $(HANDOFF_ODB) $(SDC_FILE) $(ROOT)/flow/handoff_routed.tcl $(ROOT)/flow/handoff_ports.tcl $(SRAM_VIEWS)
	@mkdir -p $(HANDOFF_LOGS) $(@D)
	$(HANDOFF_ENV) SIGNOFF_MODE=func LMM_CORNER=$* LMM_SPEF=$(HANDOFF_DIR)/lmm_$(rc_$*).spef LMM_PORT_REPORT=$@.tmp \
	$(HANDOFF_OPENROAD) $(ROOT)/flow/handoff_routed.tcl > $(HANDOFF_LOGS)/routed_$*.log 2>&1
	mv $@.tmp $@

# every view against the database and the routed timing; any FAIL line fails the target
HANDOFF_PYTHON ?= $(PYTHON_EXE)
handoff-check: $(HANDOFF_VIEWS) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/check/routed_$(corner).txt)
	$(HANDOFF_PYTHON) $(ROOT)/flow/handoff_check.py $(HANDOFF_DIR) --gds-source $(HANDOFF_RESULTS)/6_final.gds \
	  --corners $(HANDOFF_CORNERS) --openroad $(OPENROAD) --report $(HANDOFF_DIR)/check/report.txt

# The checks on views with known faults, each of which must fail: in the LEF a signal pin
# and VDD dropped, the size changed, one pin moved off the edge, the met2 obstructions
# dropped and the x=0 pins buried; a pin renamed and VDD dropped in the tt model; the slow
# model standing in for the fast one (what a session with both corners gives); the
# netlists swapped; the modes' SDCs swapped; equal parasitics at both corners; and a GDS
# that is not one.
HANDOFF_PROBE := $(BUILD_DIR)/handoff/$(HANDOFF_VARIANT)-probe
HANDOFF_PROBE_FAILS := lef-size lef-pins lef-pin-edges lef-supplies lef-obstructions lef-pin-access \
	lib-tt_025C_1v80-pins lib-tt_025C_1v80-supplies lib-ff_n40C_1v95-figures lib-corner-order \
	netlist netlist-lvs sdc-func sdc-shift spef-corners gds
.PHONY: handoff-check-probe
handoff-check-probe: $(HANDOFF_VIEWS) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/check/routed_$(corner).txt)
	rm -rf $(HANDOFF_PROBE)
	mkdir -p $(HANDOFF_PROBE)/check
	for view in $(notdir $(HANDOFF_VIEWS)); do ln -s $(HANDOFF_DIR)/$$view $(HANDOFF_PROBE)/$$view; done
	for record in $(addprefix $(HANDOFF_DIR)/check/,ports.txt model_*.txt routed_*.txt); do \
	  ln -s $$record $(HANDOFF_PROBE)/check/; done
	cd $(HANDOFF_PROBE) && rm lmm.lef lmm_tt_025C_1v80.lib lmm_ff_n40C_1v95.lib lmm.v lmm_lvs.v \
	  lmm_func.sdc lmm_shift.sdc lmm_min.spef lmm.gds
	sed -e '/^  PIN mech_thrust_valid$$/,/^  END mech_thrust_valid$$/d' -e '/^  PIN VDD$$/,/^  END VDD$$/d' \
	  -e 's/^  SIZE 2740 BY 2740 ;$$/  SIZE 2740 BY 2750 ;/' \
	  -e 's/RECT  1389.75 1368.8 1390.03 1370 ;/RECT  1389.75 1300 1390.03 1301.2 ;/' \
	  -e '/^    LAYER met2 ;$$/,/^    LAYER met3 ;$$/{/LAYER met3/!d}' \
	  -e 's/^  OBS$$/  OBS\n    LAYER met3 ;\n     RECT  0 0 5 2740 ;/' $(HANDOFF_DIR)/lmm.lef > $(HANDOFF_PROBE)/lmm.lef
	sed -e 's/pin("mech_thrust_valid")/pin("mech_thrust_valid_probe")/' -e '/^    pg_pin("VDD") {$$/,/^    }$$/d' \
	  $(HANDOFF_DIR)/lmm_tt_025C_1v80.lib > $(HANDOFF_PROBE)/lmm_tt_025C_1v80.lib
	cd $(HANDOFF_PROBE) && ln -s $(HANDOFF_DIR)/lmm_ss_100C_1v60.lib lmm_ff_n40C_1v95.lib && \
	  ln -s $(HANDOFF_DIR)/lmm_lvs.v lmm.v && ln -s $(HANDOFF_DIR)/lmm.v lmm_lvs.v && \
	  ln -s $(HANDOFF_DIR)/lmm_func.sdc lmm_shift.sdc && ln -s $(HANDOFF_DIR)/lmm_shift.sdc lmm_func.sdc && \
	  ln -s $(HANDOFF_DIR)/lmm_max.spef lmm_min.spef && ln -s $(HANDOFF_DIR)/lmm.lef lmm.gds
	! $(HANDOFF_PYTHON) $(ROOT)/flow/handoff_check.py $(HANDOFF_PROBE) --gds-source $(HANDOFF_RESULTS)/6_final.gds \
	  --corners $(HANDOFF_CORNERS) --openroad $(OPENROAD) --report $(HANDOFF_PROBE)/check/report.txt > /dev/null
	status=0; for check in $(HANDOFF_PROBE_FAILS); do \
	  if grep -q "^FAIL $$check:" $(HANDOFF_PROBE)/check/report.txt; then echo "probe: $$check fails as it must"; \
	  else echo "probe: $$check does not fail"; status=1; fi; \
	done; exit $$status
