SHELL := /bin/bash
LEVELS := vds_tile vds_top

.PHONY: all model bench ci ci-bench ci-flow floorplan-check-tile early-top-synth signoff clean \
  $(addprefix bench-,$(LEVELS))

all: ci

include flow/flow.mk
include flow/checks.mk
include flow/a1.mk

model:
	$(MAKE) -C model

bench: $(addprefix bench-,$(LEVELS))

$(addprefix bench-,$(LEVELS)): bench-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants -j 3 --out build/signoff-bench/$*

# The two testbench builds and the tile flow run side by side. The top is
# judged early on its synthesized netlist, since CI places only the tile.
ci:
	$(MAKE) rtl-freeze rtl-freeze-test
	$(MAKE) -j 3 ci-bench ci-flow

ci-bench: $(addprefix bench-,$(LEVELS))

ci-flow:
	$(MAKE) tile-place
	$(MAKE) floorplan-check-tile early-tile
	$(MAKE) early-top-synth VDS_TILE_VIEWS_STAGE=placed

floorplan-check-tile: $(VDS_TILE)/stamps/place.done
	$(call vds_check,vds_tile,$(VDS_TILE_RESULTS)/3_place.odb)
	VDS_ROOT=$(VDS_ROOT_DIR) VDS_CHECK_ODB=$(VDS_TILE_RESULTS)/3_place.odb \
	  VDS_CHECK_RUN="$(call vds_orfs,vds_tile) run RUN_SCRIPT=$(VDS_ROOT_DIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_test VDS_CHECK_LIMITS=$(VDS_ROOT_DIR)/signoff/vds_tile.limits.toml $(call vds_outline,vds_tile)" \
	  bash $(VDS_ROOT_DIR)/tests/floorplan/run.sh

early-top-synth: $(VDS_TOP)/stamps/synth.done
	signoff run signoff/vds_top.toml -j $(VDS_THREADS) --early $(VDS_TOP)/results/1_synth.v \
	  --out build/signoff-early/vds_top

signoff:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --out build/signoff/$$level || exit 1; \
	done

clean:
	rm -rf build/*
