FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
OPENROAD ?= openroad

# pinned so that runs repeat exactly
NUM_CORES := 12

ROOT := $(CURDIR)
BUILD_DIR := $(ROOT)/build
VIEWS_DIR := $(BUILD_DIR)/views
FLOW_WORK := $(BUILD_DIR)/flow
FLOW_VARIANT ?= base
DESIGN_CONFIG := $(ROOT)/flow/config.mk

VERILOG_FILES ?= $(sort $(wildcard $(ROOT)/rtl/*.v))
SDC_FILE ?= $(ROOT)/constraints/lmm.sdc

RESULTS_DIR := $(FLOW_WORK)/results/sky130hd/lmm/$(FLOW_VARIANT)
REPORTS_DIR := $(FLOW_WORK)/reports/sky130hd/lmm/$(FLOW_VARIANT)
LOG_DIR := $(FLOW_WORK)/logs/sky130hd/lmm/$(FLOW_VARIANT)

# run-time macro views
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_VIEWS := $(foreach macro,$(SRAMS),$(VIEWS_DIR)/$(macro).lef $(VIEWS_DIR)/$(macro).lib)

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(DESIGN_CONFIG) \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES="$(VERILOG_FILES)" \
	SDC_FILE=$(SDC_FILE) \
	LMM_ROOT=$(ROOT) \
	LMM_VIEWS_DIR=$(VIEWS_DIR)

.PHONY: views synth floorplan place count-cells check-floorplan place-image route-image ci-flow ci-flow-checks flow-clean

# views
views: $(SRAM_VIEWS)

$(VIEWS_DIR)/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e '/^ *max_transition *: *0\.04 *; *$$/d' $< > $@.tmp
	! grep -q 'max_transition *: *0\.04' $@.tmp
	mv $@.tmp $@

$(VIEWS_DIR)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	sed -e 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@.tmp
	test $$(grep -c 'ANTENNAGATEAREA 0.06' $@.tmp) -eq $$(grep -c 'DIRECTION INPUT' $<)
	mv $@.tmp $@

# flow stages
synth: views
	$(ORFS) synth

floorplan: views
	$(ORFS) floorplan

place: views
	$(ORFS) place

# logic cells of the synthesized netlist, before scan; never resynthesizes, so the count matches the placed run
count-cells:
	@mkdir -p $(REPORTS_DIR)
	LMM_SYNTH_ODB=$(RESULTS_DIR)/1_synth.odb LMM_COUNT_FILE=$(REPORTS_DIR)/cell_count.txt \
	$(OPENROAD) -exit -no_init $(ROOT)/scripts/count_cells.tcl

PLACED_ODB ?= $(firstword $(wildcard $(RESULTS_DIR)/3_place.odb) $(RESULTS_DIR)/3_3_place_gp.odb)

check-floorplan:
	LMM_ROOT=$(ROOT) LMM_VIEWS_DIR=$(VIEWS_DIR) LMM_PLACED_ODB=$(PLACED_ODB) SDC_FILE=$(SDC_FILE) \
	$(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(ROOT)/scripts/check_floorplan.tcl

place-image:
	LMM_PLACED_ODB=$(PLACED_ODB) LMM_IMAGE=$(REPORTS_DIR)/placement.png QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -exit -no_init -no_splash $(ROOT)/flow/image.tcl

route-image:
	LMM_PLACED_ODB=$(RESULTS_DIR)/6_final.odb LMM_IMAGE=$(REPORTS_DIR)/routed.png LMM_IMAGE_ROUTED=1 QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -exit -no_init -no_splash $(ROOT)/flow/image.tcl

# ci: synthesis through detailed placement
ci-flow: views
	$(ORFS) SKIP_REPORT_METRICS=1 place
	$(MAKE) --no-print-directory count-cells
	$(MAKE) --no-print-directory ci-flow-checks PLACED_ODB=$(RESULTS_DIR)/3_place.odb

# both checks run, and either fails the target
ci-flow-checks:
	status=0; \
	LMM_ROOT=$(ROOT) LMM_VIEWS_DIR=$(VIEWS_DIR) LMM_PLACED_ODB=$(PLACED_ODB) SDC_FILE=$(SDC_FILE) \
	$(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(ROOT)/flow/ci_checks.tcl || status=1; \
	$(MAKE) --no-print-directory check-floorplan PLACED_ODB=$(PLACED_ODB) || status=1; \
	exit $$status

flow-clean:
	rm -rf $(FLOW_WORK)/results/sky130hd/lmm/$(FLOW_VARIANT) $(FLOW_WORK)/logs/sky130hd/lmm/$(FLOW_VARIANT) \
		$(FLOW_WORK)/reports/sky130hd/lmm/$(FLOW_VARIANT) $(FLOW_WORK)/objects/sky130hd/lmm/$(FLOW_VARIANT)

# physical stages from the tree on, in their own variant: make cts grt route finish FLOW_VARIANT=full
# The do- targets leave placement as it stands, because the stock ones would remake it from newer sources.
# Stage metrics are skipped, because own reports follow each stage and the stock report after the tree
# had not ended after two minutes.
PHYSICAL := $(ORFS) SKIP_REPORT_METRICS=1
.PHONY: cts grt route finish gds extract routed-timing clock-report

cts: views
	$(PHYSICAL) do-cts

grt: views
	$(PHYSICAL) do-grt

route: views
	$(PHYSICAL) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

finish: views
	$(PHYSICAL) do-finish
	$(PHYSICAL) do-gds

gds: views
	$(PHYSICAL) do-gds

# routed parasitics with the kit's extraction rules, max for the slow corner and min for the fast one
ROUTED_ODB ?= $(RESULTS_DIR)/6_final.odb
extract:
	for rc in max min; do \
	  LMM_ODB=$(ROUTED_ODB) LMM_RC=$$rc LMM_SPEF=$(RESULTS_DIR)/6_final_$$rc.spef \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(ROOT)/flow/extract.tcl || exit 1; \
	done

# repair round on the routed database, after 'make extract', written as the variant 'repair',
# whose final report and GDS the stock flow then makes: the port clock scan with the
# extracted parasitics, then the round itself
REPAIR_RESULTS := $(FLOW_WORK)/results/sky130hd/lmm/repair
REPAIR_ENV := LMM_ROOT=$(ROOT) LMM_VIEWS_DIR=$(VIEWS_DIR) LMM_STA_IN=$(RESULTS_DIR)/6_final.odb \
	LMM_STA_SPEF_MAX=$(RESULTS_DIR)/6_final_max.spef LMM_STA_SPEF_MIN=$(RESULTS_DIR)/6_final_min.spef \
	LMM_PORT_CLOCKS=$(REPAIR_RESULTS)/port_clocks.txt
.PHONY: repair
repair:
	@mkdir -p $(REPAIR_RESULTS)
	$(REPAIR_ENV) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(ROOT)/flow/port_clocks.tcl
	$(REPAIR_ENV) LMM_REPAIR_OUT=$(REPAIR_RESULTS)/6_1_fill.odb \
	$(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(ROOT)/flow/repair.tcl
	$(MAKE) --no-print-directory FLOW_VARIANT=repair variant-finish

# electrical pass and routing completion on the repair round's database, with its extracted
# parasitics, written as the variant 'final', whose final report and GDS the stock flow then makes
FINAL_RESULTS := $(FLOW_WORK)/results/sky130hd/lmm/final
.PHONY: routes
routes:
	@mkdir -p $(FINAL_RESULTS)
	$(MAKE) --no-print-directory FLOW_VARIANT=repair ROUTED_ODB=$(REPAIR_RESULTS)/6_1_fill.odb extract
	LMM_ROOT=$(ROOT) LMM_VIEWS_DIR=$(VIEWS_DIR) LMM_STA_IN=$(REPAIR_RESULTS)/6_1_fill.odb \
	LMM_STA_SPEF_MAX=$(REPAIR_RESULTS)/6_final_max.spef LMM_STA_SPEF_MIN=$(REPAIR_RESULTS)/6_final_min.spef \
	LMM_REPAIR_OUT=$(FINAL_RESULTS)/6_1_fill.odb \
	$(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(ROOT)/flow/repair_routes.tcl
	$(MAKE) --no-print-directory FLOW_VARIANT=final variant-finish

# the GDS merge reads the DEF that the final report writes, so the two never run side by
# side, even under a parent's -j
variant-finish: views
	$(PHYSICAL) do-6_report
	$(PHYSICAL) do-gds

# slow corner with max RC, fast corner with min RC, in both sign-off modes, one session each;
# PARASITICS=placement takes placement estimates in place of the extracted SPEF
TIMING_ODB ?= $(RESULTS_DIR)/6_final.odb
TIMING_TAG ?= final
PARASITICS ?= spef
routed-timing:
	@mkdir -p $(REPORTS_DIR)
	status=0; jobs=; \
	for mode in func shift; do \
	  for corner in ss_100C_1v60:max ff_n40C_1v95:min; do \
	    if [ "$(PARASITICS)" = spef ]; then export LMM_SPEF=$(RESULTS_DIR)/6_final_$${corner#*:}.spef; fi; \
	    LMM_ROOT=$(ROOT) LMM_VIEWS_DIR=$(VIEWS_DIR) FLOW_HOME=$(FLOW_HOME) LMM_ODB=$(TIMING_ODB) SIGNOFF_MODE=$$mode \
	    LMM_CORNER=$${corner%:*} $(OPENROAD) -exit -no_init -threads 1 $(ROOT)/flow/routed_timing.tcl \
	      > $(REPORTS_DIR)/timing_$(TIMING_TAG)_$${mode}_$${corner%:*}.rpt 2>&1 & \
	    jobs="$$jobs $$!"; \
	  done; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	exit $$status

CLOCK_ODB ?= $(RESULTS_DIR)/4_cts.odb
CLOCK_TAG ?= cts
clock-report:
	@mkdir -p $(REPORTS_DIR)
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  LMM_ROOT=$(ROOT) LMM_VIEWS_DIR=$(VIEWS_DIR) LMM_ODB=$(CLOCK_ODB) LMM_CORNER=$$corner \
	  $(OPENROAD) -exit -no_init $(ROOT)/scripts/clock_report.tcl > $(REPORTS_DIR)/clock_$(CLOCK_TAG)_$$corner.rpt || exit 1; \
	done

# sign-off
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/lmm.toml

.PHONY: bench early signoff ci

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench

early: $(PLACED_ODB)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_ODB)

# the whole flow from a clean checkout, each part kept while its inputs' content is unchanged
PLACE_INPUTS := $(VERILOG_FILES) $(SDC_FILE) $(ROOT)/flow/config.mk $(SRAM_VIEWS) \
	$(addprefix $(ROOT)/flow/,floorplan.tcl pins.tcl scan.tcl macros.tcl taps.tcl pdn.tcl read_registers.tcl read_registers_free.tcl \
	resized.tcl spares.tcl spare_lib.tcl scan_chains.tcl legalize.tcl spare_map.tcl)
PHYSICAL_INPUTS := $(RESULTS_DIR)/place.inputs \
	$(addprefix $(ROOT)/flow/,cts.tcl post_cts.tcl clock_macros.tcl trunk_registers.tcl reset_tree.tcl clock_gates.tcl route.tcl antennas.tcl final.tcl)
STAGE := $(ROOT)/scripts/stage.sh

.PHONY: flow-place flow-physical flow-repair flow-routes

flow-place: views
	$(STAGE) place $(RESULTS_DIR)/3_place.odb $(RESULTS_DIR) $(PLACE_INPUTS) -- \
	  sh -c '$(MAKE) --no-print-directory flow-clean && $(ORFS) SKIP_REPORT_METRICS=1 place'

flow-physical: flow-place
	$(STAGE) physical $(RESULTS_DIR)/6_final.gds $(RESULTS_DIR) $(PHYSICAL_INPUTS) -- \
	  $(MAKE) --no-print-directory cts grt route finish

flow-repair: flow-physical
	$(STAGE) repair $(REPAIR_RESULTS)/6_final.gds $(REPAIR_RESULTS) \
	  $(RESULTS_DIR)/physical.inputs $(addprefix $(ROOT)/flow/,repair.tcl repair_lib.tcl sta_setup.tcl port_clocks.tcl trunk_registers.tcl route.tcl extract.tcl) -- \
	  sh -c '$(MAKE) --no-print-directory extract && $(MAKE) --no-print-directory repair'

flow-routes: flow-repair
	$(STAGE) routes $(FINAL_RESULTS)/6_final.gds $(FINAL_RESULTS) \
	  $(REPAIR_RESULTS)/repair.inputs $(addprefix $(ROOT)/flow/,repair_routes.tcl repair_lib.tcl sta_setup.tcl port_skew.tcl route.tcl extract.tcl) -- \
	  $(MAKE) --no-print-directory routes

# the whole sign-off run: once the base is routed, scripts/signoff_run.sh signs off the base
# and each respin variant one session after another, and builds the respin and runs each
# level's own checks beside those sessions; every part runs, and any miss that
# signoff/pending does not list fails the run. A sign-off session held 11.4 GB, with a DRC
# of 4.1 GB beside it, and two sessions side by side ran out of memory in run respin-10, so
# only one session runs at a time; the respin's routing (under 3 GB in that run), its GDS
# and the own checks fit beside one.
OWN_CHECK := $(ROOT)/scripts/own_check.sh
OWN_CHECKS := scan-shift xcheck spare-check utilization
SIGNOFF_JOBS ?= 8
# --record after a change that moves the main figures, so that each session renews its rows
# of runs/signoff.csv
SIGNOFF_FLAGS ?=
RESPIN_SIGNOFF_JOBS ?= 8
SIGNOFF_RUN_DIR := $(BUILD_DIR)/signoff/run
signoff: flow-routes
	$(ROOT)/scripts/signoff_run.sh $(SIGNOFF_RUN_DIR) $(MAKE)

# the base: its session, then its own checks
.PHONY: signoff-base signoff-session-base signoff-checks-base
signoff-base:
	@status=0; \
	$(MAKE) --no-print-directory signoff-session-base || status=1; \
	$(MAKE) --no-print-directory signoff-checks-base || status=1; \
	exit $$status

signoff-session-base:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-checks-base:
	@status=0; \
	for check in $(OWN_CHECKS); do $(OWN_CHECK) $$check $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# both variants of the respin on the base's final database, each signed off in a session of
# its own, with the layer XOR against the base, the scan shift and the four-state run
RESPIN_SIGNOFF_CONFIG := signoff/lmm_eco.toml
RESPIN_VARIANTS := flag both
.PHONY: respin-build signoff-respin
respin-build:
	@status=0; \
	for variant in $(RESPIN_VARIANTS); do \
	  $(MAKE) --no-print-directory respin-synth RESPIN=$$variant || status=1; \
	done; \
	$(MAKE) --no-print-directory respin || status=1; \
	exit $$status

signoff-respin:
	@status=0; \
	for variant in $(RESPIN_VARIANTS); do \
	  $(MAKE) --no-print-directory signoff-respin-$$variant || status=1; \
	done; \
	exit $$status

# one variant: its session, then its own checks
signoff-respin-%:
	@status=0; \
	$(MAKE) --no-print-directory signoff-session-respin-$* || status=1; \
	$(MAKE) --no-print-directory signoff-checks-respin-$* || status=1; \
	exit $$status

signoff-session-respin-%:
	@mkdir -p $(BUILD_DIR)/signoff
	@status=0; \
	$(SIGNOFF) run $(RESPIN_SIGNOFF_CONFIG) -D variant=$* -j $(RESPIN_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  --out $(BUILD_DIR)/signoff/lmm_eco-$* > $(BUILD_DIR)/signoff/lmm_eco-$*.log 2>&1 || status=1; \
	tail -1 $(BUILD_DIR)/signoff/lmm_eco-$*.log; \
	exit $$status

# the layer XOR against the base, the scan shift and the four-state run of one variant
signoff-checks-respin-%:
	@status=0; \
	results=$(FLOW_WORK)/results/sky130hd/lmm/respin_$*; \
	$(OWN_CHECK) layer-xor-$* $(MAKE) --no-print-directory layer-xor XOR_DIR=$(CHECKS_DIR)/respin_$* \
	  XOR_BASE=$(FINAL_RESULTS)/6_final.gds XOR_RESPIN=$$results/6_final.gds || status=1; \
	$(OWN_CHECK) scan-shift-$* $(MAKE) --no-print-directory scan-shift SCAN_ODB=$$results/6_final.odb \
	  SCAN_DIR=$(CHECKS_DIR)/respin_$*/scan || status=1; \
	$(OWN_CHECK) xcheck-$* $(MAKE) --no-print-directory xcheck XCHECK_DIR=$(CHECKS_DIR)/respin_$*/xcheck \
	  VERILOG_FILES="$(patsubst $(ROOT)/rtl/%,$(ROOT)/build/respin/$*/rtl/%,$(VERILOG_FILES))" || status=1; \
	exit $$status

# continuous integration: sources and bench, the flow through detailed placement with
# its checks, and the early sign-off of the placed block; every part runs, any fails it
ci:
	@passed=0; failed=0; \
	for part in "$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage" "$(MAKE) --no-print-directory ci-flow" "$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(RESULTS_DIR)/3_place.odb"; do \
	  echo "== $$part"; \
	  if $$part; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$part"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# own checks of the final database and netlist
include checks.mk

# hand-off views and the layer XOR of a respin
include handoff.mk
include xor.mk
include respin_sources.mk
include respin.mk

# the bench at another lane count, on a copy of the RTL whose top-level LANES default is changed:
# make bench-lanes LANES=6. Sign-off builds two lanes only. The clock gate cell is modelled by its
# Liberty function, as in sign-off's bench. Each run is given +lanes, and a run that fails, crashes or
# does not end fails the target.
LANES ?= 6
LANES_RTL ?= $(VERILOG_FILES)
LANES_DIR := $(BUILD_DIR)/lanes/$(LANES)
LANES_RUNS ?= test=workload test=closed_loop test=handoff,then=late_inputs test=table_miss,then=handoff_chain \
	test=ring_collide test=pivots test=backpressure test=forward,then=reset_restart \
	test=reset_engine,then=reset_access test=reset_ring test=reset_both,verilator+rand+reset+2,verilator+seed+5 \
	test=track_ends,then=handoff_wait
.PHONY: bench-lanes

bench-lanes: $(SRAM_MODELS)
	rm -rf $(LANES_DIR)
	mkdir -p $(LANES_DIR)/rtl $(LANES_DIR)/logs
	cp $(LANES_RTL) $(LANES_DIR)/rtl/
	sed -i -e 's/^\( *parameter *LANES *= *\)[0-9]*,$$/\1$(LANES),/' $(LANES_DIR)/rtl/lmm.v
	test $$(grep -c '^ *parameter *LANES *= *$(LANES),$$' $(LANES_DIR)/rtl/lmm.v) -eq 1
	printf '%s\n' 'module sky130_fd_sc_hd__sdlclkp_4 (input wire CLK, input wire GATE, input wire SCE, output wire GCLK);' \
	  '  logic enable;' '  always_latch if (!CLK) enable = GATE | SCE;' '  assign GCLK = CLK & enable;' 'endmodule' \
	  > $(LANES_DIR)/clock_gate_cell.v
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
	  --build-jobs 2 --MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module lmm_tb --Mdir $(LANES_DIR)/obj -o bench \
	  $(SRAM_MODELS) $(LANES_DIR)/clock_gate_cell.v $(addprefix $(LANES_DIR)/rtl/,$(notdir $(LANES_RTL))) \
	  $(ROOT)/model/lmm_model.sv $(ROOT)/tb/lmm_tb.sv > $(LANES_DIR)/build.log 2>&1 \
	  || { tail -20 $(LANES_DIR)/build.log; exit 1; }
	@status=0; \
	for run in $(LANES_RUNS); do \
	  log=$(LANES_DIR)/logs/$$run.log; \
	  timeout 600 $(LANES_DIR)/obj/bench +verilator+seed+1 $$(echo "+$$run" | sed 's/,/ +/g') +lanes=$(LANES) \
	    +period_ns=12 > $$log 2>&1; code=$$?; \
	  last=$$(grep -v '^- \|^$$' $$log | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	    echo "pass $$run"; \
	  else \
	    echo "FAIL $$run (exit $$code): $$last"; status=1; \
	  fi; \
	done; \
	exit $$status
