# Place and route of both levels with OpenROAD-flow-scripts and laypnr.
# Included by the project Makefile after content_stamp; every target works from the project root.

FLOW_HOME ?= /opt/orfs/flow
PNR_EXE ?= /usr/local/bin/laypnr
PNR_BUILD ?= build/pnr
PNR_CORES ?= 8
PART_NETLIST ?= build/syn/xtc_part/xtc_part.v
TOP_NETLIST ?= build/syn/xtc_top/xtc_top.v
PART_SDC ?= constraints/xtc_part_flow.sdc
TOP_SDC ?= constraints/xtc_top_flow.sdc
PART_ABSTRACT_STAGE ?= 6_final
PNR_TOOL := $(shell $(PNR_EXE) -version 2>/dev/null)

PROJECT_DIR := $(CURDIR)
# The top's checks read the layout of TOP_VARIANT: base for 1.0.1, eco for 1.1
TOP_VARIANT ?= base
LEVEL_RESULTS = $(PNR_BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(2)
PNR_RESULTS = $(call LEVEL_RESULTS,$(1),$(if $(filter xtc_top,$(1)),$(TOP_VARIANT),base))
PART_RESULTS = $(call PNR_RESULTS,xtc_part)
TOP_RESULTS = $(call PNR_RESULTS,xtc_top)

# Clock trees.  The tree builder trades skew for slack unless -max_skew
# bounds it, and CTS_ARGS replaces the flow's own flags, so the cluster
# size that the kit's fanout limit of 8 needs is given again here.
PART_CTS_ARGS = -sink_clustering_size 8 -max_skew 0.08 -no_inverters
TOP_CTS_ARGS = -sink_clustering_size 8 -max_skew 0.12 -no_inverters

# Inputs of each stage: hooks, settings and constraints
PART_SDC_FILES = $(PART_SDC) constraints/xtc_part_common.sdc
TOP_SDC_FILES = $(TOP_SDC) constraints/xtc_top_common.sdc
PART_FLOORPLAN_INPUTS = $(PART_NETLIST) $(PART_SDC_FILES) flow/xtc_part/config.mk $(addprefix flow/scripts/, \
  part_outline.tcl scan_insert.tcl pins.tcl part_pins.tcl part_macros.tcl tapcell.tcl part_pdn.tcl make_tracks.tcl \
  fastroute.tcl)
PART_VIEW_FILES = $(PART_RESULTS)/xtc_part.lef $(foreach corner,slow typ fast,$(PART_RESULTS)/xtc_part_$(corner).lib)
TOP_FLOORPLAN_INPUTS = $(TOP_NETLIST) $(TOP_SDC_FILES) flow/xtc_top/config.mk $(PART_VIEW_FILES) \
  $(addprefix flow/scripts/,top_rc.tcl top_outline.tcl scan_insert.tcl pins.tcl top_pins.tcl top_macros.tcl tapcell.tcl \
  top_tapcell.tcl top_pdn.tcl make_tracks.tcl fastroute.tcl)
PLACE_INPUTS = $(addprefix flow/scripts/,port_buffers.tcl post_global_place.tcl scan_stitch.tcl)
CTS_INPUTS = flow/scripts/post_cts.tcl
PART_ROUTE_INPUTS = $(addprefix flow/scripts/,global_route_layers.tcl post_global_route.tcl antenna_guard.tcl)
TOP_ROUTE_INPUTS = $(addprefix flow/scripts/,global_route_layers.tcl top_global_route.tcl boundary_antennas.tcl \
  post_global_route.tcl sram_pin_buffers.tcl antenna_guard.tcl)
FILL_INPUTS = flow/scripts/metal_fill.tcl flow/scripts/fill_to_top_cell.py flow/scripts/layout_fill.py
PART_FINISH_INPUTS = flow/xtc_part/fill.json flow/xtc_part/layout_fill.json $(FILL_INPUTS)
TOP_FINISH_INPUTS = $(PART_RESULTS)/6_final.gds flow/xtc_top/fill.json flow/xtc_top/layout_fill.json $(FILL_INPUTS)

PART_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(PROJECT_DIR)/$(PNR_BUILD)/xtc_part \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/xtc_part/config.mk PROJECT_DIR=$(PROJECT_DIR) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_CORES) CTS_ARGS="$(PART_CTS_ARGS)" \
  SDC_FILE=$(PROJECT_DIR)/$(PART_SDC)

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(PROJECT_DIR)/$(PNR_BUILD)/xtc_top \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/xtc_top/config.mk PROJECT_DIR=$(PROJECT_DIR) \
  PART_VIEWS=$(PROJECT_DIR)/$(PART_RESULTS) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_CORES) CTS_ARGS="$(TOP_CTS_ARGS)" \
  SDC_FILE=$(PROJECT_DIR)/$(TOP_SDC)

# Flow steps of each stage, run without the flow's own date checks
ORFS_floorplan = do-1_synth do-floorplan
ORFS_place = do-place
ORFS_cts = do-cts
ORFS_route = do-route
ORFS_finish = do-finish

# A stage runs again when the contents of its inputs, or of the stage
# before it, change.  Each stamp holds the hashes of the stamp before it
# and of the stage's own inputs, and is rewritten only when they differ.
# $(call pnr_stage,LEVEL,STAGE,PREVIOUS,INPUTS,SETTINGS)
define pnr_stage
$(PNR_BUILD)/$(1)/stamps/$(2).sha256: $(if $(3),$(PNR_BUILD)/$(1)/stamps/$(3).sha256) FORCE
	$$(call content_stamp,$$@,$(if $(3),$(PNR_BUILD)/$(1)/stamps/$(3).sha256) $(4),$(PNR_TOOL) $(5))

$(PNR_BUILD)/$(1)/stamps/$(2).done: $(PNR_BUILD)/$(1)/stamps/$(2).sha256 $(if $(3),$(PNR_BUILD)/$(1)/stamps/$(3).done)
	@echo "$(1): $(2)"
	@rm -f $$@
	$$(call pnr_prepare_$(2),$(1))
	$$($(if $(filter xtc_part,$(1)),PART,TOP)_ORFS) $$(ORFS_$(2))
	$$(call pnr_after_$(2),$(1))
	@touch $$@
endef

# Netlist and constraints into the flow before the floorplan
define pnr_prepare_floorplan
	@mkdir -p $(call LEVEL_RESULTS,$(1),base)
	@cp $(if $(filter xtc_part,$(1)),$(PART_NETLIST),$(TOP_NETLIST)) $(call LEVEL_RESULTS,$(1),base)/1_2_yosys.v
	@cp $(if $(filter xtc_part,$(1)),$(PART_SDC),$(TOP_SDC)) $(call LEVEL_RESULTS,$(1),base)/1_2_yosys.sdc
endef

# DEF of the placed and clocked databases, which the open tools and the
# early sign-off read
define pnr_after_place
	DEF_SOURCE=$(call LEVEL_RESULTS,$(1),base)/3_place.odb DEF_TARGET=$(call LEVEL_RESULTS,$(1),base)/3_place.def \
	  $(PNR_EXE) -exit -no_init flow/scripts/write_def.tcl > $(PNR_BUILD)/$(1)/write_def.log 2>&1
endef
define pnr_after_cts
	DEF_SOURCE=$(call LEVEL_RESULTS,$(1),base)/4_cts.odb DEF_TARGET=$(call LEVEL_RESULTS,$(1),base)/4_cts.def \
	  $(PNR_EXE) -exit -no_init flow/scripts/write_def.tcl > $(PNR_BUILD)/$(1)/write_def.log 2>&1
endef

# Metal fill into the finished level's DEF alone, then its GDS, with the
# fill moved into the design's own top cell
# $(call level_finish,LEVEL,RESULTS,FLOW,LOG_PREFIX)
define level_finish
	FILL_SOURCE=$(2)/6_final.odb FILL_RULES=flow/$(1)/fill.json \
	  FILL_DEF=$(2)/6_final.def \
	  $(PNR_EXE) -exit -no_init -threads $(PNR_CORES) flow/scripts/metal_fill.tcl > $(4)metal_fill.log 2>&1 \
	  || { tail -5 $(4)metal_fill.log; exit 1; }
	@grep '^metal fill:' $(4)metal_fill.log
	$(3) do-gds
	python3 flow/scripts/fill_to_top_cell.py $(2)/6_final.gds $(1)
	python3 flow/scripts/layout_fill.py $(2)/6_final.gds $(1) flow/$(1)/layout_fill.json \
	  --threads $(PNR_CORES) > $(4)layout_fill.log 2>&1 || { tail -5 $(4)layout_fill.log; exit 1; }
	@tail -3 $(4)layout_fill.log
endef
define pnr_after_finish
	$(call level_finish,$(1),$(call LEVEL_RESULTS,$(1),base),$($(if $(filter xtc_part,$(1)),PART,TOP)_ORFS),$(PNR_BUILD)/$(1)/)
endef

$(eval $(call pnr_stage,xtc_part,floorplan,,$(PART_FLOORPLAN_INPUTS)))
$(eval $(call pnr_stage,xtc_part,place,floorplan,$(PLACE_INPUTS)))
$(eval $(call pnr_stage,xtc_part,cts,place,$(CTS_INPUTS),$(PART_CTS_ARGS)))
$(eval $(call pnr_stage,xtc_part,route,cts,$(PART_ROUTE_INPUTS)))
$(eval $(call pnr_stage,xtc_part,finish,route,$(PART_FINISH_INPUTS)))
$(eval $(call pnr_stage,xtc_top,floorplan,,$(TOP_FLOORPLAN_INPUTS)))
$(eval $(call pnr_stage,xtc_top,place,floorplan,$(PLACE_INPUTS)))
$(eval $(call pnr_stage,xtc_top,cts,place,$(CTS_INPUTS),$(TOP_CTS_ARGS)))
$(eval $(call pnr_stage,xtc_top,route,cts,$(TOP_ROUTE_INPUTS)))
$(eval $(call pnr_stage,xtc_top,finish,route,$(TOP_FINISH_INPUTS)))

# Release 1.1: the snapshot ECO on 1.0.1's routed top, as the top's flow variant eco.
# laypnr runs the ECO through the flow's run target, whose log pipe hides a failure,
# so the stage checks that the database was written.
BASE_TOP_RESULTS = $(call LEVEL_RESULTS,xtc_top,base)
ECO_RESULTS = $(call LEVEL_RESULTS,xtc_top,eco)
ECO_CELLS = $(SYN)/xtc_error_snapshot/cells.tcl
ECO_INPUTS = $(ECO_CELLS) scripts/def_splice.py $(addprefix flow/scripts/,eco_snapshot.tcl eco_common.tcl eco_route_held.tcl eco_route_load.tcl \
  fastroute.tcl global_route_layers.tcl antenna_guard.tcl)

$(ECO_CELLS): $(SNAPSHOT_NETLIST) $(ECO_TOP_NETLIST) scripts/eco_cells.py
	python3 scripts/eco_cells.py $(SNAPSHOT_NETLIST) u_snapshot. $@ --names $(ECO_TOP_NETLIST)

$(PNR_BUILD)/xtc_top/stamps/eco.sha256: $(PNR_BUILD)/xtc_top/stamps/finish.sha256 $(ECO_CELLS) FORCE
	$(call content_stamp,$@,$< $(ECO_INPUTS) $(TOP_FINISH_INPUTS),$(PNR_TOOL))

$(PNR_BUILD)/xtc_top/stamps/eco.done: $(PNR_BUILD)/xtc_top/stamps/eco.sha256 $(PNR_BUILD)/xtc_top/stamps/finish.done
	@echo "xtc_top: eco"
	@rm -f $@ $(ECO_RESULTS)/6_1_fill.odb
	@mkdir -p $(ECO_RESULTS)
	cp $(BASE_TOP_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_start.odb
	cp $(BASE_TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc
	$(TOP_ORFS) FLOW_VARIANT=eco ECO_CELLS=$(PROJECT_DIR)/$(ECO_CELLS) RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco_snapshot.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco run > $(PNR_BUILD)/xtc_top/eco.log 2>&1
	@test -f $(ECO_RESULTS)/6_1_fill.odb || { grep -h 'ERROR' $(PNR_BUILD)/xtc_top/eco.log; tail -5 $(PNR_BUILD)/xtc_top/eco.log; exit 1; }
	@grep -h 'FLW-015[13-5]' $(PNR_BUILD)/xtc_top/eco.log
	cp $(BASE_TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(BASE_TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_report
	$(call level_finish,xtc_top,$(ECO_RESULTS),$(TOP_ORFS) FLOW_VARIANT=eco,$(PNR_BUILD)/xtc_top/eco_)
	@touch $@

.PHONY: pnr-top-eco
pnr-top-eco: $(PNR_BUILD)/xtc_top/stamps/eco.done

PNR_STAGES = floorplan place cts route finish
.PHONY: $(foreach stage,$(PNR_STAGES),pnr-part-$(stage) pnr-top-$(stage)) pnr-part-abstract

$(foreach stage,$(PNR_STAGES),pnr-part-$(stage)): pnr-part-%: $(PNR_BUILD)/xtc_part/stamps/%.done
$(foreach stage,$(PNR_STAGES),pnr-top-$(stage)): pnr-top-%: $(PNR_BUILD)/xtc_top/stamps/%.done

# The route stage's antenna guard on a routed database, such as an older build's
# 5_2_route.odb (GUARD_DB); it fails on any antenna violation
GUARD_DB ?= $(call LEVEL_RESULTS,xtc_top,base)/5_2_route.odb
GUARD_OUT ?= build/antenna_guard
.PHONY: antenna-guard
antenna-guard:
	@mkdir -p $(GUARD_OUT)
	GUARD_DB=$(GUARD_DB) REPORTS_DIR=$(GUARD_OUT) FLOW_SCRIPTS=$(PROJECT_DIR)/flow/scripts \
	  $(PNR_EXE) -exit -no_init -threads 2 flow/scripts/antenna_guard_db.tcl

# The top's floorplan reads the partition's views, and its GDS takes in the partition's
$(PNR_BUILD)/xtc_top/stamps/floorplan.sha256: $(PNR_BUILD)/xtc_part/stamps/abstract.done
$(PNR_BUILD)/xtc_top/stamps/finish.sha256: $(PNR_BUILD)/xtc_part/stamps/finish.done

# The partition's LEF and timing views, one corner a session, from a
# copy of the stage whose constraints drop the driving cells: those name
# the slow library and would also be counted into every arc.  The LEF
# closes each layer in use over the whole die, so its signal pins are
# then cut out of the obstructions for the top's router.
STAGE_OF_3_place = place
STAGE_OF_4_cts = cts
STAGE_OF_6_final = finish
PART_VIEWS_STEM = $(firstword $(subst _, ,$(PART_ABSTRACT_STAGE)))_views
$(PNR_BUILD)/xtc_part/stamps/abstract.sha256: $(PNR_BUILD)/xtc_part/stamps/$(STAGE_OF_$(PART_ABSTRACT_STAGE)).sha256 FORCE
	$(call content_stamp,$@,$< flow/scripts/pin_access.py,$(PNR_TOOL) $(PART_ABSTRACT_STAGE))

$(PNR_BUILD)/xtc_part/stamps/abstract.done: $(PNR_BUILD)/xtc_part/stamps/abstract.sha256 \
  $(PNR_BUILD)/xtc_part/stamps/$(STAGE_OF_$(PART_ABSTRACT_STAGE)).done
	@rm -f $@
	cp $(PART_RESULTS)/$(PART_ABSTRACT_STAGE).odb $(PART_RESULTS)/$(PART_VIEWS_STEM).odb
	grep -v '^set_driving_cell' $(PART_RESULTS)/$(PART_ABSTRACT_STAGE).sdc > $(PART_RESULTS)/$(PART_VIEWS_STEM).sdc
	if [ -f $(PART_RESULTS)/$(PART_ABSTRACT_STAGE).spef ]; then \
	  cp $(PART_RESULTS)/$(PART_ABSTRACT_STAGE).spef $(PART_RESULTS)/$(PART_VIEWS_STEM).spef; fi
	$(PART_ORFS) do-generate_abstract ABSTRACT_SOURCE=$(PART_VIEWS_STEM) CORNERS=slow
	$(PART_ORFS) do-generate_abstract ABSTRACT_SOURCE=$(PART_VIEWS_STEM) CORNERS=fast
	$(PART_ORFS) do-generate_abstract ABSTRACT_SOURCE=$(PART_VIEWS_STEM) CORNERS=typ
	python3 flow/scripts/pin_access.py $(KIT_LEF)/sg13g2_tech.lef $(PART_RESULTS)/xtc_part.lef
	@touch $@

pnr-part-abstract: $(PNR_BUILD)/xtc_part/stamps/abstract.done

# Floorplan and scan check of a placed level
KIT_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
PART_CHECK_LEFS = $(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef $(KIT_LEF)/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef
TOP_CHECK_LEFS = $(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef $(KIT_LEF)/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
  $(PART_RESULTS)/xtc_part.lef
.PHONY: check-floorplan-part check-floorplan-top
check-floorplan-part:
	@CHECK_LEVEL=xtc_part CHECK_DEF=$(PART_RESULTS)/3_place.def CHECK_LEFS="$(PART_CHECK_LEFS)" \
	  $(PNR_EXE) -exit -no_init scripts/check_floorplan.tcl 2>&1 | grep -v '^read \|^generated-by'; exit $${PIPESTATUS[0]}
check-floorplan-top:
	@CHECK_LEVEL=xtc_top CHECK_DEF=$(BASE_TOP_RESULTS)/3_place.def CHECK_LEFS="$(TOP_CHECK_LEFS)" \
	  $(PNR_EXE) -exit -no_init scripts/check_floorplan.tcl 2>&1 | grep -v '^read \|^generated-by'; exit $${PIPESTATUS[0]}
