# The project's own checks of the final layout, with laypnr and poppy: flat timing and
# the clock tree across both levels, the scan shift and four-state simulations, and the
# floorplan targets on the routed databases.
# Included by the project Makefile after tools/pnr.mk, which gives PNR_RESULTS and the LEF lists.

CHECKS ?= build/checks
CHECK_PNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
POPPY_SIM = $(POPPY) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)
CHECK_THREADS ?= 4
CHECK_STAGE ?= 6_final
SO_PART ?= build/so_part
SO_TOP ?= build/so_top

KIT_CELL_MODELS = $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v
SRAM_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_1P_2048x64_c2_bm_bist.v RM_IHPSG13_1P_1024x64_c2_bm_bist.v)

# Each level's final netlist and parasitics: sign-off's where it has run since the
# last routing, else a netlist and a nominal extraction of the routed database, in
# the same folders
level_run = $(if $(shell test -f $(2)/layout/final.v && test ! $(call PNR_RESULTS,$(1))/$(CHECK_STAGE).odb \
  -nt $(2)/layout/final.v && echo signoff),$(2),$(CHECKS)/$(1))
PART_RUN := $(call level_run,xtc_part,$(SO_PART))
TOP_RUN := $(call level_run,xtc_top,$(SO_TOP))
CHECK_PART_NETLIST ?= $(PART_RUN)/layout/final.v
CHECK_TOP_NETLIST ?= $(TOP_RUN)/layout/final.v
CHECK_PART_PARASITICS ?= $(PART_RUN)/parasitics
CHECK_TOP_PARASITICS ?= $(TOP_RUN)/parasitics
CHECK_SCRATCH ?= $(CHECKS)/scratch
export CHECK_PART_NETLIST CHECK_TOP_NETLIST CHECK_PART_PARASITICS CHECK_TOP_PARASITICS CHECK_SCRATCH

define extract_level
$(CHECKS)/$(1)/layout/final.v: $(call PNR_RESULTS,$(1))/$(CHECK_STAGE).odb scripts/extract_level.tcl
	@mkdir -p $(CHECKS)/$(1)
	@echo "netlist and nominal parasitics of $(1) from $$<"
	@CHECK_DB=$$< CHECK_OUT=$(CHECKS)/$(1) $(CHECK_PNR) -exit -no_init -threads $(CHECK_THREADS) \
	  scripts/extract_level.tcl > $(CHECKS)/$(1)/extract.log 2>&1 || { tail -5 $(CHECKS)/$(1)/extract.log; exit 1; }
endef
$(eval $(call extract_level,xtc_part))
$(eval $(call extract_level,xtc_top))

# Prints the tool's log without its notes, and fails as the tool did
CHECK_LOG_FILTER = grep -v '^read \|generated-by\|^\[INFO\|^\[WARNING'

.PHONY: flat-timing clock-insertion scan-shift four-state four-state-netlist layout-check
flat-timing: $(CHECK_PART_NETLIST) $(CHECK_TOP_NETLIST)
	@mkdir -p $(CHECKS)
	@echo "flat timing: $(CHECK_TOP_NETLIST), $(CHECK_PART_NETLIST)"
	@CHECK_REPORTS=$(CHECKS)/flat_timing $(CHECK_PNR) -exit -no_init -threads $(CHECK_THREADS) scripts/flat_timing.tcl \
	  2>&1 | tee $(CHECKS)/flat_timing.log | $(CHECK_LOG_FILTER); exit $${PIPESTATUS[0]}

clock-insertion: $(CHECK_PART_NETLIST) $(CHECK_TOP_NETLIST)
	@mkdir -p $(CHECKS)
	@echo "clock insertion: $(CHECK_TOP_NETLIST), $(CHECK_PART_NETLIST)"
	@$(CHECK_PNR) -exit -no_init -threads $(CHECK_THREADS) scripts/clock_insertion.tcl \
	  2>&1 | tee $(CHECKS)/clock_insertion.log | $(CHECK_LOG_FILTER); exit $${PIPESTATUS[0]}

# Chains traced in the netlists, then shifted through in the simulator from an unknown state
scan-shift: $(CHECK_PART_NETLIST) $(CHECK_TOP_NETLIST)
	@mkdir -p $(CHECKS)/scan_shift
	@python3 scripts/scan_chains.py $(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST) --plusargs $(CHECKS)/scan_shift/chains.args
	@$(POPPY_SIM) -nospecify $(KIT_CELL_MODELS) $(SRAM_MODELS) $(CHECK_PART_NETLIST) $(CHECK_TOP_NETLIST) \
	  tests/scan_shift_tb.sv --top scan_shift_tb --seed 1 $$(cat $(CHECKS)/scan_shift/chains.args) \
	  > $(CHECKS)/scan_shift/sim.log 2>&1; status=$$?; \
	  grep -h 'ERROR' $(CHECKS)/scan_shift/sim.log | head -6; \
	  grep -h '^chain \|shift cycles\|SCAN SHIFT' $(CHECKS)/scan_shift/sim.log; \
	  test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' $(CHECKS)/scan_shift/sim.log

# Four states from power-up, on the RTL and on the final netlists. FOUR_STATE_CASE
# names a file of tests/cases that stands in for the RTL file of the same name.
FOUR_STATE_CASE ?=
CHECK_TOP_RTL ?= $(TOP_RTL)
FOUR_STATE_RTL = $(foreach file,$(CHECK_TOP_RTL),$(if $(filter $(notdir $(file)),$(notdir $(FOUR_STATE_CASE))),$(FOUR_STATE_CASE),$(file)))
four-state: $(CHECK_TOP_RTL)
	@mkdir -p $(CHECKS)/four_state
	@$(POPPY_SIM) +define+FUNCTIONAL $(SRAM_MODELS) tb/models/sg13g2_slgcp_1.v $(FOUR_STATE_RTL) tests/four_state_tb.sv \
	  --top four_state_tb --seed 1 > $(CHECKS)/four_state/sim.log 2>&1; status=$$?; \
	  grep -h 'ERROR' $(CHECKS)/four_state/sim.log | head -6; \
	  grep -h 'tones taken\|control output\|FOUR-STATE' $(CHECKS)/four_state/sim.log; \
	  test $$status -eq 0 && grep -q '^FOUR-STATE PASS' $(CHECKS)/four_state/sim.log

four-state-netlist: $(CHECK_PART_NETLIST) $(CHECK_TOP_NETLIST)
	@mkdir -p $(CHECKS)/four_state
	@$(POPPY_SIM) -nospecify $(KIT_CELL_MODELS) $(SRAM_MODELS) $(CHECK_PART_NETLIST) $(CHECK_TOP_NETLIST) tests/four_state_tb.sv \
	  --top four_state_tb --seed 1 > $(CHECKS)/four_state/netlist.log 2>&1; status=$$?; \
	  grep -h 'ERROR' $(CHECKS)/four_state/netlist.log | head -6; \
	  grep -h 'tones taken\|control output\|FOUR-STATE' $(CHECKS)/four_state/netlist.log; \
	  test $$status -eq 0 && grep -q '^FOUR-STATE PASS' $(CHECKS)/four_state/netlist.log

# Floorplan targets on the routed databases
PART_ROUTED_DEF ?= $(call PNR_RESULTS,xtc_part)/$(CHECK_STAGE).def
TOP_ROUTED_DEF ?= $(call PNR_RESULTS,xtc_top)/$(CHECK_STAGE).def
layout-check:
	@status=0; \
	for level in xtc_part xtc_top; do \
	  if [ $$level = xtc_part ]; then def=$(PART_ROUTED_DEF); lefs="$(PART_CHECK_LEFS)"; \
	  else def=$(TOP_ROUTED_DEF); lefs="$(TOP_CHECK_LEFS)"; fi; \
	  CHECK_LEVEL=$$level CHECK_DEF=$$def CHECK_LEFS="$$lefs" $(CHECK_PNR) -exit -no_init scripts/check_floorplan.tcl 2>&1 \
	    | $(CHECK_LOG_FILTER); test $${PIPESTATUS[0]} -eq 0 || status=1; \
	done; exit $$status

# Bus plan table from the routed top and the flat timing log
.PHONY: bus-plan
bus-plan: flat-timing
	@BUS_DB=$(call PNR_RESULTS,xtc_top)/$(CHECK_STAGE).odb BUS_FLAT_LOG=$(CHECKS)/flat_timing.log \
	  BUS_OUT=doc/bus_plan_table.rst $(CHECK_PNR) -exit -no_init -threads $(CHECK_THREADS) scripts/bus_plan.tcl \
	  2>&1 | $(CHECK_LOG_FILTER); exit $${PIPESTATUS[0]}

# Clock arrival at the registers behind each port group, at the slow and the fast corner
.PHONY: clock-arrival
clock-arrival: $(CHECK_PART_NETLIST) $(CHECK_TOP_NETLIST)
	@mkdir -p $(CHECKS)
	@status=0; for corner in slow fast; do \
	  echo "clock arrival at the port registers, $$corner corner"; \
	  ARRIVAL_CORNER=$$corner $(CHECK_PNR) -exit -no_init -threads $(CHECK_THREADS) scripts/port_clock_arrival.tcl \
	    > $(CHECKS)/clock_arrival_$$corner.log 2>&1 || status=1; \
	  $(CHECK_LOG_FILTER) $(CHECKS)/clock_arrival_$$corner.log; \
	done; exit $$status
