# Metal-only respin on the signed-off base (variant final): variant respin_flag carries the
# handoff_overrun flag alone, and respin_both adds the pivot clamp to it, so the flag's wiring is
# the same in both. Each variant then gets the stock final report and GDS.
RESPIN_BASE ?= $(FLOW_WORK)/results/sky130hd/lmm/final
RESPIN_FLAG ?= respin_flag
RESPIN_BOTH ?= respin_both
# largest distance, in um, from a gate's logic to the spare cell that it takes. Every logic
# cell has a group within 60 um, but a change can need more of one cell type than the
# nearest groups hold once cells with blocked pins are barred: on clean-9's base the flag's
# clear gate found no free nor2_1 within 60 um. Sign-off judges the longer wires' timing.
RESPIN_REACH ?= 90
RESPIN_FLAG_DIR = $(FLOW_WORK)/results/sky130hd/lmm/$(RESPIN_FLAG)
RESPIN_BOTH_DIR = $(FLOW_WORK)/results/sky130hd/lmm/$(RESPIN_BOTH)
RESPIN_REPORTS = $(FLOW_WORK)/reports/sky130hd/lmm
RESPIN_ENV = LMM_ROOT=$(ROOT) LMM_RESPIN_REACH=$(RESPIN_REACH)
RESPIN_SCRIPTS = $(addprefix $(ROOT)/flow/,respin_lib.tcl respin_access.py respin_route.py respin_route.tcl route.tcl)
RESPIN_LEFS = $(PLATFORM_LEF_DIR)/sky130_fd_sc_hd.tlef $(PLATFORM_LEF_DIR)/sky130_fd_sc_hd_merged.lef \
  $(foreach macro,$(SRAMS),$(VIEWS_DIR)/$(macro).lef)
PLATFORM_LEF_DIR = $(FLOW_HOME)/platforms/sky130hd/lef
# attempts of a change: spare cells and pins at the violations of one attempt, of routing, of
# li1 or of the routed check, are barred from the next. On clean-13's base the flag routed
# clean only at its fourth attempt, and then broke the antenna rule, so two more are allowed.
RESPIN_ATTEMPTS ?= 6

# A change ($(1), a script under flow/) on the database $(2), routed and checked as $(3). Its
# files are $(4).*. Spare pins with no place for a via are barred first (respin_access.py);
# each attempt then makes the change, routes its nets with every other net held
# (respin_route.py), splices the wiring in and checks the routed database in a session of
# its own (respin_route.tcl), which writes $(3) only without violations. An attempt whose
# routing leaves violations, or draws li1 beyond the base's, bars the spare cells and pins
# at them; an antenna violation on a net of the change bars every spare cell of the change
# on that net, and a held net that a short meets at a pin of the changed logic is routed
# again with the change ($(4).freed).
define respin_change
	$(RESPIN_ENV) LMM_RESPIN_IN=$(2) LMM_RESPIN_BLOCKED=$(4).blocked \
	$(OPENROAD) -python -exit $(ROOT)/flow/respin_access.py
	set -e; export $(RESPIN_ENV) LMM_RESPIN_BLOCKED=$(4).blocked LMM_RESPIN_NETS=$(4).nets \
	  LMM_RESPIN_SPARES=$(4).spares LMM_RESPIN_FREED=$(4).freed LMM_RESPIN_DEF=$(4)_unrouted.def LMM_RESPIN_UNROUTED=$(4)_unrouted.odb \
	  LMM_RESPIN_WIRES=$(4)_wires.json LMM_RESPIN_DRC=$(4)_drc.rpt LMM_RESPIN_ROUTE_LOG=$(4)_route.log \
	  LMM_RESPIN_LEFS="$(RESPIN_LEFS)"; \
	attempt=1; while :; do \
	  echo "respin $(1): attempt $$attempt"; \
	  LMM_RESPIN_IN=$(2) LMM_RESPIN_OUT=$(4).odb $(OPENROAD) -exit -no_init $(ROOT)/flow/$(1).tcl; \
	  if [ -s $(4).freed ]; then sort -u $(4).nets $(4).freed -o $(4).nets; fi; \
	  LMM_RESPIN_STEP=prepare LMM_RESPIN_IN=$(4).odb $(OPENROAD) -python -exit $(ROOT)/flow/respin_route.py; \
	  status=0; LMM_RESPIN_STEP=route LMM_RESPIN_IN=$(4).odb \
	    $(OPENROAD) -python -exit -threads $(NUM_CORES) $(ROOT)/flow/respin_route.py > $(4)_route.log 2>&1 || status=$$?; \
	  grep -v '^\[INFO ODB-0094\]' $(4)_route.log | tail -40; \
	  [ $$status = 0 ]; \
	  if LMM_RESPIN_STEP=splice LMM_RESPIN_IN=$(4).odb LMM_RESPIN_OUT=$(4)_unchecked.odb \
	       $(OPENROAD) -python -exit $(ROOT)/flow/respin_route.py \
	     && LMM_RESPIN_CHECK=$(4)_unchecked.odb LMM_RESPIN_OUT=$(3) \
	       $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(ROOT)/flow/respin_route.tcl; then break; fi; \
	  [ $$attempt -lt $(RESPIN_ATTEMPTS) ]; \
	  LMM_RESPIN_STEP=exclude LMM_RESPIN_IN=$(4).odb $(OPENROAD) -python -exit $(ROOT)/flow/respin_route.py; \
	  attempt=$$((attempt + 1)); \
	done; \
	echo "respin $(1): routed and checked at attempt $$attempt"; \
	[ -f $(3) ]
endef

.PHONY: respin respin-flag respin-both

respin: respin-flag respin-both

# the routed database is written only without violations
$(RESPIN_FLAG_DIR)/6_1_fill.odb: $(RESPIN_BASE)/6_final.odb $(ROOT)/flow/respin_flag.tcl $(RESPIN_SCRIPTS)
	@mkdir -p $(@D)
	rm -f $@ $(@D)/respin_flag.blocked $(@D)/respin_flag.freed
	$(call respin_change,respin_flag,$<,$@,$(@D)/respin_flag)
	cp $(RESPIN_BASE)/6_1_fill.sdc $(@D)/6_1_fill.sdc

$(RESPIN_BOTH_DIR)/6_1_fill.odb: $(RESPIN_FLAG_DIR)/6_1_fill.odb $(ROOT)/flow/respin_clamp.tcl $(RESPIN_SCRIPTS) \
  $(ROOT)/flow/respin_sdc.py
	@mkdir -p $(@D)
	rm -f $@ $(@D)/respin_clamp.blocked $(@D)/respin_clamp.freed
	$(call respin_change,respin_clamp,$<,$@,$(@D)/respin_clamp)
	$(PYTHON_EXE) $(ROOT)/flow/respin_sdc.py $(RESPIN_BASE)/6_1_fill.sdc $(@D)/6_1_fill.sdc

# spare-cell maps: the base, and each variant with the change that uses each cell
respin-flag: $(RESPIN_FLAG_DIR)/6_1_fill.odb
	@mkdir -p $(RESPIN_REPORTS)/$(RESPIN_FLAG)
	LMM_ROOT=$(ROOT) LMM_ODB=$(RESPIN_BASE)/6_final.odb LMM_RESPIN_SPARES= \
	LMM_SPARE_MAP=$(RESPIN_REPORTS)/$(RESPIN_FLAG)/spare_map_base.txt \
	$(OPENROAD) -exit -no_init $(ROOT)/flow/respin_map.tcl
	LMM_ROOT=$(ROOT) LMM_ODB=$< LMM_RESPIN_SPARES=$(RESPIN_FLAG_DIR)/respin_flag.spares \
	LMM_SPARE_MAP=$(RESPIN_REPORTS)/$(RESPIN_FLAG)/spare_map.txt \
	$(OPENROAD) -exit -no_init $(ROOT)/flow/respin_map.tcl
	$(MAKE) --no-print-directory FLOW_VARIANT=$(RESPIN_FLAG) variant-finish

respin-both: $(RESPIN_BOTH_DIR)/6_1_fill.odb
	@mkdir -p $(RESPIN_REPORTS)/$(RESPIN_BOTH)
	LMM_ROOT=$(ROOT) LMM_ODB=$< \
	LMM_RESPIN_SPARES="$(RESPIN_FLAG_DIR)/respin_flag.spares $(RESPIN_BOTH_DIR)/respin_clamp.spares" \
	LMM_SPARE_MAP=$(RESPIN_REPORTS)/$(RESPIN_BOTH)/spare_map.txt \
	$(OPENROAD) -exit -no_init $(ROOT)/flow/respin_map.tcl
	$(MAKE) --no-print-directory FLOW_VARIANT=$(RESPIN_BOTH) variant-finish

# clock arrival at every register and SRAM clock pin of a respin against its base, at
# ss_100C_1v60 with max RC and ff_n40C_1v95 with min RC, one session per corner; the SPEF
# of each database is the pair that 'make extract' writes beside it, and a pair older than
# its database fails the target (a rebuilt respin once kept its predecessor's)
ARRIVALS_BASE ?= $(RESPIN_BASE)/6_final.odb
ARRIVALS_RESPIN ?= $(RESPIN_FLAG_DIR)/6_final.odb
ARRIVALS_BASE_SPEF ?= $(basename $(ARRIVALS_BASE))
ARRIVALS_RESPIN_SPEF ?= $(basename $(ARRIVALS_RESPIN))
ARRIVALS_DIR ?= $(RESPIN_REPORTS)/clock_arrivals
# largest difference allowed at a sink, in ps. The tree's cells and wires stay; what moves a
# sink is the coupling of its held wires to the new nets beside them: 4.13 ps at ss on one
# sink in run respin-try5 (about 1 fF on three clock nets). 5 ps is a tenth of the hold
# margin that the flow keeps (0.05 ns), and a swapped leaf buffer moved its sinks 131.78 ps.
ARRIVALS_TOLERANCE ?= 5

.PHONY: clock-arrivals
clock-arrivals:
	@mkdir -p $(ARRIVALS_DIR)
	for pair in $(ARRIVALS_BASE):$(ARRIVALS_BASE_SPEF) $(ARRIVALS_RESPIN):$(ARRIVALS_RESPIN_SPEF); do \
	  for rc in max min; do \
	    [ $${pair#*:}_$$rc.spef -nt $${pair%%:*} ] || { echo "clock-arrivals: FAIL $${pair#*:}_$$rc.spef is missing or older than $${pair%%:*}; run make extract"; exit 1; }; \
	  done; \
	done
	status=0; jobs=; \
	for corner in ss_100C_1v60:max ff_n40C_1v95:min; do \
	  LMM_ROOT=$(ROOT) LMM_VIEWS_DIR=$(VIEWS_DIR) LMM_CORNER=$${corner%:*} LMM_ARRIVALS_DIR=$(ARRIVALS_DIR) \
	  LMM_ARRIVALS_TOLERANCE=$(ARRIVALS_TOLERANCE) \
	  LMM_BASE_ODB=$(ARRIVALS_BASE) LMM_BASE_SPEF=$(ARRIVALS_BASE_SPEF)_$${corner#*:}.spef \
	  LMM_RESPIN_ODB=$(ARRIVALS_RESPIN) LMM_RESPIN_SPEF=$(ARRIVALS_RESPIN_SPEF)_$${corner#*:}.spef \
	  $(OPENROAD) -exit -no_init -threads 2 $(ROOT)/scripts/clock_arrivals.tcl \
	    > $(ARRIVALS_DIR)/clock_arrivals_$${corner%:*}.log 2>&1 & \
	  jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  grep -q '^clock-arrivals: ok' $(ARRIVALS_DIR)/clock_arrivals_$$corner.log || status=1; \
	  grep '^clock-arrivals:' $(ARRIVALS_DIR)/clock_arrivals_$$corner.log || echo "clock-arrivals: FAIL $$corner: no result line"; \
	done; \
	exit $$status

# the clamp's check seen failing on the clamped database before routing: one reciprocal load
# moved back to the unclamped pivot, then a load of other logic moved to the clamped pivot
# (scripts/respin_clamp_fault.tcl). RESPIN_CLAMP_FAULT_IN names another clamped database.
RESPIN_CLAMP_FAULT_IN ?= $(RESPIN_BOTH_DIR)/respin_clamp.odb
.PHONY: respin-clamp-fault
respin-clamp-fault: $(RESPIN_BOTH_DIR)/6_1_fill.odb
	$(RESPIN_ENV) LMM_RESPIN_IN=$(RESPIN_CLAMP_FAULT_IN) \
	$(OPENROAD) -exit -no_init $(ROOT)/scripts/respin_clamp_fault.tcl
