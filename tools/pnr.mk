# Place and route of both levels with OpenROAD-flow-scripts and laypnr.
# Included by the project Makefile; every target works from the project root.

FLOW_HOME ?= /opt/orfs/flow
PNR_EXE ?= /usr/local/bin/laypnr
PNR_BUILD ?= build/pnr
PNR_CORES ?= 8
PART_NETLIST ?= build/syn/xtc_part/xtc_part.v
TOP_NETLIST ?= build/syn/xtc_top/xtc_top.v
PART_SDC ?= constraints/xtc_part_func.sdc
TOP_SDC ?= constraints/xtc_top_func.sdc
PART_ABSTRACT_STAGE ?= 3_place

PROJECT_DIR := $(CURDIR)
PNR_RESULTS = $(PNR_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base

# Hooks read by each stage; a newer hook restarts its level from that stage
PART_FLOORPLAN_INPUTS = flow/xtc_part/config.mk $(addprefix flow/scripts/,part_outline.tcl scan_insert.tcl \
  pins.tcl part_pins.tcl part_macros.tcl tapcell.tcl part_pdn.tcl make_tracks.tcl fastroute.tcl)
TOP_FLOORPLAN_INPUTS = flow/xtc_top/config.mk $(addprefix flow/scripts/,top_outline.tcl scan_insert.tcl \
  pins.tcl top_pins.tcl top_macros.tcl tapcell.tcl top_tapcell.tcl top_pdn.tcl make_tracks.tcl fastroute.tcl)
PLACE_INPUTS = flow/scripts/scan_stitch.tcl
CTS_INPUTS = flow/scripts/post_cts.tcl
ROUTE_INPUTS = $(addprefix flow/scripts/,global_route_layers.tcl top_global_route.tcl boundary_antennas.tcl)

PART_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(PROJECT_DIR)/$(PNR_BUILD)/xtc_part \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/xtc_part/config.mk PROJECT_DIR=$(PROJECT_DIR) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_CORES) \
  SYNTH_NETLIST_FILES=$(PROJECT_DIR)/$(PART_NETLIST) SDC_FILE=$(PROJECT_DIR)/$(PART_SDC) \
  -o $(PROJECT_DIR)/$(call PNR_RESULTS,xtc_part)/1_2_yosys.v \
  -o $(PROJECT_DIR)/$(call PNR_RESULTS,xtc_part)/1_2_yosys.sdc

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(PROJECT_DIR)/$(PNR_BUILD)/xtc_top \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/xtc_top/config.mk PROJECT_DIR=$(PROJECT_DIR) \
  PART_VIEWS=$(PROJECT_DIR)/$(call PNR_RESULTS,xtc_part) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_CORES) \
  SYNTH_NETLIST_FILES=$(PROJECT_DIR)/$(TOP_NETLIST) SDC_FILE=$(PROJECT_DIR)/$(TOP_SDC) \
  -o $(PROJECT_DIR)/$(call PNR_RESULTS,xtc_top)/1_2_yosys.v \
  -o $(PROJECT_DIR)/$(call PNR_RESULTS,xtc_top)/1_2_yosys.sdc

# Netlist and constraints into the flow, keeping their times, and the
# first database of each stage dropped where its hooks have changed.
define pnr_prepare
	@mkdir -p $(call PNR_RESULTS,$(1))
	@cp -p $(2) $(call PNR_RESULTS,$(1))/1_2_yosys.v
	@cp -p $(3) $(call PNR_RESULTS,$(1))/1_2_yosys.sdc
	@for stage in "1_synth:$(4)" "3_3_place_gp:$(PLACE_INPUTS)" "4_1_cts:$(CTS_INPUTS)" "5_1_grt:$(ROUTE_INPUTS)"; do \
	  database=$(call PNR_RESULTS,$(1))/$${stage%%:*}.odb; \
	  for input in $${stage#*:}; do \
	    if [ -f $$database ] && [ $$input -nt $$database ]; then \
	      echo "$$input changed: $(1) restarts at $${stage%%:*}"; rm -f $$database; \
	    fi; \
	  done; \
	done
endef

.PHONY: pnr-part-floorplan pnr-part-place pnr-part-cts pnr-part-route pnr-part-abstract
pnr-part-floorplan pnr-part-place pnr-part-cts pnr-part-route: pnr-part-%:
	$(call pnr_prepare,xtc_part,$(PART_NETLIST),$(PART_SDC),$(PART_FLOORPLAN_INPUTS))
	$(PART_ORFS) $*
	$(call pnr_def,xtc_part,$*)

# The partition's LEF and timing views, one corner a session, from a
# copy of the stage whose constraints drop the driving cells: those name
# the slow library and would also be counted into every arc.
PART_VIEWS_STEM = $(firstword $(subst _, ,$(PART_ABSTRACT_STAGE)))_views
pnr-part-abstract: pnr-part-place
	cp -p $(call PNR_RESULTS,xtc_part)/$(PART_ABSTRACT_STAGE).odb $(call PNR_RESULTS,xtc_part)/$(PART_VIEWS_STEM).odb
	grep -v '^set_driving_cell' $(call PNR_RESULTS,xtc_part)/$(PART_ABSTRACT_STAGE).sdc \
	  > $(call PNR_RESULTS,xtc_part)/$(PART_VIEWS_STEM).sdc
	$(PART_ORFS) do-generate_abstract ABSTRACT_SOURCE=$(PART_VIEWS_STEM) CORNERS=slow
	$(PART_ORFS) do-generate_abstract ABSTRACT_SOURCE=$(PART_VIEWS_STEM) CORNERS=fast
	$(PART_ORFS) do-generate_abstract ABSTRACT_SOURCE=$(PART_VIEWS_STEM) CORNERS=typ

.PHONY: pnr-top-floorplan pnr-top-place pnr-top-cts pnr-top-route
pnr-top-floorplan pnr-top-place pnr-top-cts pnr-top-route: pnr-top-%:
	$(call pnr_prepare,xtc_top,$(TOP_NETLIST),$(TOP_SDC),$(TOP_FLOORPLAN_INPUTS))
	$(TOP_ORFS) $*
	$(call pnr_def,xtc_top,$*)

# DEF of a stage's database, which the open tools and the early sign-off read
STAGE_DATABASE_floorplan = 2_floorplan
STAGE_DATABASE_place = 3_place
STAGE_DATABASE_cts = 4_cts
STAGE_DATABASE_route = 5_route
define pnr_def
	DEF_SOURCE=$(call PNR_RESULTS,$(1))/$(STAGE_DATABASE_$(2)).odb \
	DEF_TARGET=$(call PNR_RESULTS,$(1))/$(STAGE_DATABASE_$(2)).def \
	  $(PNR_EXE) -exit -no_init flow/scripts/write_def.tcl > $(PNR_BUILD)/$(1)/write_def.log 2>&1
endef

# Floorplan and scan check of a placed level
KIT_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
PART_CHECK_LEFS = $(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef $(KIT_LEF)/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef
TOP_CHECK_LEFS = $(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef $(KIT_LEF)/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
  $(call PNR_RESULTS,xtc_part)/xtc_part.lef
.PHONY: check-floorplan-part check-floorplan-top
check-floorplan-part:
	@CHECK_LEVEL=xtc_part CHECK_DEF=$(call PNR_RESULTS,xtc_part)/3_place.def CHECK_LEFS="$(PART_CHECK_LEFS)" \
	  $(PNR_EXE) -exit -no_init scripts/check_floorplan.tcl 2>&1 | grep -v '^read \|^generated-by'; exit $${PIPESTATUS[0]}
check-floorplan-top:
	@CHECK_LEVEL=xtc_top CHECK_DEF=$(call PNR_RESULTS,xtc_top)/3_place.def CHECK_LEFS="$(TOP_CHECK_LEFS)" \
	  $(PNR_EXE) -exit -no_init scripts/check_floorplan.tcl 2>&1 | grep -v '^read \|^generated-by'; exit $${PIPESTATUS[0]}
