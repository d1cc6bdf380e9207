# Revision A1 is a metal-only ECO on the routed A0 tile, written as the flow
# variant a1. Its start is the A0 tile that the views and sign-off take
# (VDS_TILE_FINAL_VARIANT) unless VDS_A1_SOURCE names
# another folder with a 6_final.odb and 6_final.sdc, whose content then
# stamps the stage.
VDS_A1_PATCH ?= $(VDS_ROOT_DIR)/eco/a1/tile_patch.tcl
VDS_A1_SOURCE ?= $(VDS_TILE_FINAL_DIR)
VDS_A1_ROUTE_THREADS := 4
VDS_A1_SPARE_LIMIT := 30
VDS_TILE_A1 := $(VDS_FLOW_BUILD)/vds_tile/results/asap7/vds_tile/a1
VDS_TILE_A1_VIEWS := $(VDS_TILE)/views_a1
vds_a1 = $(call vds_orfs,vds_tile) FLOW_VARIANT=a1

ifeq ($(VDS_A1_SOURCE),$(VDS_TILE_FINAL_DIR))
VDS_A1_START_IN = $(VDS_TILE)/stamps/$(VDS_TILE_FINAL_STAGE).sha256
VDS_A1_START_BUILT = $(VDS_TILE)/stamps/$(VDS_TILE_FINAL_STAGE).done
else
VDS_A1_START_IN = $(VDS_A1_SOURCE)/6_final.odb $(VDS_A1_SOURCE)/6_final.sdc
VDS_A1_START_BUILT =
endif
VDS_TILE_A1_IN = $(VDS_A1_START_IN) $(VDS_A1_PATCH) $(addprefix $(VDS_SCRIPTS)/,tile_a1_eco.tcl a1_patch.tcl)
VDS_TILE_A1_VIEWS_IN = $(VDS_TILE)/stamps/a1.sha256 $(VDS_SCRIPTS)/tile_views.tcl

# The A1 top is the A0 top's routed database, unchanged, whose GDS is merged
# again with the A1 tile's. Its start is the signed A0 top, the variant that
# signoff/vds_top.toml names (base, eco or eco2).
VDS_TOP_A1_SOURCE ?= $(VDS_FINAL_TOP)
VDS_TOP_A1 := $(VDS_FLOW_BUILD)/vds_top/results/asap7/vds_top/a1
vds_top_a1 = $(call vds_orfs,vds_top) FLOW_VARIANT=a1 VDS_TILE_VIEWS=$(VDS_TILE_A1_VIEWS) VDS_TILE_INSERTION=view
VDS_TOP_A1_FILES := 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef

ifeq ($(VDS_TOP_A1_SOURCE),$(VDS_TOP_RESULTS))
VDS_TOP_A1_START_IN = $(VDS_TOP)/stamps/final.sha256
VDS_TOP_A1_START_BUILT = $(VDS_TOP)/stamps/final.done
else ifeq ($(VDS_TOP_A1_SOURCE),$(VDS_TOP_ECO))
VDS_TOP_A1_START_IN = $(VDS_TOP)/stamps/eco.sha256
VDS_TOP_A1_START_BUILT = $(VDS_TOP)/stamps/eco.done
else ifeq ($(VDS_TOP_A1_SOURCE),$(VDS_TOP_ECO2))
VDS_TOP_A1_START_IN = $(VDS_TOP)/stamps/eco2.sha256
VDS_TOP_A1_START_BUILT = $(VDS_TOP)/stamps/eco2.done
else
VDS_TOP_A1_START_IN = $(addprefix $(VDS_TOP_A1_SOURCE)/,$(VDS_TOP_A1_FILES))
VDS_TOP_A1_START_BUILT =
endif
VDS_TOP_A1_IN = $(VDS_TOP_A1_START_IN) $(VDS_TILE)/stamps/a1_views.sha256

# A1 synthesis, for the sign-off's equivalence check of the A1 tile. It takes
# the tile's settings on the patched copy of the RTL and a work folder of its
# own, so the A0 results stay as they are.
VDS_TILE_A1_SYNTH := $(VDS_FLOW_BUILD)/vds_tile_a1
VDS_TILE_A1_SYNTH_IN = $(VDS_A1_RTL_PATCH) $(VDS_TILE_SYNTH_IN)
vds_a1_synth_make = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(VDS_ROOT_DIR)/flow/vds_tile/config.mk WORK_HOME=$(VDS_TILE_A1_SYNTH) \
  NUM_CORES=$(VDS_THREADS) VDS_DESIGN_JSON=$(VDS_ROOT_DIR)/designs/vds_tile_a1.json

.PHONY: tile-a1-synth
tile-a1-synth: $(VDS_TILE_A1_SYNTH)/stamps/synth.done

$(VDS_TILE_A1_SYNTH)/stamps/synth.sha256: vds-flow-force
	$(call vds_sums,$(VDS_TILE_A1_SYNTH_IN))

# a1-rtl rewrites the copy under build/a1 on every call, but the stamp alone
# decides whether synthesis runs again
$(VDS_TILE_A1_SYNTH)/stamps/synth.done: $(VDS_TILE_A1_SYNTH)/stamps/synth.sha256 | a1-rtl
	$(vds_a1_synth_make) DONT_USE_CELLS='$(VDS_DONT_USE)' clean_synth
	$(vds_a1_synth_make) DONT_USE_CELLS='$(VDS_SYNTH_DONT_USE)' synth
	mkdir -p $(VDS_TILE_A1_SYNTH)/results
	cp $(VDS_TILE_A1_SYNTH)/results/asap7/vds_tile/base/1_2_yosys.v $(VDS_TILE_A1_SYNTH)/results/1_synth.v
	$(vds_a1_synth_make) DONT_USE_CELLS='$(VDS_DONT_USE)' run RUN_SCRIPT=$(VDS_SCRIPTS)/report_stage.tcl \
	  RUN_LOG_NAME_STEM=synth_report VDS_REPORT_DB=1_synth.odb VDS_REPORT_SDC=1_synth.sdc \
	  > $(VDS_TILE_A1_SYNTH)/synth_report.txt
	touch $@

.PHONY: tile-a1 tile-a1-views top-a1 checks-a1 a1-spare-check a1-spare-check-test a1-xor a1-xor-top a1-xor-test

tile-a1: $(VDS_TILE)/stamps/a1.done
tile-a1-views: $(VDS_TILE)/stamps/a1_views.done
top-a1: $(VDS_TOP)/stamps/a1.done

$(VDS_TILE)/stamps/a1.sha256: vds-flow-force $(filter %.sha256,$(VDS_A1_START_IN))
	$(call vds_sums,$(VDS_TILE_A1_IN),threads $(VDS_A1_ROUTE_THREADS) source $(VDS_A1_SOURCE))
$(VDS_TILE)/stamps/a1_views.sha256: vds-flow-force $(VDS_TILE)/stamps/a1.sha256
	$(call vds_sums,$(VDS_TILE_A1_VIEWS_IN))
$(VDS_TOP)/stamps/a1.sha256: vds-flow-force $(filter %.sha256,$(VDS_TOP_A1_START_IN)) $(VDS_TILE)/stamps/a1_views.sha256
	$(call vds_sums,$(VDS_TOP_A1_IN),source $(VDS_TOP_A1_SOURCE))

vds_a1_corner = $(vds_a1) run RUN_SCRIPT=$(VDS_SCRIPTS)/tile_corner.tcl RUN_LOG_NAME_STEM=corner_$(1) \
  CORNERS=$(1) > $(VDS_TILE)/a1_report_$(1).txt

# Like the A0 ECO stage, the variant goes through the stock final report and
# GDS steps from its 6_1_fill.odb.
$(VDS_TILE)/stamps/a1.done: $(VDS_TILE)/stamps/a1.sha256 | $(VDS_A1_START_BUILT)
	rm -rf $(VDS_TILE_A1)
	$(vds_a1) run RUN_SCRIPT=$(VDS_SCRIPTS)/tile_a1_eco.tcl RUN_LOG_NAME_STEM=6_0_a1 \
	  VDS_A1_SOURCE=$(VDS_A1_SOURCE) VDS_A1_PATCH=$(VDS_A1_PATCH) VDS_A1_ROUTE_THREADS=$(VDS_A1_ROUTE_THREADS)
	$(vds_a1) do-6_report
	cp $(VDS_TILE_A1)/6_1_fill.sdc $(VDS_TILE_A1)/6_final.sdc
	$(vds_a1) do-gds
	$(call vds_a1_corner,slow)
	$(call vds_a1_corner,fast)
	$(call vds_a1_corner,typ)
	QT_QPA_PLATFORM=offscreen VDS_IMAGE_DB=$(VDS_TILE_A1)/6_final.odb VDS_IMAGE=$(VDS_TILE)/vds_tile_a1.png \
	  VDS_IMAGE_RESOLUTION=0.1 openroad -no_init -threads $(VDS_THREADS) -exit $(VDS_SCRIPTS)/layout_image.tcl
	touch $@

# one corner a session, as for the A0 views
vds_a1_view = $(vds_a1) run RUN_SCRIPT=$(VDS_SCRIPTS)/tile_views.tcl RUN_LOG_NAME_STEM=views_$(1) \
  CORNERS=$(1) VDS_VIEW_SOURCE=6_final VDS_VIEW_SPEF=$(VDS_TILE_A1)/vds_tile_$(1).spef VDS_TIMING_VIEW=1

$(VDS_TILE)/stamps/a1_views.done: $(VDS_TILE)/stamps/a1_views.sha256 | $(VDS_TILE)/stamps/a1.done
	$(call vds_a1_view,slow)
	$(call vds_a1_view,fast)
	$(call vds_a1_view,typ)
	cp $(VDS_TILE_A1)/6_final.v $(VDS_TILE_A1)/vds_tile.v
	cp $(VDS_TILE_A1)/6_final.sdc $(VDS_TILE_A1)/vds_tile.sdc
	rm -rf $(VDS_TILE_A1_VIEWS) && mkdir -p $(VDS_TILE_A1_VIEWS)
	cp $(addprefix $(VDS_TILE_A1)/,vds_tile.lef vds_tile.v vds_tile.sdc \
	  $(foreach corner,slow fast typ,vds_tile_$(corner).lib vds_tile_$(corner).spef)) $(VDS_TILE_A1_VIEWS)/
	cp $(VDS_TILE_A1)/6_final.gds $(VDS_TILE_A1_VIEWS)/vds_tile.gds
	touch $@

# The top's config.mk joins the tile GDS that VDS_TILE_VIEWS holds, here the
# A1 tile's. Only the SRAMs stay empty.
$(VDS_TOP)/stamps/a1.done: $(VDS_TOP)/stamps/a1.sha256 | $(VDS_TOP_A1_START_BUILT) $(VDS_TILE)/stamps/a1_views.done
	rm -rf $(VDS_TOP_A1) && mkdir -p $(VDS_TOP_A1)
	# the stock GDS step writes its log there and stops when the folder is missing
	mkdir -p $(VDS_FLOW_BUILD)/vds_top/logs/asap7/vds_top/a1 $(VDS_FLOW_BUILD)/vds_top/reports/asap7/vds_top/a1
	cp $(addprefix $(VDS_TOP_A1_SOURCE)/,$(VDS_TOP_A1_FILES)) $(VDS_TOP_A1)/
	$(vds_top_a1) GDS_ALLOW_EMPTY='fakeram.*' do-gds
	touch $@

# checks of the revision against its start
VDS_A1_CHECK_OUT := $(VDS_CHECK_OUT)/a1
VDS_A1_CHECK_A0 ?= $(VDS_A1_SOURCE)/6_final.odb
VDS_A1_CHECK_A1 ?= $(VDS_TILE_A1)/6_final.odb
VDS_A1_LAYER_MAP := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
PYTHON_EXE ?= python3

# The verdict line is required as well as the exit status, so that a crash
# after the last command cannot pass.
vds_a1_spares = VDS_ROOT=$(VDS_ROOT_DIR) VDS_CHECK_A0=$(1) VDS_CHECK_A1=$(2) VDS_CHECK_PATCH=$(3) \
  VDS_A1_SPARE_LIMIT=$(VDS_A1_SPARE_LIMIT) openroad -no_init -threads 1 -exit $(VDS_ROOT_DIR)/scripts/check_a1_spares.tcl \
  > $(4) 2>&1; status=$$?; grep "^a1-spares" $(4); \
  [ $$status = 0 ] && grep -q "^a1-spares PASS" $(4)

vds_a1_xor = $(PYTHON_EXE) $(VDS_ROOT_DIR)/scripts/xor_a1.py --layer-map $(VDS_A1_LAYER_MAP) \
  --a0 $(1) --a1 $(2) --report $(3) > $(3:.txt=.log) 2>&1; status=$$?; grep "^a1-xor" $(3:.txt=.log); \
  [ $$status = 0 ] && grep -q "^a1-xor PASS" $(3:.txt=.log)

a1-spare-check: $(VDS_TILE)/stamps/a1.done
	@mkdir -p $(VDS_A1_CHECK_OUT)
	@$(call vds_a1_spares,$(VDS_A1_CHECK_A0),$(VDS_A1_CHECK_A1),$(VDS_A1_PATCH),$(VDS_A1_CHECK_OUT)/spares.log)

a1-xor: $(VDS_TILE)/stamps/a1.done
	@mkdir -p $(VDS_A1_CHECK_OUT)
	@$(call vds_a1_xor,$(VDS_A1_SOURCE)/6_final.gds,$(VDS_TILE_A1)/6_final.gds,$(VDS_A1_CHECK_OUT)/xor_vds_tile.txt)

a1-xor-top: $(VDS_TOP)/stamps/a1.done
	@mkdir -p $(VDS_A1_CHECK_OUT)
	@$(call vds_a1_xor,$(VDS_TOP_A1_SOURCE)/6_final.gds,$(VDS_TOP_A1)/6_final.gds,$(VDS_A1_CHECK_OUT)/xor_vds_top.txt)

a1-spare-check-test: $(VDS_TILE)/stamps/a1.done
	VDS_ROOT=$(VDS_ROOT_DIR) VDS_CHECK_A0=$(VDS_A1_CHECK_A0) VDS_CHECK_A1=$(VDS_A1_CHECK_A1) VDS_CHECK_PATCH=$(VDS_A1_PATCH) \
	  VDS_A1_SPARE_LIMIT=$(VDS_A1_SPARE_LIMIT) bash $(VDS_ROOT_DIR)/tests/a1_spares/run.sh

a1-xor-test: $(VDS_TILE)/stamps/a1.done
	VDS_ROOT=$(VDS_ROOT_DIR) PYTHON_EXE=$(PYTHON_EXE) VDS_A1_LAYER_MAP=$(VDS_A1_LAYER_MAP) \
	  VDS_CHECK_A0=$(VDS_A1_SOURCE)/6_final.gds VDS_CHECK_A1=$(VDS_TILE_A1)/6_final.gds \
	  bash $(VDS_ROOT_DIR)/tests/a1_xor/run.sh

checks-a1: a1-spare-check a1-spare-check-test a1-xor a1-xor-test

# own checks of revision A1, with results in build/checks/a1
VDS_A1_TILE_DB := $(VDS_TILE_A1)/6_final.odb
VDS_A1_TOP_DB := $(VDS_TOP_A1)/6_final.odb
VDS_FLAT_RUNS_A1 := $(addsuffix -a1,$(VDS_FLAT_RUNS))

.PHONY: scan-sim-tile-a1 scan-sim-top-a1 reset-4state-a1 flat-timing-a1 flat-timing-slow-a1 flat-timing-fast-a1 \
  $(VDS_FLAT_RUNS_A1) idle-power-tile-a1 idle-power-top-a1

scan-sim-tile-a1:
	bash $(VDS_ROOT_DIR)/scripts/scan_sim.sh $(VDS_A1_CHECK_OUT)/scan_vds_tile $(VDS_A1_TILE_DB)

scan-sim-top-a1:
	bash $(VDS_ROOT_DIR)/scripts/scan_sim.sh $(VDS_A1_CHECK_OUT)/scan_vds_top $(VDS_A1_TILE_DB) $(VDS_A1_TOP_DB)

reset-4state-a1: a1-rtl
	bash $(VDS_ROOT_DIR)/scripts/reset_x.sh $(VDS_A1_CHECK_OUT)/reset_x $(call vds_files,$(VDS_ROOT_DIR)/design_a1.json)

# The top's netlist and SPEF are the A1 top's copies of the A0 top's, and the
# tile's netlist, SPEF and timing view come from the A1 views.
vds_flat_a1_env = $(call vds_flat_liberty,$(1)) \
  VDS_FLAT_TOP_NETLIST=$(VDS_TOP_A1)/6_final.v VDS_FLAT_TOP_SPEF=$(VDS_TOP_A1)/6_final.spef \
  VDS_FLAT_TILE_NETLIST=$(VDS_TILE_A1_VIEWS)/vds_tile.v VDS_FLAT_TILE_SPEF=$(VDS_TILE_A1_VIEWS)/vds_tile_$(1).spef \
  VDS_FLAT_TILE_VIEW=$(VDS_TILE_A1_VIEWS)/vds_tile_$(1).lib VDS_FLAT_TILE_ESTIMATE=

flat-timing-a1: flat-timing-slow-a1 flat-timing-fast-a1
flat-timing-slow-a1: flat-timing-slow-func-a1 flat-timing-slow-shift-a1
flat-timing-fast-a1: flat-timing-fast-func-a1 flat-timing-fast-shift-a1
$(VDS_FLAT_RUNS_A1): flat-timing-%-a1:
	@$(call vds_flat_a1_env,$(firstword $(subst -, ,$*))) \
	  bash $(VDS_ROOT_DIR)/scripts/flat_timing.sh $(VDS_A1_CHECK_OUT)/flat_$(subst -,_,$*) $(subst -, ,$*)

# The bench runs around the gate netlists take the A1 design lists, whose
# sources are the copy that a1-rtl writes.
VDS_POWER_A1_LISTS := VDS_POWER_DESIGN=design_a1.json VDS_POWER_TILE_DESIGN=designs/vds_tile_a1.json
VDS_POWER_A1_TILE_SPEF := $(VDS_TILE_A1)/vds_tile_typ.spef
VDS_POWER_TILE_A1_OUT := $(VDS_A1_CHECK_OUT)/power_vds_tile
VDS_POWER_TOP_A1_OUT := $(VDS_A1_CHECK_OUT)/power_vds_top

idle-power-tile-a1: a1-rtl
	$(VDS_POWER_A1_LISTS) bash $(VDS_ROOT_DIR)/scripts/idle_power_sim.sh $(VDS_POWER_TILE_A1_OUT) $(VDS_A1_TILE_DB)
	VDS_POWER_TILE_SPEF=$(VDS_POWER_A1_TILE_SPEF) bash $(VDS_ROOT_DIR)/scripts/idle_power.sh $(VDS_POWER_TILE_A1_OUT) \
	  $(VDS_POWER_TILE_A1_OUT)/load.vcd $(VDS_POWER_TILE_A1_OUT)/idle.vcd $(VDS_A1_TILE_DB)

idle-power-top-a1: a1-rtl
	$(VDS_POWER_A1_LISTS) bash $(VDS_ROOT_DIR)/scripts/idle_power_sim.sh $(VDS_POWER_TOP_A1_OUT) $(VDS_A1_TILE_DB) $(VDS_A1_TOP_DB)
	VDS_POWER_TILE_SPEF=$(VDS_POWER_A1_TILE_SPEF) bash $(VDS_ROOT_DIR)/scripts/idle_power.sh $(VDS_POWER_TOP_A1_OUT) \
	  $(VDS_POWER_TOP_A1_OUT)/load.vcd $(VDS_POWER_TOP_A1_OUT)/idle.vcd $(VDS_A1_TILE_DB) $(VDS_A1_TOP_DB) $(VDS_TOP_A1)/6_final.spef
