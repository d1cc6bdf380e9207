SHELL := /bin/bash
LEVELS := vds_tile vds_top

.PHONY: all model bench ci ci-bench ci-flow ci-floorplan ci-early-tile ci-early-top floorplan-check-tile early-top-synth \
  signoff signoff-tile-flow signoff-rtl-checks signoff-top-flow signoff-tile-run signoff-tile-checks \
  signoff-top-eco signoff-top-run signoff-top-checks signoff-top-flat-timing signoff-top-idle-power signoff-a1-tile \
  signoff-a1-tile-checks signoff-a1-tile-run \
  signoff-a1-top-flow signoff-a1-top signoff-a1-top-checks signoff-a1-flat-timing handoff handoff-a0 handoff-a1 \
  handoff-sdc-test clean \
  $(addprefix bench-,$(LEVELS))

all: ci

include flow/flow.mk
include flow/checks.mk
include eco/a1.mk
include flow/a1.mk

model:
	$(MAKE) -C model

# function checks of each level
# Each testbench build claims four of the run's cores, so at -j 12 the bench,
# coverage and mutant builds of a level compile side by side. The bench forks
# each test and keeps its helpers out of line, so that Verilator writes no
# single function of the whole bench: a build takes about a minute and 1 GB.
VDS_BENCH_JOBS ?= 12

bench: $(addprefix bench-,$(LEVELS))

$(addprefix bench-,$(LEVELS)): bench-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(VDS_BENCH_JOBS) --out build/signoff-bench/$*

# CI
# The two levels' function checks run beside the tile flow. Every flow call
# below runs make with -j1, since ORFS runs its do- steps in order only
# without a job server.
# The two levels' function checks and the tile flow run side by side, at six
# threads for each level's checks and four for the flow, so that the three
# keep within the machine's 15 cores.
VDS_CI_BENCH_JOBS ?= 6

ci:
	$(MAKE) rtl-freeze rtl-freeze-test
	$(MAKE) -j 3 ci-bench ci-flow VDS_BENCH_JOBS=$(VDS_CI_BENCH_JOBS)

ci-bench: $(addprefix bench-,$(LEVELS))

ci-flow:
	$(MAKE) -j1 tile-place
	$(MAKE) -j 3 ci-floorplan ci-early-tile ci-early-top

# The placed stamp is taken as made (-o) in two of the three, so that only
# one make at a time rewrites the flow's stamps.
ci-floorplan:
	$(MAKE) -j1 -o $(VDS_TILE)/stamps/place.done floorplan-check-tile
ci-early-tile:
	$(MAKE) -j1 -o $(VDS_TILE)/stamps/place.done early-tile
ci-early-top:
	$(MAKE) -j1 $(call vds_built,$(VDS_TILE)/stamps/place.done) early-top-synth VDS_TILE_VIEWS_STAGE=placed

floorplan-check-tile: $(VDS_TILE)/stamps/place.done
	$(call vds_check,vds_tile,$(VDS_TILE_RESULTS)/3_place.odb)
	VDS_ROOT=$(VDS_ROOT_DIR) VDS_CHECK_ODB=$(VDS_TILE_RESULTS)/3_place.odb \
	  VDS_CHECK_RUN="$(call vds_orfs,vds_tile) run RUN_SCRIPT=$(VDS_ROOT_DIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_test VDS_CHECK_LIMITS=$(VDS_ROOT_DIR)/signoff/vds_tile.limits.toml $(call vds_outline,vds_tile)" \
	  bash $(VDS_ROOT_DIR)/tests/floorplan/run.sh

# The top is judged early on its synthesized netlist, since CI places only
# the tile.
early-top-synth: $(VDS_TOP)/stamps/synth.done
	signoff run signoff/vds_top.toml -j $(VDS_THREADS) --early $(VDS_TOP)/results/1_synth.v \
	  --out build/signoff-early/vds_top

# sign-off run
# Each step goes through scripts/signoff_step.sh, which keeps its log and
# status in build/signoff-steps, adds its wall time to build/signoff-times.txt
# and does not start a step whose needed steps failed. The targets on one
# line of the recipe run side by side, those with prerequisites once these
# have ended, at most about 14 threads and 40 GB. A dry run (make -n) takes
# the stages of the groups and steps before as built, as the real run finds
# them, so that it lists each stage once, and prints each group's commands
# together.
VDS_SIGNOFF_JOBS := 4
VDS_DRY := $(findstring n,$(firstword -$(MAKEFLAGS)))
vds_step = $(if $(VDS_DRY),$(4),bash $(VDS_ROOT_DIR)/scripts/signoff_step.sh $(1) $(or $(2),-) $(or $(3),-) $(4))
vds_built = $(if $(VDS_DRY),$(foreach stamp,$(1),-o $(stamp)))
vds_signoff_run = $(call vds_step,signoff-$(1),$(2),,signoff run signoff/$(1).toml -j $(VDS_SIGNOFF_JOBS) --record --out build/signoff/$(1))

# the top's stage that writes the database its configuration names
VDS_SIGNOFF_STAGE_base := top-final
VDS_SIGNOFF_STAGE_eco := top-eco
VDS_SIGNOFF_STAGE_eco2 := top-eco2
VDS_SIGNOFF_TOP_STAGE = $(or $(VDS_SIGNOFF_STAGE_$(VDS_VARIANT_vds_top)),$(error no top stage writes variant '$(VDS_VARIANT_vds_top)' of signoff/vds_top.toml))

VDS_SIGNOFF_TILE_CHECKS := scan-sim-tile slvt-share-tile clock-tree-tile memory-paths-tile spare-check-tile idle-power-tile
VDS_SIGNOFF_TOP_CHECKS := feed-points-check scan-sim-top slvt-share-top clock-tree-top spare-check-top

# Revision A1: its tile ECO, views and checks run beside the A0 top's flow,
# and its tile's sign-off and the A1 top, which is the final A0 top with the
# A1 tile's GDS, with its sign-off, beside the A0 top's sign-off. The A1
# RTL's four-state reset follows A0's beside the tile flow. The A1 tile's own
# checks wait for the end of its ECO chain and of the A0 tile's checks, so
# that two idle-power builds of about 9 GB never run together. The A1 top's
# own checks wait for the A1 top and take the threads of the A1 tile's
# sign-off when it ends, in two chains: the four flat timing runs, and idle
# power then scan shift. The A1 top's idle power also waits for the A0 top's,
# since two top builds of about 10 GB beside two sign-off runs and the flat
# timing sessions ran out of memory. The A0 top's idle power and the A1 top's
# XOR and sign-off wait for the A0 top's sign-off: started beside it, the A1
# tile's sign-off, the flat timing runs and the idle-power build, the kernel
# stopped the A0 top's sign-off for lack of memory (run signoff-run-2). The
# top's steps run by hand in this order (signoff-run-3, with the A1 tile's
# sign-off done before) showed at most 29 of 47 GB in use when read now and
# then; the order in one make signoff run is not yet measured.
comma := ,
VDS_SIGNOFF_A1_TILE := tile-a1-synth tile-a1 tile-a1-views a1-spare-check a1-spare-check-test a1-xor a1-xor-test
VDS_SIGNOFF_A1_TILE_CHECKS := scan-sim-tile-a1 idle-power-tile-a1
VDS_SIGNOFF_A1_TOP_CHECKS := idle-power-top-a1 scan-sim-top-a1

VDS_SIGNOFF_STEPS = tile-flow reset-4state reset-4state-a1 top-flow signoff-vds_tile $(VDS_SIGNOFF_TILE_CHECKS) \
  $(VDS_SIGNOFF_A1_TILE) $(VDS_SIGNOFF_A1_TILE_CHECKS) top-eco signoff-vds_top floorplan-check $(VDS_SIGNOFF_TOP_CHECKS) $(VDS_FLAT_RUNS) idle-power-top \
  signoff-vds_tile_a1 top-a1 a1-xor-top signoff-vds_top_a1 $(VDS_SIGNOFF_A1_TOP_CHECKS) $(VDS_FLAT_RUNS_A1)

signoff:
	bash $(VDS_ROOT_DIR)/scripts/signoff_step.sh begin
	-$(MAKE) -j 2 $(if $(VDS_DRY),-O) signoff-tile-flow signoff-rtl-checks
	-$(MAKE) -j 4 $(if $(VDS_DRY),-O) signoff-top-flow signoff-tile-run signoff-tile-checks signoff-a1-tile signoff-a1-tile-checks
	-$(MAKE) -j 7 $(if $(VDS_DRY),-O) signoff-top-eco signoff-top-run signoff-top-checks signoff-top-flat-timing \
	  signoff-top-idle-power signoff-a1-tile-run signoff-a1-top \
	  signoff-a1-top-checks signoff-a1-flat-timing
	bash $(VDS_ROOT_DIR)/scripts/signoff_step.sh summary $(VDS_SIGNOFF_STEPS)

signoff-tile-flow:
	@$(call vds_step,tile-flow,,$(VDS_TILE)/stamps,$(MAKE) -j1 tile-views)
signoff-rtl-checks:
	@$(call vds_step,reset-4state,,,$(MAKE) -j1 reset-4state)
	@$(call vds_step,reset-4state-a1,,,$(MAKE) -j1 reset-4state-a1)

signoff-top-flow:
	@$(call vds_step,top-flow,tile-flow,$(VDS_TOP)/stamps,$(MAKE) -j1 \
	  $(call vds_built,$(VDS_TILE)/stamps/views.done) $(VDS_SIGNOFF_TOP_STAGE))
signoff-tile-run:
	@$(call vds_signoff_run,vds_tile,tile-flow)
signoff-tile-checks:
	@$(foreach check,$(VDS_SIGNOFF_TILE_CHECKS),$(call vds_step,$(check),tile-flow,,$(MAKE) -j1 $(check) $(VDS_FINAL_CHECKS)) &&) true

signoff-top-eco:
	@$(call vds_step,top-eco,top-flow,$(VDS_TOP)/stamps,$(MAKE) -j1 \
	  $(call vds_built,$(VDS_TILE)/stamps/views.done $(VDS_TOP)/stamps/final.done) top-eco)
signoff-top-run:
	@$(call vds_signoff_run,vds_top,top-flow)
signoff-top-checks:
	@$(call vds_step,floorplan-check,top-flow,,$(MAKE) -j1 -o $(VDS_TILE)/stamps/place.done \
	  -o $(VDS_TOP)/stamps/place.done floorplan-check)
	@$(foreach check,$(VDS_SIGNOFF_TOP_CHECKS),$(call vds_step,$(check),top-flow,,$(MAKE) -j1 $(check) $(VDS_FINAL_CHECKS)) &&) true
# The top's flat timing runs and its idle power stand in chains of their own
# beside the other checks, since each chain takes about as long as the rest.
signoff-top-flat-timing:
	@$(foreach check,$(VDS_FLAT_RUNS),$(call vds_step,$(check),top-flow,,$(MAKE) -j1 $(check) $(VDS_FINAL_CHECKS)) &&) true
signoff-top-idle-power: signoff-top-run
	@$(call vds_step,idle-power-top,top-flow,,$(MAKE) -j1 idle-power-top $(VDS_FINAL_CHECKS))

signoff-a1-tile:
	@$(foreach target,$(VDS_SIGNOFF_A1_TILE),$(call vds_step,$(target),tile-flow,,$(MAKE) -j1 \
	  $(call vds_built,$(VDS_TILE)/stamps/views.done) $(target)) &&) true
signoff-a1-tile-run:
	@$(call vds_signoff_run,vds_tile_a1,tile-a1-views)

# The A1 checks take a1-rtl as made (-o), since it deletes and writes again
# the copy of the A1 RTL that the A1 sign-off runs read at the same time.
VDS_A1_CHECK_SETTINGS := -o a1-rtl VDS_POWER_THREADS=2
signoff-a1-tile-checks: signoff-tile-checks signoff-a1-tile
	@$(foreach check,$(VDS_SIGNOFF_A1_TILE_CHECKS),$(call vds_step,$(check),tile-a1,,$(MAKE) -j1 $(VDS_A1_CHECK_SETTINGS) $(check)) &&) true

signoff-a1-top-flow:
	@$(call vds_step,top-a1,top-flow$(comma)tile-a1-views,,$(MAKE) -j1 \
	  $(call vds_built,$(VDS_TILE)/stamps/a1_views.done $(VDS_TOP)/stamps/final.done) top-a1)
signoff-a1-top: signoff-a1-top-flow signoff-top-run
	@$(call vds_step,a1-xor-top,top-flow$(comma)tile-a1-views,,$(MAKE) -j1 \
	  $(call vds_built,$(VDS_TILE)/stamps/a1_views.done $(VDS_TOP)/stamps/final.done $(VDS_TOP)/stamps/a1.done) a1-xor-top)
	@$(call vds_signoff_run,vds_top_a1,top-a1)
signoff-a1-top-checks: signoff-a1-top-flow signoff-a1-tile-run signoff-top-idle-power
	@$(foreach check,$(VDS_SIGNOFF_A1_TOP_CHECKS),$(call vds_step,$(check),top-a1,,$(MAKE) -j1 $(VDS_A1_CHECK_SETTINGS) $(check)) &&) true
signoff-a1-flat-timing: signoff-a1-top-flow signoff-a1-tile-run
	@$(foreach check,$(VDS_FLAT_RUNS_A1),$(call vds_step,$(check),top-a1,,$(MAKE) -j1 $(VDS_A1_CHECK_SETTINGS) $(check)) &&) true

# hand-off views
# Copied from the final databases, the tile's views and the reports of the
# last sign-off run. Nothing is rebuilt. Corners go by the flow's names.
VDS_HANDOFF := $(VDS_ROOT_DIR)/build/handoff
VDS_SIGNOFF_OUT := $(VDS_ROOT_DIR)/build/signoff
VDS_CORNER_PAIRS := slow:SS typ:TT fast:FF
vds_pair = $(word $(2),$(subst :, ,$(1)))

# The hand-off SDCs are written from each signed-off database and the
# parasitics of its sign-off run, one a level, mode and corner, with the port
# delays as figures, and each is checked against the flow SDC that sign-off
# judged. Arguments: level, revision, database, sign-off run, and for the top
# the tile's views.
VDS_HANDOFF_SDC := $(VDS_ROOT_DIR)/build/handoff-sdc
vds_kit_liberty = $$($(call vds_orfs,vds_tile) print-$(1)_LIB_FILES | sed -n 's/^$(1)_LIB_FILES: //p')
vds_handoff_sdc = VDS_HANDOFF_LIBERTY_SS="$(call vds_kit_liberty,SLOW)$(if $(5), $(5)/vds_tile_slow.lib)" \
  VDS_HANDOFF_LIBERTY_TT="$(call vds_kit_liberty,TYP)$(if $(5), $(5)/vds_tile_typ.lib)" \
  VDS_HANDOFF_LIBERTY_FF="$(call vds_kit_liberty,FAST)$(if $(5), $(5)/vds_tile_fast.lib)" \
  VDS_HANDOFF_REPORT=$(4)/report.json VDS_HANDOFF_THREADS=$(VDS_THREADS) \
  bash $(VDS_ROOT_DIR)/scripts/handoff_sdc.sh $(VDS_HANDOFF_SDC)/$(2) $(1) $(3) $(4)/parasitics
vds_handoff_sdc_views = $(foreach mode,func shift,$(foreach corner,slow typ fast,\
  sdc/$(1).$(mode).$(corner).sdc=$(VDS_HANDOFF_SDC)/$(2)/$(1).$(mode).$(corner).sdc))

VDS_HANDOFF_a0 = gds/vds_tile.gds=$(VDS_TILE)/views/vds_tile.gds gds/vds_top.gds=$(VDS_FINAL_TOP)/6_final.gds \
  lef/vds_tile.lef=$(VDS_TILE)/views/vds_tile.lef \
  $(foreach corner,slow typ fast,lib/vds_tile_$(corner).lib=$(VDS_TILE)/views/vds_tile_$(corner).lib) \
  netlist/vds_tile.v=$(VDS_TILE)/views/vds_tile.v netlist/vds_top.v=$(VDS_FINAL_TOP)/6_final.v \
  $(foreach level,$(LEVELS),signoff/$(level).report.json=$(VDS_SIGNOFF_OUT)/$(level)/report.json \
    $(call vds_handoff_sdc_views,$(level),a0) \
    $(foreach pair,$(VDS_CORNER_PAIRS),spef/$(level)_$(call vds_pair,$(pair),1).spef=$(VDS_SIGNOFF_OUT)/$(level)/parasitics/$(call vds_pair,$(pair),2).spef \
      $(foreach mode,func shift,$(foreach check,setup hold,timing/$(level).$(mode).$(call vds_pair,$(pair),1).$(check).rpt=$(VDS_SIGNOFF_OUT)/$(level)/timing/$(mode)/$(call vds_pair,$(pair),2)/$(check).rpt))) \
    $(foreach rail,VDD VSS,ir/$(level).$(rail).rpt=$(VDS_SIGNOFF_OUT)/$(level)/ir/$(rail).log \
      ir/$(level).$(rail).voltage.csv=$(VDS_SIGNOFF_OUT)/$(level)/ir/$(rail).voltage.csv)) \
  $(foreach corner,slow fast,$(foreach mode,func shift,timing/flat.$(mode).$(corner).log=$(VDS_CHECK_OUT)/flat_$(corner)_$(mode)/flat.log))
# A1: the A1 tile's views, the A1 top's GDS, the A1 sign-off runs' reports,
# the layer XOR of both levels and the flat timing logs of the A1 runs. The
# top's netlist and parasitics are the A0 top's, which A1 keeps.
VDS_FINAL_TOP_A1 := $(VDS_FLOW_BUILD)/vds_top/results/asap7/vds_top/a1
VDS_HANDOFF_a1 = gds/vds_tile.gds=$(VDS_TILE)/views_a1/vds_tile.gds gds/vds_top.gds=$(VDS_FINAL_TOP_A1)/6_final.gds \
  lef/vds_tile.lef=$(VDS_TILE)/views_a1/vds_tile.lef \
  $(foreach corner,slow typ fast,lib/vds_tile_$(corner).lib=$(VDS_TILE)/views_a1/vds_tile_$(corner).lib) \
  netlist/vds_tile.v=$(VDS_TILE)/views_a1/vds_tile.v netlist/vds_top.v=$(VDS_FINAL_TOP_A1)/6_final.v \
  $(foreach level,$(LEVELS),signoff/$(level).report.json=$(VDS_SIGNOFF_OUT)/$(level)_a1/report.json \
    $(call vds_handoff_sdc_views,$(level),a1) \
    $(foreach pair,$(VDS_CORNER_PAIRS),spef/$(level)_$(call vds_pair,$(pair),1).spef=$(VDS_SIGNOFF_OUT)/$(level)_a1/parasitics/$(call vds_pair,$(pair),2).spef \
      $(foreach mode,func shift,$(foreach check,setup hold,timing/$(level).$(mode).$(call vds_pair,$(pair),1).$(check).rpt=$(VDS_SIGNOFF_OUT)/$(level)_a1/timing/$(mode)/$(call vds_pair,$(pair),2)/$(check).rpt))) \
    $(foreach rail,VDD VSS,ir/$(level).$(rail).rpt=$(VDS_SIGNOFF_OUT)/$(level)_a1/ir/$(rail).log \
      ir/$(level).$(rail).voltage.csv=$(VDS_SIGNOFF_OUT)/$(level)_a1/ir/$(rail).voltage.csv)) \
  $(foreach level,$(LEVELS),xor/$(level).txt=$(VDS_CHECK_OUT)/a1/xor_$(level).txt) \
  $(foreach corner,slow fast,$(foreach mode,func shift,timing/flat.$(mode).$(corner).log=$(VDS_A1_CHECK_OUT)/flat_$(corner)_$(mode)/flat.log))

handoff: handoff-a0 handoff-a1

handoff-a0:
	$(call vds_handoff_sdc,vds_tile,a0,$(VDS_FINAL_TILE)/6_final.odb,$(VDS_SIGNOFF_OUT)/vds_tile)
	$(call vds_handoff_sdc,vds_top,a0,$(VDS_FINAL_TOP)/6_final.odb,$(VDS_SIGNOFF_OUT)/vds_top,$(VDS_TILE)/views)
	bash $(VDS_ROOT_DIR)/scripts/handoff.sh $(VDS_HANDOFF)/a0 $(VDS_HANDOFF_a0)
handoff-a1:
	$(call vds_handoff_sdc,vds_tile,a1,$(VDS_TILE_A1)/6_final.odb,$(VDS_SIGNOFF_OUT)/vds_tile_a1)
	$(call vds_handoff_sdc,vds_top,a1,$(VDS_FINAL_TOP_A1)/6_final.odb,$(VDS_SIGNOFF_OUT)/vds_top_a1,$(VDS_TILE_A1_VIEWS))
	bash $(VDS_ROOT_DIR)/scripts/handoff.sh $(VDS_HANDOFF)/a1 $(VDS_HANDOFF_a1)

# the hand-off SDC check on the tile after its clock tree, with placement
# parasitics unless a SPEF is named
handoff-sdc-test:
	VDS_CHECK_ODB=$(VDS_CLOCK_TILE_DB) VDS_CHECK_SPEF=$(or $(VDS_CLOCK_TILE_SPEF),estimate) \
	  VDS_HANDOFF_LIBERTY_SS="$(call vds_kit_liberty,SLOW)" VDS_HANDOFF_THREADS=$(VDS_THREADS) \
	  bash $(VDS_ROOT_DIR)/tests/handoff_sdc/run.sh

clean:
	rm -rf build/*
