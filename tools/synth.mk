# Synthesis with gatesyn and equivalence with eqcheck, for both levels.
# Included by the project Makefile, which gives PART_RTL, TOP_RTL and content_stamp.

SYN ?= build/syn
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
LAYPNR ?= /usr/local/bin/laypnr
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_SLOW_LIB = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIBS = $(foreach sram,RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist,\
  $(KIT_REF)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
SYNTH_TOOLS := $(shell $(GATESYN) --version 2>/dev/null) $(shell $(EQCHECK) --version 2>/dev/null)

PART_NETLIST = $(SYN)/xtc_part/xtc_part.v
TOP_NETLIST = $(SYN)/xtc_top/xtc_top.v

# Partition views for the top, once the layout has written them
PART_VIEWS ?= build/pnr/xtc_part/results/ihp-sg13g2/xtc_part/base
export BOX_LIB_xtc_part = $(PART_VIEWS)/xtc_part_slow.lib
export BOX_LEF_xtc_part = $(PART_VIEWS)/xtc_part.lef

# Synthesis of the partition
$(SYN)/xtc_part/inputs.sha256: FORCE
	$(call content_stamp,$@,$(PART_RTL) designs/xtc_part.json constraints/xtc_part_func.sdc constraints/xtc_part_flow.sdc constraints/xtc_part_common.sdc tools/synth.tcl tools/synth.mk,$(SYNTH_TOOLS))

# $(call synthesize,TOP,FILES,BLACK_BOXES) into the target's folder
define synthesize
	@printf '%s\n' $(2) > $(@D)/files.f
	@echo "synthesis of $(1) from $(words $(2)) files"
	@$(GATESYN) tools/synth.tcl $(1) $(@D) $(@D)/files.f $(3) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log
endef

$(PART_NETLIST): $(SYN)/xtc_part/inputs.sha256
	$(call synthesize,xtc_part,$(PART_RTL))
	@$(GATESYN) ref --top xtc_part --lib $(CELL_SLOW_LIB) $(foreach lib,$(SRAM_SLOW_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(@D)/ref_findings.txt -o $(@D)/ref.v $(PART_RTL) > $(@D)/ref.log 2>&1 \
	  || { tail -20 $(@D)/ref.log; exit 1; }

# Synthesis of the top, with the partition as a black box and its views when they exist
$(SYN)/xtc_top/inputs.sha256: FORCE
	$(call content_stamp,$@,$(TOP_RTL) design.json constraints/xtc_top_func.sdc constraints/xtc_top_flow.sdc constraints/xtc_top_common.sdc tools/synth.tcl tools/synth.mk \
	  $(wildcard $(BOX_LIB_xtc_part) $(BOX_LEF_xtc_part)),$(SYNTH_TOOLS))

$(TOP_NETLIST): $(SYN)/xtc_top/inputs.sha256
	$(call synthesize,xtc_top,$(TOP_RTL),xtc_part)

# Release 1.1: the patched top as a whole, for sign-off's comparison with the ECO,
# and the snapshot module alone, whose cells the ECO brings into the routed top
ECO_TOP_NETLIST = $(SYN)/xtc_top_eco/xtc_top.v
SNAPSHOT_NETLIST = $(SYN)/xtc_error_snapshot/xtc_error_snapshot.v
SNAPSHOT_RTL = $(ECO_SRC)/rtl/xtc_error_snapshot.sv

$(SYN)/xtc_top_eco/inputs.sha256: $(ECO_SRC)/applied FORCE
	$(call content_stamp,$@,$(ECO_TOP_RTL) eco/design.json constraints/xtc_top_func.sdc constraints/xtc_top_flow.sdc constraints/xtc_top_common.sdc tools/synth.tcl tools/synth.mk \
	  $(wildcard $(BOX_LIB_xtc_part) $(BOX_LEF_xtc_part)),$(SYNTH_TOOLS))

$(ECO_TOP_NETLIST): $(SYN)/xtc_top_eco/inputs.sha256
	$(call synthesize,xtc_top,$(ECO_TOP_RTL),xtc_part)

$(SYN)/xtc_error_snapshot/inputs.sha256: $(ECO_SRC)/applied FORCE
	$(call content_stamp,$@,$(SNAPSHOT_RTL) constraints/xtc_error_snapshot_func.sdc tools/synth.tcl tools/synth.mk,$(SYNTH_TOOLS))

$(SNAPSHOT_NETLIST): $(SYN)/xtc_error_snapshot/inputs.sha256
	$(call synthesize,xtc_error_snapshot,$(SNAPSHOT_RTL))

# Equivalence of the partition with its RTL.
# eqcheck runs in the real folder behind the build link, with its inputs one level below.
# $(call eqcheck_part,FOLDER,NETLIST)
define eqcheck_part
	@tclsh tools/eqcheck_job.tcl xtc_part $(1) $(SYN)/xtc_part/ref.v $(2) $(SYN)/xtc_part/stages \
	  $(CELL_SLOW_LIB) $(SRAM_SLOW_LIBS)
	@cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict" run.log; test $$status -eq 0 || { tail -5 run.log; exit 1; }
endef

$(SYN)/xtc_part/eq_synth/inputs.sha256: FORCE
	$(call content_stamp,$@,$(PART_NETLIST) $(SYN)/xtc_part/ref.v tools/eqcheck_job.tcl,$(SYNTH_TOOLS))

$(SYN)/xtc_part/eq_synth/passed: $(SYN)/xtc_part/eq_synth/inputs.sha256 $(PART_NETLIST)
	@echo "equivalence of the synthesized partition"
	$(call eqcheck_part,$(@D),$(PART_NETLIST))
	@touch $@

# The placed netlist comes from the last database of the placement
PART_PLACED_DB ?= $(PART_VIEWS)/3_place.odb
PART_PLACED_NETLIST = $(SYN)/xtc_part/eq_placed/xtc_part_placed.v

$(SYN)/xtc_part/eq_placed/inputs.sha256: FORCE
	$(call content_stamp,$@,$(PART_PLACED_DB) $(SYN)/xtc_part/ref.v tools/eqcheck_job.tcl,$(SYNTH_TOOLS))

$(SYN)/xtc_part/eq_placed/passed: $(SYN)/xtc_part/eq_placed/inputs.sha256
	@echo "equivalence of the placed partition"
	@printf 'read_db %s\nwrite_verilog %s\n' $(PART_PLACED_DB) $(PART_PLACED_NETLIST) > $(@D)/write_netlist.tcl
	@$(LAYPNR) -exit -no_init $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	  || { tail -5 $(@D)/write_netlist.log; exit 1; }
	$(call eqcheck_part,$(@D),$(PART_PLACED_NETLIST))
	@touch $@

.PHONY: FORCE
FORCE:
