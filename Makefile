# Bariloche-XTC: synthesis, layout and checks of the partition and the top
SHELL = /bin/bash
.DEFAULT_GOAL = ci

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
PART_RTL := $(call design_files,designs/xtc_part.json)
TOP_RTL := $(call design_files,design.json)

# A stage runs again when the contents of its inputs change, whatever their dates.
# $(call content_stamp,STAMP,FILES,TEXT) rewrites STAMP only when the hashes of FILES or TEXT differ.
define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo "$(3)"; } > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi
endef

# Release 1.1: the sources of 1.0.1 with the patches of eco/ applied, in a copy under build/
ECO_SRC = build/eco/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_TOP_RTL := $(call design_files,eco/design.json)

$(ECO_SRC)/inputs.sha256: FORCE
	$(call content_stamp,$@,$(TOP_RTL) $(wildcard tb/*.sv tb/models/*.v) $(ECO_PATCHES),)

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha256
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $@
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do echo "applying $$patch"; patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	@touch $@

$(ECO_TOP_RTL): $(ECO_SRC)/applied

.PHONY: eco-src eco-bench eco-verify
eco-src: $(ECO_SRC)/applied

# Bench, coverage and mutants of release 1.1's RTL
eco-bench: eco-src
	signoff run signoff/xtc_top_snapshot.toml --only lock,design,bench --out build/so_eco_bench
eco-verify: eco-src
	signoff run signoff/xtc_top_snapshot.toml --only lock,design,bench,coverage,mutants --out build/so_eco_verify

# The testbench in tb/, in 1.0.1's nine runs, on release 1.1's RTL and on the ECO top's netlist
.PHONY: eco-bench-base
eco-bench-base: eco-src
	signoff run signoff/xtc_top_snapshot.toml -D design_file=eco/design_1_0_1_bench.json --only lock,design,bench,gatesim \
	  --out build/so_eco_bench_base

# Release 1.1's top is the ECO: the top's checks, hand-off, release bars and pictures take
# its layout and sign-off run. TOP_VARIANT=base SO_TOP=build/so_top TOP_SIGNOFF=signoff/xtc_top.toml
# TOP_DENSITY_SIGNOFF=signoff/xtc_top_density.toml CHECK_TOP_RTL='$$(TOP_RTL)' give those of 1.0.1.
TOP_VARIANT ?= eco
SO_TOP ?= build/so_top_snapshot
TOP_SIGNOFF ?= signoff/xtc_top_snapshot.toml
TOP_DENSITY_SIGNOFF ?= signoff/xtc_top_snapshot_density.toml
CHECK_TOP_RTL ?= $(ECO_TOP_RTL)

include tools/synth.mk

# Layout of both levels
PART_SDC = constraints/xtc_part_flow.sdc
TOP_SDC = constraints/xtc_top_flow.sdc
-include tools/pnr.mk

# Synthesis
.PHONY: synth-part synth-top
synth-part: $(PART_NETLIST)
synth-top: $(TOP_NETLIST)

# Equivalence of the partition with its RTL, after synthesis and after placement
.PHONY: equiv-part equiv-placed
equiv-part: $(SYN)/xtc_part/eq_synth/passed
equiv-placed: place-part $(PART_NETLIST)
	@$(MAKE) --no-print-directory $(SYN)/xtc_part/eq_placed/passed

# Testbench on the RTL, with the design description and the locked limits
.PHONY: bench
bench:
	signoff run signoff/xtc_top.toml --only lock,design,bench --out build/so_bench

# Every run of the bench on a copy of the RTL with four multipliers
CMUL4_RTL = build/cmul4/rtl
.PHONY: bench-cmul4
bench-cmul4:
	@rm -rf $(CMUL4_RTL); mkdir -p $(CMUL4_RTL)
	@cp rtl/*.sv $(CMUL4_RTL)/
	@sed -i 's/^\(  parameter int NUM_CMUL = \)2;/\14;/' $(CMUL4_RTL)/xtc_pkg.sv
	@grep -q '^  parameter int NUM_CMUL = 4;' $(CMUL4_RTL)/xtc_pkg.sv || { echo "NUM_CMUL not set in $(CMUL4_RTL)/xtc_pkg.sv"; exit 1; }
	signoff run signoff/xtc_top.toml -D design_file=designs/xtc_top_cmul4.json --only lock,design,bench \
	  --out build/so_bench_cmul4

# Coverage of the RTL by the bench, and the mutants of both levels
.PHONY: verify
verify:
	signoff run signoff/xtc_top.toml --only lock,design,bench,coverage,mutants --out build/so_verify_top
	signoff run signoff/xtc_part.toml --only mutants --out build/so_verify_part

# Placement and floorplan checks
.PHONY: place-part place-top floorplan-check
place-part: $(PART_NETLIST)
	@$(MAKE) --no-print-directory pnr-part-place
place-top: $(TOP_NETLIST)
	@$(MAKE) --no-print-directory pnr-top-place
floorplan-check: place-part
	@$(MAKE) --no-print-directory check-floorplan-part

# Constraints of every level against the limits: the placed partition, the synthesized top
PART_PLACED_DEF = $(PART_VIEWS)/3_place.def
.PHONY: early early-part early-top
early: early-part early-top
early-part: place-part
	signoff run signoff/xtc_part.toml --early $(PART_PLACED_DEF)
early-top: $(TOP_NETLIST)
	signoff run signoff/xtc_top.toml --early $(TOP_NETLIST)

# $(call run_steps,STEPS) makes each step whatever the others gave, and closes
# with a count of both kinds
define run_steps
	@passed=0; failed=0; \
	for step in $(1); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "== $$step passed"; \
	  else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

# Landing checks
CI_STEPS = verify bench-cmul4 eco-verify place-part equiv-placed early-part early-top floorplan-check antenna-case splice-case
.PHONY: ci
ci:
	$(call run_steps,$(CI_STEPS))

# The project's own checks of the final layout across both levels, each run whatever the others gave
include tools/checks.mk
CHECK_STEPS = flat-timing clock-insertion clock-arrival scan-shift four-state four-state-netlist layout-check bus-plan antenna \
  current-density current-density-case
.PHONY: checks
checks:
	$(call run_steps,$(CHECK_STEPS))

# Hand-off views of both levels from the last layouts and their sign-off runs, and the
# top's timing view against flat timing
include tools/handoff.mk

# The antenna rule on the top's merged GDS with a diode counted only where it is
# joined (the partitions' abstracts carry no antenna areas), and the same check on
# a small GDS that it must fail
ANTENNA_GDS ?= $(TOP_RESULTS)/6_final.gds
ANTENNA_TOP ?= xtc_top
.PHONY: antenna antenna-case
antenna:
	python3 scripts/antenna_check.py --gds $(ANTENNA_GDS) --top $(ANTENNA_TOP) --out $(CHECKS)/antenna
antenna-case:
	@mkdir -p $(CHECKS)/antenna_case
	@python3 tests/cases/antenna_case.py $(CHECKS)/antenna_case/case.gds
	@python3 scripts/antenna_check.py --gds $(CHECKS)/antenna_case/case.gds --top antenna_case \
	  --out $(CHECKS)/antenna_case > $(CHECKS)/antenna_case/check.log 2>&1; status=$$?; cat $(CHECKS)/antenna_case/check.log; \
	  if [ $$status -eq 1 ] && grep -q '^  Ant.b_Metal1: 2 markers$$' $(CHECKS)/antenna_case/check.log; then \
	    echo "antenna case: the check failed on both gates, as it must"; \
	  else echo "antenna case: the check did not fail on both gates (status $$status)"; exit 1; fi

# The ECO's DEF splice on small DEFs: one that it must splice, and three bad ones that it must refuse
.PHONY: splice-case
splice-case:
	python3 tests/cases/def_splice_case.py scripts/def_splice.py $(CHECKS)/splice_case

# Supply current density of both levels against the technology LEF's DC limits, from the
# currents of sign-off's IR runs, and the same check on the partition's currents scaled up,
# which it must fail
DENSITY_LEFS = --tech-lef $(KIT_LEF)/sg13g2_tech.lef --lef $(KIT_LEF)/sg13g2_stdcell.lef
CURRENT_CASE_FACTOR ?= 20
.PHONY: current-density current-density-case
current-density:
	@mkdir -p $(CHECKS)
	@status=0; \
	python3 scripts/current_density.py --ir $(SO_PART)/ir --def $(PART_RESULTS)/6_final.def $(DENSITY_LEFS) \
	  --lef $(KIT_LEF)/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef > $(CHECKS)/current_density_part.log 2>&1 || status=1; \
	echo "xtc_part:"; cat $(CHECKS)/current_density_part.log; \
	python3 scripts/current_density.py --ir $(SO_TOP)/ir --def $(TOP_RESULTS)/6_final.def $(DENSITY_LEFS) \
	  --lef $(KIT_LEF)/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef --lef $(PART_RESULTS)/xtc_part.lef \
	  > $(CHECKS)/current_density_top.log 2>&1 || status=1; \
	echo "xtc_top:"; cat $(CHECKS)/current_density_top.log; \
	exit $$status
current-density-case:
	@rm -rf $(CHECKS)/current_density_case; mkdir -p $(CHECKS)/current_density_case
	@python3 tests/cases/current_density_case.py --ir $(SO_PART)/ir --out $(CHECKS)/current_density_case \
	  --factor $(CURRENT_CASE_FACTOR)
	@python3 scripts/current_density.py --ir $(CHECKS)/current_density_case --def $(PART_RESULTS)/6_final.def \
	  $(DENSITY_LEFS) --lef $(KIT_LEF)/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef \
	  > $(CHECKS)/current_density_case/check.log 2>&1; status=$$?; tail -3 $(CHECKS)/current_density_case/check.log; \
	  if [ $$status -eq 1 ] && grep -q '^CURRENT DENSITY FAIL$$' $(CHECKS)/current_density_case/check.log; then \
	    echo "current density case: the check failed on currents $(CURRENT_CASE_FACTOR) times the partition's, as it must"; \
	  else echo "current density case: the check did not fail (status $$status)"; exit 1; fi

# Feed points of the top's IR run at both ends of each TopMetal2 strap, from the routed DEF
.PHONY: power-sources
power-sources:
	python3 scripts/power_sources.py $(TOP_RESULTS)/6_final.def TopMetal2 VDD VSS > signoff/xtc_top_power.toml

# Current at each of those feed points in the top's last sign-off run
.PHONY: feed-currents
feed-currents:
	python3 scripts/feed_currents.py signoff/xtc_top_power.toml $(SO_TOP)/ir doc/feed_currents_table.rst

# Both levels from their netlists to GDS and 1.0.1's top on to the ECO of release 1.1, then
# the full sign-off of the partition and, since its power and levels checks read the
# partition's run, then of the ECO top, each recording its figures, and the project's own
# checks on sign-off's netlists and parasitics of those layouts. The checks' inputs are named
# on the command line, since this make exports the inputs that it found before sign-off had run.
SIGNOFF_FLAGS ?=
RELEASE_PART_CORES ?= 6
DENSITY_CORES ?= 6
.PHONY: signoff signoff-base-top
signoff: $(PART_NETLIST)
	$(MAKE) --no-print-directory pnr-part-abstract
	$(MAKE) --no-print-directory $(TOP_NETLIST)
	$(MAKE) --no-print-directory pnr-top-finish
	$(MAKE) --no-print-directory pnr-top-eco
	@status=0; \
	signoff run signoff/xtc_part.toml -j $(PNR_CORES) --record $(SIGNOFF_FLAGS) --out $(SO_PART) || status=1; \
	signoff run $(TOP_SIGNOFF) -j $(PNR_CORES) --record $(SIGNOFF_FLAGS) --out $(SO_TOP) || status=1; \
	$(MAKE) --no-print-directory checks CHECK_PART_NETLIST=$(SO_PART)/layout/final.v \
	  CHECK_TOP_NETLIST=$(SO_TOP)/layout/final.v CHECK_PART_PARASITICS=$(SO_PART)/parasitics \
	  CHECK_TOP_PARASITICS=$(SO_TOP)/parasitics || status=1; \
	exit $$status

# Release 1.0.1's top alone, on its own routed database, outside make signoff
signoff-base-top:
	$(MAKE) --no-print-directory pnr-top-finish
	signoff run signoff/xtc_top.toml -j $(PNR_CORES) $(SIGNOFF_FLAGS) --out build/so_top

# The release bars on the same layouts, both levels side by side, after make signoff
.PHONY: release
release:
	@status=0; \
	signoff run signoff/xtc_part.toml --release -j $(RELEASE_PART_CORES) --out build/so_part_release > build/so_part_release.log 2>&1 & part=$$!; \
	signoff run $(TOP_SIGNOFF) --release -j $(PNR_CORES) --out $(SO_TOP)_release || status=1; \
	wait $$part || status=1; tail -3 build/so_part_release.log; \
	exit $$status

# The kit's density rules on the top's merged GDS, with the rest of its DRC
.PHONY: signoff-density
signoff-density:
	signoff run $(TOP_DENSITY_SIGNOFF) --only drc -j $(DENSITY_CORES) --out build/so_top_density

# Flat timing again with every capacitance of both levels raised by FILL_CAP_FACTOR, a
# bound on what the fill, which sign-off's extraction leaves out, could take from the margins
FILL_CAP_FACTOR ?= 1.5
.PHONY: fill-bound
fill-bound:
	python3 scripts/scale_spef.py $(CHECK_TOP_PARASITICS) $(CHECKS)/fill_bound/top $(FILL_CAP_FACTOR)
	python3 scripts/scale_spef.py $(CHECK_PART_PARASITICS) $(CHECKS)/fill_bound/part $(FILL_CAP_FACTOR)
	$(MAKE) --no-print-directory flat-timing CHECKS=$(CHECKS)/fill_bound \
	  CHECK_TOP_PARASITICS=$(CHECKS)/fill_bound/top CHECK_PART_PARASITICS=$(CHECKS)/fill_bound/part

# Pictures of both routed levels
IMAGE_WIDTH = 640
KIT_LEFS = $(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef
IMAGE_LEFS_xtc_part = $(KIT_LEFS) $(KIT_LEF)/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef
IMAGE_LEFS_xtc_top = $(KIT_LEFS) $(KIT_LEF)/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef $(PART_RESULTS)/xtc_part.lef
.PHONY: images
images: doc/images/xtc_part.png doc/images/xtc_top.png
doc/images/xtc_part.png: $(PART_RESULTS)/6_final.def scripts/layout_image.tcl
doc/images/xtc_top.png: $(TOP_RESULTS)/6_final.def scripts/layout_image.tcl
doc/images/%.png:
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(IMAGE_LEFS_$*)" IMAGE_DEF=$< IMAGE_WIDTH=$(IMAGE_WIDTH) IMAGE_FILE=$@ \
	  openroad -exit -no_init -no_splash scripts/layout_image.tcl > $(PNR_BUILD)/$*_image.log 2>&1

.PHONY: clean
clean:
	rm -rf build/syn build/pnr build/signoff build/so_bench
