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

include tools/synth.mk

# Layout of both levels
PART_SDC = constraints/xtc_part_func.sdc
TOP_SDC = constraints/xtc_top_func.sdc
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

# Landing checks, each step run whatever the others gave
CI_STEPS = bench place-part equiv-placed early-part early-top floorplan-check
.PHONY: ci
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "== $$step passed"; \
	  else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Full sign-off of both levels, partition first
.PHONY: signoff
signoff: $(PART_NETLIST) $(TOP_NETLIST)
	$(MAKE) --no-print-directory pnr-part-route pnr-part-abstract
	$(MAKE) --no-print-directory pnr-top-route
	signoff run signoff/xtc_part.toml
	signoff run signoff/xtc_top.toml

.PHONY: clean
clean:
	rm -rf build/syn build/pnr build/signoff build/so_bench
