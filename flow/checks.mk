# own checks, on what the flow left in build/ unless the databases are named
VDS_CHECK_OUT := $(VDS_ROOT_DIR)/build/checks
VDS_CHECK_TILE_DB ?= $(VDS_TILE_RESULTS)/3_place.odb
VDS_CHECK_TOP_DB ?= $(VDS_TOP_RESULTS)/3_place.odb
VDS_SLVT_LIMIT := 0.32

# The final databases are those that the sign-off configurations name through
# their variant. make signoff points the own checks at them.
vds_variant = $(shell python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb")).get("vars", {}).get("variant", ""))' \
  $(VDS_ROOT_DIR)/signoff/$(1).toml)
VDS_VARIANT_vds_tile := $(call vds_variant,vds_tile)
VDS_VARIANT_vds_top := $(call vds_variant,vds_top)
VDS_FINAL_TILE := $(VDS_FLOW_BUILD)/vds_tile/results/asap7/vds_tile/$(VDS_VARIANT_vds_tile)
VDS_FINAL_TOP := $(VDS_FLOW_BUILD)/vds_top/results/asap7/vds_top/$(VDS_VARIANT_vds_top)
VDS_FINAL_CHECKS = VDS_CHECK_TILE_DB=$(VDS_FINAL_TILE)/6_final.odb VDS_CHECK_TOP_DB=$(VDS_FINAL_TOP)/6_final.odb \
  VDS_CLOCK_TILE_DB=$(VDS_FINAL_TILE)/6_final.odb VDS_CLOCK_TILE_SDC=$(VDS_FINAL_TILE)/6_final.sdc \
  VDS_CLOCK_TILE_SPEF=$(VDS_FINAL_TILE)/vds_tile_slow.spef VDS_CLOCK_TOP_DB=$(VDS_FINAL_TOP)/6_final.odb \
  VDS_CLOCK_TOP_SDC=$(VDS_FINAL_TOP)/6_final.sdc VDS_CLOCK_TOP_SPEF=$(VDS_FINAL_TOP)/6_final.spef VDS_CLOCK_RENAME=1 \
  VDS_FLAT_TOP_NETLIST=$(VDS_FINAL_TOP)/6_final.v VDS_FLAT_TOP_SPEF=$(VDS_FINAL_TOP)/6_final.spef \
  VDS_POWER_TILE_DB=$(VDS_FINAL_TILE)/6_final.odb VDS_POWER_TILE_SPEF=$(VDS_FINAL_TILE)/vds_tile_typ.spef \
  VDS_POWER_TOP_DB=$(VDS_FINAL_TOP)/6_final.odb VDS_POWER_TOP_SPEF=$(VDS_FINAL_TOP)/6_final.spef VDS_POWER_THREADS=2

# Outline targets of the floorplan check, width to height. The outline is
# rounded to whole sites and rows and carries two margin rows on each side,
# which moves its ratio by well under 1% from the sizing target. They stand
# here rather than in the levels' config.mk, whose content the flow's stamps
# hash, so that a change to the check does not rebuild the levels.
VDS_OUTLINE_RATIO_vds_tile := 1:1.4
VDS_OUTLINE_RATIO_vds_top := 3:2
VDS_OUTLINE_TOLERANCE := 0.02
vds_outline = VDS_OUTLINE_RATIO=$(VDS_OUTLINE_RATIO_$(1)) VDS_OUTLINE_TOLERANCE=$(VDS_OUTLINE_TOLERANCE)

VDS_FLAT_RUNS := $(foreach corner,slow fast,$(foreach mode,func shift,flat-timing-$(corner)-$(mode)))

.PHONY: scan-sim-tile scan-sim-top reset-4state slvt-share slvt-share-tile slvt-share-top spare-check-tile spare-check-top \
  clock-tree clock-tree-tile clock-tree-top \
  flat-timing flat-timing-slow flat-timing-fast $(VDS_FLAT_RUNS) \
  idle-power-tile idle-power-top idle-power-breakdown-top rtl-freeze rtl-freeze-test bench-probe bench-probe-test \
  checks-test scan-sim-test reset-4state-test slvt-share-test clock-tree-test flat-timing-test idle-power-test \
  memory-paths-tile memory-paths-test

scan-sim-tile:
	bash $(VDS_ROOT_DIR)/scripts/scan_sim.sh $(VDS_CHECK_OUT)/scan_vds_tile $(VDS_CHECK_TILE_DB)

scan-sim-top:
	bash $(VDS_ROOT_DIR)/scripts/scan_sim.sh $(VDS_CHECK_OUT)/scan_vds_top $(VDS_CHECK_TILE_DB) $(VDS_CHECK_TOP_DB)

reset-4state:
	bash $(VDS_ROOT_DIR)/scripts/reset_x.sh $(VDS_CHECK_OUT)/reset_x $(call vds_rtl,vds_top)

# The verdict line is required as well as the exit status, so that a crash
# of the tool after its last command cannot pass.
vds_slvt = VDS_SLVT_DB=$(1) VDS_SLVT_LIMIT=$(VDS_SLVT_LIMIT) \
  openroad -no_init -threads 1 -exit $(VDS_ROOT_DIR)/scripts/slvt_share.tcl > $(VDS_CHECK_OUT)/slvt_$(2).log 2>&1; \
  status=$$?; grep "^slvt-share" $(VDS_CHECK_OUT)/slvt_$(2).log; \
  [ $$status = 0 ] && grep -q "^slvt-share PASS" $(VDS_CHECK_OUT)/slvt_$(2).log

slvt-share: slvt-share-tile slvt-share-top
slvt-share-tile:
	@mkdir -p $(VDS_CHECK_OUT)
	@$(call vds_slvt,$(VDS_CHECK_TILE_DB),vds_tile)
slvt-share-top:
	@mkdir -p $(VDS_CHECK_OUT)
	@$(call vds_slvt,$(VDS_CHECK_TOP_DB),vds_top)

# spare cells of either level, with the settings of its config.mk
spare-check-tile:
	$(call vds_spare_check,tile,$(VDS_CHECK_TILE_DB))
spare-check-top:
	$(vds_top_orfs) run RUN_SCRIPT=$(VDS_ROOT_DIR)/scripts/check_spares.tcl RUN_LOG_NAME_STEM=check_spares_top \
	  VDS_CHECK_DB=$(VDS_CHECK_TOP_DB)

# Clock arrivals at every sink, one corner a session. The tile is read after
# its clock tree with placement parasitics and clock wires on M5, as its tree
# was built; the top is read routed with its SPEF.
VDS_CLOCK_TILE_DB ?= $(VDS_TILE_RESULTS)/4_cts.odb
VDS_CLOCK_TILE_SDC ?= $(VDS_TILE_RESULTS)/4_cts.sdc
VDS_CLOCK_TILE_SPEF ?=
VDS_CLOCK_TOP_DB ?= $(VDS_TOP_RESULTS)/6_final.odb
VDS_CLOCK_TOP_SDC ?= $(VDS_TOP_RESULTS)/6_final.sdc
VDS_CLOCK_TOP_SPEF ?= $(VDS_TOP_RESULTS)/6_final.spef
VDS_CLOCK_RENAME ?= 0
VDS_CLOCK_CORNERS := slow fast
VDS_CHECK_THREADS ?= 2

vds_clock = $(2) run RUN_SCRIPT=$(VDS_ROOT_DIR)/scripts/clock_tree.tcl RUN_LOG_NAME_STEM=clock_tree_$(3) \
  NUM_CORES=$(VDS_CHECK_THREADS) CORNERS=$(3) VDS_CLOCK_DB=$(4) VDS_CLOCK_SDC=$(5) VDS_CLOCK_SPEF=$(6) \
  VDS_CLOCK_NAMES="$(7)" VDS_CLOCK_RENAME=$(VDS_CLOCK_RENAME) VDS_CLOCK_OUT=$(VDS_CHECK_OUT)/clock_$(1) $(8) \
  > $(VDS_CHECK_OUT)/clock_tree_$(1)_$(3).log 2>&1; \
  status=$$?; grep "^clock-tree" $(VDS_CHECK_OUT)/clock_tree_$(1)_$(3).log; \
  [ $$status = 0 ] && grep -q "^clock-tree PASS" $(VDS_CHECK_OUT)/clock_tree_$(1)_$(3).log || failed=1;

clock-tree: clock-tree-tile clock-tree-top
clock-tree-tile:
	@mkdir -p $(VDS_CHECK_OUT)
	@failed=0; $(foreach corner,$(VDS_CLOCK_CORNERS),$(call vds_clock,vds_tile,$(call vds_orfs,vds_tile),$(corner),$(VDS_CLOCK_TILE_DB),$(VDS_CLOCK_TILE_SDC),$(VDS_CLOCK_TILE_SPEF),core_clk,VDS_CLOCK_WIRE_LAYER=M5)) exit $$failed
# The top is also timed at the typical corner, whose libraries its flow
# configuration leaves out, for the insertion delay at its port registers
# that the integration notes give at each corner.
VDS_CLOCK_TOP_TYP := TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(VDS_TILE_VIEWS)/vds_tile_typ.lib'
clock-tree-top:
	@mkdir -p $(VDS_CHECK_OUT)
	@failed=0; $(foreach corner,slow typ fast,$(call vds_clock,vds_top,$(vds_top_orfs),$(corner),$(VDS_CLOCK_TOP_DB),$(VDS_CLOCK_TOP_SDC),$(VDS_CLOCK_TOP_SPEF),core_clk apb_clk,$(if $(filter typ,$(corner)),$(VDS_CLOCK_TOP_TYP)))) exit $$failed

# flat timing of both routed levels, one corner and one mode a run
# The tile's netlist and its extracted parasitics come from its hand-off views,
# and the tile's timing views serve only the top's session alone. ASAP7 has
# one set of extraction rules, so the top's one SPEF serves both corners.
VDS_FLAT_TOP_NETLIST ?= $(VDS_TOP_RESULTS)/6_final.v
VDS_FLAT_TOP_SPEF ?= $(VDS_TOP_RESULTS)/6_final.spef
VDS_FLAT_TILE_VIEWS ?= $(VDS_TILE_VIEWS)
VDS_FLAT_TILE_NETLIST ?= $(VDS_FLAT_TILE_VIEWS)/vds_tile.v
VDS_FLAT_TILE_SPEF ?=
VDS_FLAT_TILE_ESTIMATE ?=
VDS_FLAT_LIBERTY_slow := SLOW_LIB_FILES
VDS_FLAT_LIBERTY_fast := FAST_LIB_FILES
vds_flat_liberty = VDS_FLAT_LIBERTY="$$($(call vds_orfs,vds_tile) print-$(VDS_FLAT_LIBERTY_$(1)) | sed -n 's/^$(VDS_FLAT_LIBERTY_$(1)): //p')"
vds_flat_env = $(call vds_flat_liberty,$(1)) \
  VDS_FLAT_TOP_NETLIST=$(VDS_FLAT_TOP_NETLIST) VDS_FLAT_TOP_SPEF=$(VDS_FLAT_TOP_SPEF) \
  VDS_FLAT_TILE_NETLIST=$(VDS_FLAT_TILE_NETLIST) VDS_FLAT_TILE_SPEF=$(or $(VDS_FLAT_TILE_SPEF),$(VDS_FLAT_TILE_VIEWS)/vds_tile_$(1).spef) \
  VDS_FLAT_TILE_VIEW=$(VDS_FLAT_TILE_VIEWS)/vds_tile_$(1).lib VDS_FLAT_TILE_ESTIMATE='$(VDS_FLAT_TILE_ESTIMATE)'

flat-timing: flat-timing-slow flat-timing-fast
flat-timing-slow: flat-timing-slow-func flat-timing-slow-shift
flat-timing-fast: flat-timing-fast-func flat-timing-fast-shift
$(VDS_FLAT_RUNS): flat-timing-%:
	@$(call vds_flat_env,$(firstword $(subst -, ,$*))) \
	  bash $(VDS_ROOT_DIR)/scripts/flat_timing.sh $(VDS_CHECK_OUT)/flat_$(subst -,_,$*) $(subst -, ,$*)

# memory paths of the routed tile at the slow corner, from its hand-off views
VDS_MEMORY_ENV = VDS_MEMORY_LIBERTY="$$($(call vds_orfs,vds_tile) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" \
  VDS_MEMORY_NETLIST=$(VDS_TILE_VIEWS)/vds_tile.v VDS_MEMORY_SPEF=$(VDS_TILE_VIEWS)/vds_tile_slow.spef

memory-paths-tile:
	@$(VDS_MEMORY_ENV) VDS_MEMORY_SDC=$(VDS_ROOT_DIR)/flow/sdc/vds_tile.func.sdc \
	  bash $(VDS_ROOT_DIR)/scripts/memory_paths.sh $(VDS_CHECK_OUT)/memory_paths
memory-paths-test:
	@$(VDS_MEMORY_ENV) bash $(VDS_ROOT_DIR)/tests/memory_paths/run.sh

# Idle power needs the clock tree, so it reads the tile after its clock tree
# and the routed top with its SPEF.
VDS_POWER_TILE_DB ?= $(VDS_TILE_RESULTS)/4_cts.odb
VDS_POWER_TOP_DB ?= $(VDS_TOP_RESULTS)/6_final.odb
VDS_POWER_TOP_SPEF ?= $(VDS_TOP_RESULTS)/6_final.spef
VDS_POWER_TILE_OUT := $(VDS_CHECK_OUT)/power_vds_tile
VDS_POWER_TOP_OUT := $(VDS_CHECK_OUT)/power_vds_top

idle-power-tile:
	bash $(VDS_ROOT_DIR)/scripts/idle_power_sim.sh $(VDS_POWER_TILE_OUT) $(VDS_POWER_TILE_DB)
	bash $(VDS_ROOT_DIR)/scripts/idle_power.sh $(VDS_POWER_TILE_OUT) $(VDS_POWER_TILE_OUT)/load.vcd \
	  $(VDS_POWER_TILE_OUT)/idle.vcd $(VDS_POWER_TILE_DB)

idle-power-top:
	bash $(VDS_ROOT_DIR)/scripts/idle_power_sim.sh $(VDS_POWER_TOP_OUT) $(VDS_POWER_TILE_DB) $(VDS_POWER_TOP_DB)
	bash $(VDS_ROOT_DIR)/scripts/idle_power.sh $(VDS_POWER_TOP_OUT) $(VDS_POWER_TOP_OUT)/load.vcd \
	  $(VDS_POWER_TOP_OUT)/idle.vcd $(VDS_POWER_TILE_DB) $(VDS_POWER_TOP_DB) $(VDS_POWER_TOP_SPEF)

# The top's standard-cell power by kind of cell (trunk, delay, split and tree
# buffers, clock gates, registers, the rest) on the two gate-level runs that
# idle-power-top leaves in its folder: a diagnosis with no pass bar.
VDS_POWER_TT_LIBS = $(wildcard $(foreach kind,AO INVBUF OA SEQ SIMPLE,$(foreach vt,L R SL,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)VT_TT_nldm_2*.lib*))) \
  $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x128.lib fakeram_256x64.lib)
idle-power-breakdown-top:
	set -e; for run in idle load; do \
	  VDS_POWER_LIBS='$(VDS_POWER_TT_LIBS)' VDS_POWER_DB=$(VDS_POWER_TOP_DB) VDS_POWER_SDC=$(basename $(VDS_POWER_TOP_DB)).sdc \
	  VDS_POWER_SPEF=$(VDS_POWER_TOP_SPEF) VDS_POWER_VCD=$(VDS_POWER_TOP_OUT)/$$run.vcd VDS_POWER_SCOPE=vds_power_top/vds_tb/dut \
	  openroad -no_init -threads 1 -exit $(VDS_ROOT_DIR)/scripts/idle_power_breakdown.tcl > $(VDS_POWER_TOP_OUT)/breakdown_$$run.log 2>&1 || true; \
	  echo "$$run run:"; grep "^idle-power-breakdown" $(VDS_POWER_TOP_OUT)/breakdown_$$run.log || true; \
	  grep -q "^idle-power-breakdown done" $(VDS_POWER_TOP_OUT)/breakdown_$$run.log; done

# The RTL of both levels against the manifest written at freeze. After
# freeze, an RTL change rewrites the manifest in the same commit, with the
# report, review or failing test that called for it.
rtl-freeze:
	bash $(VDS_ROOT_DIR)/scripts/rtl_freeze.sh $(VDS_ROOT_DIR) $(VDS_ROOT_DIR)/signoff/rtl_freeze.sha256

# The testbench's runs with probes inside the tiles: the root gate's wake
# after every beat and the contention of each node bank.
bench-probe:
	bash $(VDS_ROOT_DIR)/scripts/bench_probe.sh $(VDS_CHECK_OUT)/bench_probe

# failing-input tests of the checks above
checks-test: scan-sim-test reset-4state-test slvt-share-test clock-tree-test flat-timing-test memory-paths-test idle-power-test rtl-freeze-test \
  bench-probe-test feed-points-test handoff-sdc-test
bench-probe-test:
	bash $(VDS_ROOT_DIR)/tests/bench_probe/run.sh
rtl-freeze-test:
	bash $(VDS_ROOT_DIR)/tests/rtl_freeze/run.sh
scan-sim-test:
	VDS_CHECK_ODB=$(VDS_CHECK_TILE_DB) bash $(VDS_ROOT_DIR)/tests/scan_sim/run.sh
reset-4state-test:
	bash $(VDS_ROOT_DIR)/tests/reset_x/run.sh
slvt-share-test:
	VDS_CHECK_ODB=$(VDS_CHECK_TILE_DB) bash $(VDS_ROOT_DIR)/tests/slvt_share/run.sh
clock-tree-test:
	VDS_CHECK_ODB=$(VDS_CLOCK_TILE_DB) VDS_CHECK_SDC=$(VDS_CLOCK_TILE_SDC) \
	  VDS_CHECK_RUN="$(call vds_orfs,vds_tile) run RUN_SCRIPT=$(VDS_ROOT_DIR)/scripts/clock_tree.tcl NUM_CORES=$(VDS_CHECK_THREADS) VDS_CLOCK_WIRE_LAYER=M5" \
	  bash $(VDS_ROOT_DIR)/tests/clock_tree/run.sh
flat-timing-test:
	$(call vds_flat_env,slow) bash $(VDS_ROOT_DIR)/tests/flat_timing/run.sh
idle-power-test:
	VDS_CHECK_ODB=$(VDS_POWER_TILE_DB) VDS_POWER_RUN=$(VDS_POWER_TILE_OUT) bash $(VDS_ROOT_DIR)/tests/idle_power/run.sh

# Feed points of the top's drop analysis, on its M9 straps as the
# specification places them. The sign-off configuration includes the
# committed file, and feed-points-check fails when the grid of the built top
# no longer gives the same points.
VDS_FEED_PITCH := 86.4
VDS_FEED_REFERENCE ?= $(VDS_ROOT_DIR)/signoff/vds_top.feed.toml
vds_feed = VDS_CHECK_DB=$(VDS_TOP_RESULTS)/2_floorplan.odb VDS_FEED_PITCH=$(VDS_FEED_PITCH) VDS_FEED_OUT=$(1) \
  openroad -no_init -threads 1 -exit $(VDS_ROOT_DIR)/scripts/feed_points.tcl

.PHONY: feed-points feed-points-check feed-points-test
feed-points:
	$(call vds_feed,$(VDS_ROOT_DIR)/signoff/vds_top.feed.toml)
feed-points-check:
	@mkdir -p $(VDS_CHECK_OUT)
	$(call vds_feed,$(VDS_CHECK_OUT)/vds_top.feed.toml)
	@if cmp -s $(VDS_CHECK_OUT)/vds_top.feed.toml $(VDS_FEED_REFERENCE); then \
	  echo "feed-points-check: passed"; \
	else \
	  echo "feed-points-check: FAIL, the built top's M9 straps give other feed points than signoff/vds_top.feed.toml (make feed-points)"; exit 1; \
	fi
feed-points-test:
	bash $(VDS_ROOT_DIR)/tests/feed_points/run.sh
