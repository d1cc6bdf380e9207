VDS_ROOT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
VDS_FLOW_BUILD := $(VDS_ROOT_DIR)/build/flow
VDS_THREADS := 4
# The tile's detailed route runs alone and takes most of its flow time.
VDS_ROUTE_THREADS := 8

# The platform sets DONT_USE_CELLS with '=', so the list goes on the command
# line. DFFHQx4 has no scan twin and would be every flop otherwise.
VDS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Synthesis maps without SLVT. Mapped freely, 35% of the tile's cells were
# SLVT before placement, against a limit of 32% per level. Repair then swaps
# only the cells that need it.
VDS_SYNTH_DONT_USE := $(VDS_DONT_USE) *_ASAP7_75t_SL

# the top's sources are listed in the project's design.json
VDS_TOP_JSON ?= $(VDS_ROOT_DIR)/design.json
vds_json = $(if $(filter vds_top,$(1)),$(VDS_TOP_JSON),$(VDS_ROOT_DIR)/designs/$(1).json)

vds_make = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(VDS_ROOT_DIR)/flow/$(1)/config.mk WORK_HOME=$(VDS_FLOW_BUILD)/$(1) \
  NUM_CORES=$(VDS_THREADS) DONT_USE_CELLS='$(2)' VDS_DESIGN_JSON=$(call vds_json,$(1))
vds_orfs = $(call vds_make,$(1),$(VDS_DONT_USE))
vds_synth = $(call vds_make,$(1),$(VDS_SYNTH_DONT_USE))
vds_results = $(VDS_FLOW_BUILD)/$(1)/results/asap7/$(1)/base
vds_files = $(addprefix $(VDS_ROOT_DIR)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))
vds_rtl = $(call vds_files,$(call vds_json,$(1)))

# A stage reruns when the sha256 sums of its inputs change, not their dates.
# The sum file also holds the settings given here, and is rewritten only when
# its content differs. Synthesis takes only the source list from a design
# list, and the sums name those sources in order, so the list's other entries
# (the bench's runs) do not enter them.
define vds_sums
	@mkdir -p $(@D)
	@cd $(VDS_ROOT_DIR) && { sha256sum $(patsubst $(VDS_ROOT_DIR)/%,%,$(1)); echo 'DONT_USE_CELLS $(VDS_DONT_USE) / $(VDS_SYNTH_DONT_USE)'; $(if $(2),echo '$(2)';) } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

VDS_TILE := $(VDS_FLOW_BUILD)/vds_tile
VDS_TOP := $(VDS_FLOW_BUILD)/vds_top
VDS_TILE_RESULTS := $(call vds_results,vds_tile)
VDS_TOP_RESULTS := $(call vds_results,vds_top)
VDS_SCRIPTS := $(VDS_ROOT_DIR)/flow/scripts

# tile inputs by stage
VDS_TILE_SYNTH_IN = $(call vds_rtl,vds_tile) \
  $(VDS_ROOT_DIR)/flow/vds_tile/config.mk \
  $(VDS_ROOT_DIR)/flow/sdc/vds_tile.func.sdc $(VDS_SCRIPTS)/report_stage.tcl
VDS_TILE_FLOORPLAN_IN = $(VDS_TILE)/stamps/synth.sha256 \
  $(addprefix $(VDS_SCRIPTS)/,tile_size.tcl scan_replace.tcl tile_macros.tcl macro_keepouts.tcl tile_pdn.tcl)
VDS_TILE_PLACE_IN = $(VDS_TILE)/stamps/floorplan.sha256 $(VDS_ROOT_DIR)/flow/vds_tile/place.mk \
  $(addprefix $(VDS_SCRIPTS)/,tile_pins.tcl scan_stitch.tcl clock_root.tcl spares.tcl place_repair.tcl layout_image.tcl)
VDS_TILE_ABSTRACT_IN = $(VDS_TILE)/stamps/place.sha256 $(VDS_SCRIPTS)/tile_views.tcl
VDS_TILE_CTS_IN = $(VDS_TILE)/stamps/place.sha256 $(VDS_ROOT_DIR)/flow/vds_tile/cts.mk \
  $(addprefix $(VDS_SCRIPTS)/,pre_cts.tcl post_cts.tcl scan_enable_tree.tcl top_scan_order.tcl)
VDS_TILE_GRT_IN = $(VDS_TILE)/stamps/cts.sha256 $(VDS_ROOT_DIR)/flow/vds_tile/route.mk \
  $(VDS_SCRIPTS)/tile_grt.tcl
VDS_TILE_ROUTE_IN = $(VDS_TILE)/stamps/grt.sha256
VDS_TILE_FINAL_IN = $(VDS_TILE)/stamps/route.sha256 $(addprefix $(VDS_SCRIPTS)/,tile_corner.tcl layout_image.tcl)
VDS_TILE_ECO_IN = $(VDS_TILE)/stamps/final.sha256 $(VDS_SCRIPTS)/tile_eco.tcl $(wildcard $(VDS_SCRIPTS)/tile_eco_spares.tcl)
# The tile's views and sign-off take the routed tile of this variant: eco
# after a round of make tile-eco, base when no round is taken. The rounds on
# run tile-route-4 did not converge in the router; the round on tile-route-5
# (run tile-eco-6, 36 cells added, one clock pin moved) routed clean and is
# taken (runs/closure.rst).
VDS_TILE_FINAL_VARIANT := eco
VDS_TILE_FINAL_STAGE := $(if $(filter eco,$(VDS_TILE_FINAL_VARIANT)),eco,final)
VDS_TILE_ROUTED_VIEWS_IN = $(VDS_TILE)/stamps/$(VDS_TILE_FINAL_STAGE).sha256 $(VDS_SCRIPTS)/tile_views.tcl

# The top reads the tile through its hand-off views: LEF, one Liberty file a
# corner, GDS, netlist, SDC and SPEF, gathered in $(VDS_TILE)/views. By
# default they are the routed tile's, and the top balances the tile clock pins
# to the insertion delay that the slow view states. VDS_TILE_VIEWS_STAGE =
# placed lets the top start on the placed tile's abstract, whose registers are
# timed on an ideal clock (insertion delay 0) and which has no layout.
VDS_TILE_VIEWS_STAGE ?= routed
ifeq ($(VDS_TILE_VIEWS_STAGE),placed)
VDS_TILE_VIEWS := $(VDS_TILE_RESULTS)
VDS_TILE_VIEWS_IN = $(VDS_TILE)/stamps/abstract.sha256
VDS_TILE_VIEWS_BUILT = $(VDS_TILE)/stamps/abstract.done
VDS_TILE_INSERTION := 0
else ifeq ($(VDS_TILE_VIEWS_STAGE),routed)
VDS_TILE_VIEWS := $(VDS_TILE)/views
VDS_TILE_VIEWS_IN = $(VDS_TILE)/stamps/views.sha256
VDS_TILE_VIEWS_BUILT = $(VDS_TILE)/stamps/views.done
VDS_TILE_INSERTION := view
else
$(error VDS_TILE_VIEWS_STAGE is placed or routed, not $(VDS_TILE_VIEWS_STAGE))
endif
# The stock metrics step's power report crashed OpenSTA after the top's
# global route (signal 11 in its activity search), and it changes nothing in
# the design, so the top skips it.
vds_top_orfs = $(call vds_orfs,vds_top) VDS_TILE_VIEWS=$(VDS_TILE_VIEWS) VDS_TILE_INSERTION=$(VDS_TILE_INSERTION) SKIP_REPORT_METRICS=1

# top inputs by stage
VDS_TOP_SYNTH_IN = $(VDS_TILE_VIEWS_IN) \
  $(call vds_rtl,vds_top) $(VDS_ROOT_DIR)/flow/vds_top/config.mk \
  $(VDS_ROOT_DIR)/flow/sdc/vds_top.func.sdc $(VDS_SCRIPTS)/report_stage.tcl
VDS_TOP_PLACE_IN = $(VDS_TOP)/stamps/synth.sha256 \
  $(addprefix $(VDS_SCRIPTS)/,top_size.tcl scan_replace.tcl top_macros.tcl macro_keepouts.tcl top_regions.tcl top_pdn.tcl top_unblock.tcl \
    top_pins.tcl scan_stitch.tcl place_repair.tcl top_fences.tcl layout_image.tcl top_global_place.tcl spares.tcl)
VDS_TOP_CTS_IN = $(VDS_TOP)/stamps/place.sha256 \
  $(addprefix $(VDS_SCRIPTS)/,top_clock.tcl top_clock_balance.tcl port_skew.tcl top_scan_order.tcl top_shift_pins.tcl top_fences.tcl top_report.tcl enable_tree.tcl)
VDS_TOP_GRT_IN = $(VDS_TOP)/stamps/cts.sha256 $(addprefix $(VDS_SCRIPTS)/,top_grt_prepare.tcl top_grt_shift_hold.tcl top_shift_pins.tcl top_corridor.tcl top_fences.tcl)
VDS_TOP_ROUTE_IN = $(VDS_TOP)/stamps/grt.sha256
VDS_TOP_FINAL_IN = $(VDS_TOP)/stamps/route.sha256 $(VDS_SCRIPTS)/top_layer_rc.tcl $(VDS_SCRIPTS)/top_report.tcl
VDS_TOP_ECO_IN = $(VDS_TOP)/stamps/final.sha256 \
  $(addprefix $(VDS_SCRIPTS)/,top_eco.tcl port_skew.tcl slew_upsize.tcl top_corridor.tcl top_fences.tcl top_shift_pins.tcl top_layer_rc.tcl top_report.tcl layout_image.tcl)
VDS_TOP_ECO2_IN = $(VDS_TOP)/stamps/eco.sha256 \
  $(addprefix $(VDS_SCRIPTS)/,top_eco_hold.tcl top_fences.tcl top_shift_pins.tcl top_layer_rc.tcl top_report.tcl layout_image.tcl)

.PHONY: tile-synth tile-floorplan tile-place tile-abstract tile-cts tile-grt tile-route tile-final tile-eco tile-views \
  top-synth top-place top-cts top-grt top-route top-final top-eco top-eco2 floorplan-check spare-check spare-check-placed spare-eco-test early early-tile early-top \
  vds-flow-force

tile-synth: $(VDS_TILE)/stamps/synth.done
tile-floorplan: $(VDS_TILE)/stamps/floorplan.done
tile-place: $(VDS_TILE)/stamps/place.done
tile-abstract: $(VDS_TILE)/stamps/abstract.done
tile-cts: $(VDS_TILE)/stamps/cts.done
tile-grt: $(VDS_TILE)/stamps/grt.done
tile-route: $(VDS_TILE)/stamps/route.done
tile-final: $(VDS_TILE)/stamps/final.done
tile-eco: $(VDS_TILE)/stamps/eco.done
tile-views: $(VDS_TILE)/stamps/views.done
top-synth: $(VDS_TOP)/stamps/synth.done
top-place: $(VDS_TOP)/stamps/place.done
top-cts: $(VDS_TOP)/stamps/cts.done
top-grt: $(VDS_TOP)/stamps/grt.done
top-route: $(VDS_TOP)/stamps/route.done
top-final: $(VDS_TOP)/stamps/final.done
top-eco: $(VDS_TOP)/stamps/eco.done
top-eco2: $(VDS_TOP)/stamps/eco2.done

vds-flow-force:

$(VDS_TILE)/stamps/synth.sha256: vds-flow-force
	$(call vds_sums,$(VDS_TILE_SYNTH_IN))
$(VDS_TILE)/stamps/floorplan.sha256: vds-flow-force $(VDS_TILE)/stamps/synth.sha256
	$(call vds_sums,$(VDS_TILE_FLOORPLAN_IN))
$(VDS_TILE)/stamps/place.sha256: vds-flow-force $(VDS_TILE)/stamps/floorplan.sha256
	$(call vds_sums,$(VDS_TILE_PLACE_IN))
$(VDS_TILE)/stamps/abstract.sha256: vds-flow-force $(VDS_TILE)/stamps/place.sha256
	$(call vds_sums,$(VDS_TILE_ABSTRACT_IN))
$(VDS_TILE)/stamps/cts.sha256: vds-flow-force $(VDS_TILE)/stamps/place.sha256
	$(call vds_sums,$(VDS_TILE_CTS_IN))
$(VDS_TILE)/stamps/grt.sha256: vds-flow-force $(VDS_TILE)/stamps/cts.sha256
	$(call vds_sums,$(VDS_TILE_GRT_IN))
$(VDS_TILE)/stamps/route.sha256: vds-flow-force $(VDS_TILE)/stamps/grt.sha256
	$(call vds_sums,$(VDS_TILE_ROUTE_IN),threads $(VDS_ROUTE_THREADS))
$(VDS_TILE)/stamps/final.sha256: vds-flow-force $(VDS_TILE)/stamps/route.sha256
	$(call vds_sums,$(VDS_TILE_FINAL_IN))
$(VDS_TILE)/stamps/eco.sha256: vds-flow-force $(VDS_TILE)/stamps/final.sha256
	$(call vds_sums,$(VDS_TILE_ECO_IN),threads $(VDS_ROUTE_THREADS) $(VDS_ECO_SETTINGS))
$(VDS_TILE)/stamps/views.sha256: vds-flow-force $(VDS_TILE)/stamps/$(VDS_TILE_FINAL_STAGE).sha256
	$(call vds_sums,$(VDS_TILE_ROUTED_VIEWS_IN),variant $(VDS_TILE_FINAL_VARIANT))
$(VDS_TOP)/stamps/synth.sha256: vds-flow-force $(filter %.sha256,$(VDS_TILE_VIEWS_IN))
	$(call vds_sums,$(VDS_TOP_SYNTH_IN))
$(VDS_TOP)/stamps/place.sha256: vds-flow-force $(VDS_TOP)/stamps/synth.sha256
	$(call vds_sums,$(VDS_TOP_PLACE_IN))
$(VDS_TOP)/stamps/cts.sha256: vds-flow-force $(VDS_TOP)/stamps/place.sha256
	$(call vds_sums,$(VDS_TOP_CTS_IN))
$(VDS_TOP)/stamps/grt.sha256: vds-flow-force $(VDS_TOP)/stamps/cts.sha256
	$(call vds_sums,$(VDS_TOP_GRT_IN))
$(VDS_TOP)/stamps/route.sha256: vds-flow-force $(VDS_TOP)/stamps/grt.sha256
	$(call vds_sums,$(VDS_TOP_ROUTE_IN),threads $(VDS_ROUTE_THREADS))
$(VDS_TOP)/stamps/final.sha256: vds-flow-force $(VDS_TOP)/stamps/route.sha256
	$(call vds_sums,$(VDS_TOP_FINAL_IN),GDS_ALLOW_EMPTY $(VDS_TOP_GDS_EMPTY))
$(VDS_TOP)/stamps/eco.sha256: vds-flow-force $(VDS_TOP)/stamps/final.sha256
	$(call vds_sums,$(VDS_TOP_ECO_IN),threads $(VDS_ROUTE_THREADS) $(VDS_TOP_ECO_SETTINGS))
$(VDS_TOP)/stamps/eco2.sha256: vds-flow-force $(VDS_TOP)/stamps/eco.sha256
	$(call vds_sums,$(VDS_TOP_ECO2_IN),threads $(VDS_ROUTE_THREADS) $(VDS_TOP_ECO2_SETTINGS))

# tile
$(VDS_TILE)/stamps/synth.done: $(VDS_TILE)/stamps/synth.sha256
	$(call vds_orfs,vds_tile) clean_synth
	$(call vds_synth,vds_tile) synth
	cp $(VDS_TILE_RESULTS)/1_2_yosys.v $(VDS_TILE)/results/1_synth.v
	$(call vds_orfs,vds_tile) run RUN_SCRIPT=$(VDS_SCRIPTS)/report_stage.tcl RUN_LOG_NAME_STEM=synth_report \
	  VDS_REPORT_DB=1_synth.odb VDS_REPORT_SDC=1_synth.sdc > $(VDS_TILE)/synth_report.txt
	touch $@

$(VDS_TILE)/stamps/floorplan.done: $(VDS_TILE)/stamps/floorplan.sha256 | $(VDS_TILE)/stamps/synth.done
	$(call vds_orfs,vds_tile) do-floorplan
	touch $@

$(VDS_TILE)/stamps/place.done: $(VDS_TILE)/stamps/place.sha256 | $(VDS_TILE)/stamps/floorplan.done
	$(call vds_orfs,vds_tile) do-place
	$(call vds_orfs,vds_tile) run RUN_SCRIPT=$(VDS_SCRIPTS)/report_stage.tcl RUN_LOG_NAME_STEM=place_report \
	  VDS_REPORT_DB=3_place.odb VDS_REPORT_SDC=3_place.sdc > $(VDS_TILE)/place_report.txt
	QT_QPA_PLATFORM=offscreen VDS_IMAGE_DB=$(VDS_TILE_RESULTS)/3_place.odb VDS_IMAGE=$(VDS_TILE)/vds_tile_place.png \
	  VDS_IMAGE_RESOLUTION=0.1 openroad -no_init -threads $(VDS_THREADS) -exit $(VDS_SCRIPTS)/layout_image.tcl
	touch $@

# Each corner's timing view is written in a session of its own, so that the
# fast view does not take the slow clock-to-output.
vds_view = $(call vds_orfs,vds_tile) run RUN_SCRIPT=$(VDS_SCRIPTS)/tile_views.tcl RUN_LOG_NAME_STEM=views_$(1) \
  CORNERS=$(1) VDS_VIEW_SOURCE=3_place VDS_TIMING_VIEW=1

$(VDS_TILE)/stamps/abstract.done: $(VDS_TILE)/stamps/abstract.sha256 | $(VDS_TILE)/stamps/place.done
	$(call vds_view,slow)
	$(call vds_view,fast)
	$(call vds_view,typ)
	touch $@

$(VDS_TILE)/stamps/cts.done: $(VDS_TILE)/stamps/cts.sha256 | $(VDS_TILE)/stamps/place.done
	$(call vds_orfs,vds_tile) do-cts
	touch $@

$(VDS_TILE)/stamps/grt.done: $(VDS_TILE)/stamps/grt.sha256 | $(VDS_TILE)/stamps/cts.done
	$(call vds_orfs,vds_tile) run RUN_SCRIPT=$(VDS_SCRIPTS)/tile_grt.tcl RUN_LOG_NAME_STEM=5_1_grt
	touch $@

$(VDS_TILE)/stamps/route.done: $(VDS_TILE)/stamps/route.sha256 | $(VDS_TILE)/stamps/grt.done
	$(call vds_orfs,vds_tile) NUM_CORES=$(VDS_ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# The final report extracts each corner in a session of its own and leaves
# its SPEF beside the database.
vds_corner = $(call vds_orfs,vds_tile) run RUN_SCRIPT=$(VDS_SCRIPTS)/tile_corner.tcl RUN_LOG_NAME_STEM=corner_$(1) \
  CORNERS=$(1) > $(VDS_TILE)/route_report_$(1).txt

$(VDS_TILE)/stamps/final.done: $(VDS_TILE)/stamps/final.sha256 | $(VDS_TILE)/stamps/route.done
	$(call vds_orfs,vds_tile) do-finish
	$(call vds_orfs,vds_tile) do-gds
	$(call vds_corner,slow)
	$(call vds_corner,fast)
	$(call vds_corner,typ)
	QT_QPA_PLATFORM=offscreen VDS_IMAGE_DB=$(VDS_TILE_RESULTS)/6_final.odb VDS_IMAGE=$(VDS_TILE)/vds_tile_route.png \
	  VDS_IMAGE_RESOLUTION=0.1 openroad -no_init -threads $(VDS_THREADS) -exit $(VDS_SCRIPTS)/layout_image.tcl
	touch $@

# ECO round on the routed tile, written as the flow variant eco. Its
# 6_1_fill.odb goes through the stock final report and GDS steps. do-finish
# is not used, since it would fill again from a 5_route.odb that the variant
# does not have.
VDS_TILE_ECO := $(VDS_FLOW_BUILD)/vds_tile/results/asap7/vds_tile/eco
VDS_ECO_SETTINGS := VDS_ECO_HOLD_MARGIN=10 VDS_ECO_SLEW_MARGIN=10 VDS_ECO_SLEW_LIMIT=320 VDS_ECO_CLOCK_REACH=20
vds_eco = $(call vds_orfs,vds_tile) FLOW_VARIANT=eco
vds_eco_corner = $(vds_eco) run RUN_SCRIPT=$(VDS_SCRIPTS)/tile_corner.tcl RUN_LOG_NAME_STEM=corner_$(1) \
  CORNERS=$(1) > $(VDS_TILE)/eco_report_$(1).txt

$(VDS_TILE)/stamps/eco.done: $(VDS_TILE)/stamps/eco.sha256 | $(VDS_TILE)/stamps/final.done
	rm -rf $(VDS_TILE_ECO)
	$(vds_eco) NUM_CORES=$(VDS_ROUTE_THREADS) run RUN_SCRIPT=$(VDS_SCRIPTS)/tile_eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  VDS_ECO_SOURCE=$(VDS_TILE_RESULTS) $(VDS_ECO_SETTINGS)
	$(vds_eco) do-6_report
	cp $(VDS_TILE_ECO)/6_1_fill.sdc $(VDS_TILE_ECO)/6_final.sdc
	$(vds_eco) do-gds
	$(call vds_eco_corner,slow)
	$(call vds_eco_corner,fast)
	$(call vds_eco_corner,typ)
	QT_QPA_PLATFORM=offscreen VDS_IMAGE_DB=$(VDS_TILE_ECO)/6_final.odb VDS_IMAGE=$(VDS_TILE)/vds_tile_eco.png \
	  VDS_IMAGE_RESOLUTION=0.1 openroad -no_init -threads $(VDS_THREADS) -exit $(VDS_SCRIPTS)/layout_image.tcl
	touch $@

# hand-off views of the routed tile, in place of the placed ones
VDS_TILE_FINAL_DIR := $(VDS_FLOW_BUILD)/vds_tile/results/asap7/vds_tile/$(VDS_TILE_FINAL_VARIANT)
vds_routed_view = $(call vds_orfs,vds_tile) FLOW_VARIANT=$(VDS_TILE_FINAL_VARIANT) run RUN_SCRIPT=$(VDS_SCRIPTS)/tile_views.tcl \
  RUN_LOG_NAME_STEM=routed_views_$(1) CORNERS=$(1) VDS_VIEW_SOURCE=6_final \
  VDS_VIEW_SPEF=$(VDS_TILE_FINAL_DIR)/vds_tile_$(1).spef VDS_TIMING_VIEW=1

$(VDS_TILE)/stamps/views.done: $(VDS_TILE)/stamps/views.sha256 | $(VDS_TILE)/stamps/$(VDS_TILE_FINAL_STAGE).done
	$(call vds_routed_view,slow)
	$(call vds_routed_view,fast)
	$(call vds_routed_view,typ)
	cp $(VDS_TILE_FINAL_DIR)/6_final.v $(VDS_TILE_FINAL_DIR)/vds_tile.v
	cp $(VDS_TILE_FINAL_DIR)/6_final.sdc $(VDS_TILE_FINAL_DIR)/vds_tile.sdc
	rm -rf $(VDS_TILE)/views && mkdir -p $(VDS_TILE)/views
	cp $(addprefix $(VDS_TILE_FINAL_DIR)/,vds_tile.lef vds_tile.v vds_tile.sdc \
	  $(foreach corner,slow fast typ,vds_tile_$(corner).lib vds_tile_$(corner).spef)) $(VDS_TILE)/views/
	cp $(VDS_TILE_FINAL_DIR)/6_final.gds $(VDS_TILE)/views/vds_tile.gds
	touch $@

# top
# The tile's GDS holds its SRAMs as references only, like the tile's own
# GDS, and the placed views come with no tile layout at all. The top's
# config.mk is not changed for this, since its sums rebuild the whole top.
VDS_TOP_GDS_EMPTY = fakeram.*$(if $(filter placed,$(VDS_TILE_VIEWS_STAGE)),|vds_tile)
vds_top_synth = $(call vds_synth,vds_top) VDS_TILE_VIEWS=$(VDS_TILE_VIEWS) VDS_TILE_INSERTION=$(VDS_TILE_INSERTION)
vds_top_report = $(vds_top_orfs) run RUN_SCRIPT=$(VDS_SCRIPTS)/$(1) RUN_LOG_NAME_STEM=$(2)_report \
  VDS_REPORT_DB=$(3).odb VDS_REPORT_SDC=$(4).sdc VDS_REPORT_PARASITICS=$(5) > $(VDS_TOP)/$(2)_report.txt
vds_top_image = QT_QPA_PLATFORM=offscreen VDS_IMAGE_DB=$(VDS_TOP_RESULTS)/$(1).odb VDS_IMAGE=$(VDS_TOP)/vds_top_$(2).png \
  VDS_IMAGE_RESOLUTION=0.2 openroad -no_init -threads $(VDS_THREADS) -exit $(VDS_SCRIPTS)/layout_image.tcl

$(VDS_TOP)/stamps/synth.done: $(VDS_TOP)/stamps/synth.sha256 | $(VDS_TILE_VIEWS_BUILT)
	$(vds_top_orfs) clean_synth
	$(vds_top_synth) synth
	cp $(VDS_TOP_RESULTS)/1_2_yosys.v $(VDS_TOP)/results/1_synth.v
	$(call vds_top_report,report_stage.tcl,synth,1_synth,1_synth,)
	touch $@

$(VDS_TOP)/stamps/place.done: $(VDS_TOP)/stamps/place.sha256 | $(VDS_TOP)/stamps/synth.done
	$(vds_top_orfs) do-floorplan
	$(vds_top_orfs) do-place
	$(call vds_top_report,report_stage.tcl,place,3_place,3_place,)
	$(call vds_top_image,3_place,place)
	touch $@

$(VDS_TOP)/stamps/cts.done: $(VDS_TOP)/stamps/cts.sha256 | $(VDS_TOP)/stamps/place.done
	$(vds_top_orfs) do-cts
	$(call vds_top_report,top_report.tcl,cts,4_cts,4_cts,placement)
	touch $@

# Global routing stops on overflow, which is judged before any detailed route.
$(VDS_TOP)/stamps/grt.done: $(VDS_TOP)/stamps/grt.sha256 | $(VDS_TOP)/stamps/cts.done
	$(vds_top_orfs) do-grt
	$(call vds_top_report,top_report.tcl,grt,5_1_grt,5_1_grt,global_routing)
	touch $@

$(VDS_TOP)/stamps/route.done: $(VDS_TOP)/stamps/route.sha256 | $(VDS_TOP)/stamps/grt.done
	$(vds_top_orfs) NUM_CORES=$(VDS_ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(VDS_TOP)/stamps/final.done: $(VDS_TOP)/stamps/final.sha256 | $(VDS_TOP)/stamps/route.done
	$(vds_top_orfs) do-finish
	$(vds_top_orfs) GDS_ALLOW_EMPTY='$(VDS_TOP_GDS_EMPTY)' do-gds
	$(call vds_top_report,top_report.tcl,final,6_final,6_final,extracted)
	$(call vds_top_image,6_final,route)
	touch $@

# ECO round on the routed top, written as the flow variant eco like the
# tile's: corridor repeaters for the long nets with slew misses, hold repair
# on the extracted parasitics, and the clock edits of top_eco.tcl. Its
# 6_1_fill.odb goes through the stock final report and GDS steps.
VDS_TOP_ECO := $(VDS_FLOW_BUILD)/vds_top/results/asap7/vds_top/eco
# The round routes the whole top again (VDS_ECO_FULL_ROUTE, see top_eco.tcl),
# so every net's parasitics move a little; the hold margin of 10 ps covers
# that.
VDS_TOP_ECO_SETTINGS := VDS_ECO_HOLD_MARGIN=10 VDS_ECO_PAD=3 VDS_ECO_SLEW_MARGIN=10 VDS_ECO_FULL_ROUTE=1 VDS_ECO_SPLIT_GROUP=16 VDS_ECO_SPLIT_CELL=BUFx6f_ASAP7_75t_L VDS_CORRIDOR_STEP=80 VDS_CORRIDOR_BIN=30 VDS_CORRIDOR_FANOUT=24 \
  VDS_CORRIDOR_TRUNK_CELL=BUFx8_ASAP7_75t_L VDS_CORRIDOR_LEAF_CELL=BUFx4_ASAP7_75t_L VDS_CORRIDOR_GAP=120 \
  VDS_CORRIDOR_SLEW=250 VDS_CORRIDOR_MAX_SINKS=8 VDS_CORRIDOR_ROOT_FANOUT=4 VDS_CORRIDOR_LANES=8 VDS_ECO_CLOCK_SLEW=58 VDS_ECO_CLOCK_REACH=40 VDS_ECO_CLOCK_CELL=BUFx12_ASAP7_75t_L VDS_ECO_CLOCK_UPSIZE_CELL=BUFx16f_ASAP7_75t_L VDS_LEGAL_REACH='100 100' VDS_ECO_CORRIDOR=0
vds_top_eco = $(vds_top_orfs) FLOW_VARIANT=eco

$(VDS_TOP)/stamps/eco.done: $(VDS_TOP)/stamps/eco.sha256 | $(VDS_TOP)/stamps/final.done
	rm -rf $(VDS_TOP_ECO)
	$(vds_top_eco) NUM_CORES=$(VDS_ROUTE_THREADS) run RUN_SCRIPT=$(VDS_SCRIPTS)/top_eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  VDS_ECO_SOURCE=$(VDS_TOP_RESULTS) $(VDS_TOP_ECO_SETTINGS)
	$(vds_top_eco) do-6_report
	cp $(VDS_TOP_ECO)/6_1_fill.sdc $(VDS_TOP_ECO)/6_final.sdc
	$(vds_top_eco) GDS_ALLOW_EMPTY='$(VDS_TOP_GDS_EMPTY)' do-gds
	$(vds_top_eco) run RUN_SCRIPT=$(VDS_SCRIPTS)/top_report.tcl RUN_LOG_NAME_STEM=eco_report \
	  VDS_REPORT_DB=6_final.odb VDS_REPORT_SDC=6_final.sdc VDS_REPORT_PARASITICS=extracted > $(VDS_TOP)/eco_report.txt
	QT_QPA_PLATFORM=offscreen VDS_IMAGE_DB=$(VDS_TOP_ECO)/6_final.odb VDS_IMAGE=$(VDS_TOP)/vds_top_eco.png \
	  VDS_IMAGE_RESOLUTION=0.2 openroad -no_init -threads $(VDS_THREADS) -exit $(VDS_SCRIPTS)/layout_image.tcl
	touch $@

# A second ECO round (top_eco_hold.tcl) on the first one's routed database
# and extracted parasitics: hold repair, with every net timed on its wires,
# and larger drivers for clock leaves over VDS_ECO_CLOCK_SLEW at the slow
# corner. Only the changed nets are routed again. The first round times the
# clock leaves that it splits on placement estimates, and on run top-eco-10
# four u_steer endpoints of such a leaf missed hold by up to 10.9 ps at FF in
# sign-off. The hold margin is 5 ps: the other nets keep their extracted
# wires, on which this round read the worst of those endpoints at -10.93 ps,
# as sign-off did. This round's database is the one that the top's sign-off
# and the A1 top take.
# On the first round's extraction of run top-eco-11, one leaf over 60 ps at
# the slow corner had a driver smaller than BUFx16f (u_quant's point_data
# leaf, 66.7 ps behind a BUFx8); the offset leaf (62.1 ps, whose register
# read 59.2 ps at TT in sign-off against 60) is a BUFx16f already.
VDS_ECO2_CLOCK_SLEW := 60
VDS_TOP_ECO2 := $(VDS_FLOW_BUILD)/vds_top/results/asap7/vds_top/eco2
VDS_TOP_ECO2_SETTINGS := VDS_ECO_HOLD_MARGIN=5 VDS_ECO_PAD=3 VDS_ECO_CLOCK_SLEW=$(VDS_ECO2_CLOCK_SLEW) VDS_ECO_CLOCK_UPSIZE_CELL=BUFx16f_ASAP7_75t_L \
  VDS_LEGAL_REACH='100 100' VDS_ECO_ROUTE_ATTEMPTS=4
vds_top_eco2 = $(vds_top_orfs) FLOW_VARIANT=eco2

$(VDS_TOP)/stamps/eco2.done: $(VDS_TOP)/stamps/eco2.sha256 | $(VDS_TOP)/stamps/eco.done
	rm -rf $(VDS_TOP_ECO2)
	$(vds_top_eco2) NUM_CORES=$(VDS_ROUTE_THREADS) run RUN_SCRIPT=$(VDS_SCRIPTS)/top_eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  VDS_ECO_SOURCE=$(VDS_TOP_ECO) $(VDS_TOP_ECO2_SETTINGS)
	$(vds_top_eco2) do-6_report
	cp $(VDS_TOP_ECO2)/6_1_fill.sdc $(VDS_TOP_ECO2)/6_final.sdc
	$(vds_top_eco2) GDS_ALLOW_EMPTY='$(VDS_TOP_GDS_EMPTY)' do-gds
	$(vds_top_eco2) run RUN_SCRIPT=$(VDS_SCRIPTS)/top_report.tcl RUN_LOG_NAME_STEM=eco_report \
	  VDS_REPORT_DB=6_final.odb VDS_REPORT_SDC=6_final.sdc VDS_REPORT_PARASITICS=extracted > $(VDS_TOP)/eco2_report.txt
	QT_QPA_PLATFORM=offscreen VDS_IMAGE_DB=$(VDS_TOP_ECO2)/6_final.odb VDS_IMAGE=$(VDS_TOP)/vds_top_eco2.png \
	  VDS_IMAGE_RESOLUTION=0.2 openroad -no_init -threads $(VDS_THREADS) -exit $(VDS_SCRIPTS)/layout_image.tcl
	touch $@

# checks
vds_check = $(call vds_orfs,$(1)) run RUN_SCRIPT=$(VDS_ROOT_DIR)/scripts/check_floorplan.tcl \
  RUN_LOG_NAME_STEM=check_floorplan VDS_CHECK_DB=$(2) VDS_CHECK_LIMITS=$(VDS_ROOT_DIR)/signoff/$(1).limits.toml \
  $(call vds_outline,$(1))

floorplan-check: $(VDS_TILE)/stamps/place.done $(VDS_TOP)/stamps/place.done
	$(call vds_check,vds_tile,$(VDS_TILE_RESULTS)/3_place.odb)
	$(call vds_check,vds_top,$(VDS_TOP_RESULTS)/3_place.odb)
	VDS_ROOT=$(VDS_ROOT_DIR) VDS_CHECK_ODB=$(VDS_TILE_RESULTS)/3_place.odb \
	  VDS_CHECK_RUN="$(call vds_orfs,vds_tile) run RUN_SCRIPT=$(VDS_ROOT_DIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_test VDS_CHECK_LIMITS=$(VDS_ROOT_DIR)/signoff/vds_tile.limits.toml $(call vds_outline,vds_tile)" \
	  bash $(VDS_ROOT_DIR)/tests/floorplan/run.sh

vds_spare_check = $(call vds_orfs,vds_tile) run RUN_SCRIPT=$(VDS_ROOT_DIR)/scripts/check_spares.tcl \
  RUN_LOG_NAME_STEM=check_spares_$(1) VDS_CHECK_DB=$(2)

vds_spare_test = VDS_ROOT=$(VDS_ROOT_DIR) VDS_CHECK_ODB=$(VDS_TILE_RESULTS)/6_final.odb \
  VDS_CHECK_RUN="$(call vds_orfs,vds_tile) run RUN_SCRIPT=$(VDS_ROOT_DIR)/scripts/check_spares.tcl RUN_LOG_NAME_STEM=check_spares_test" \
  bash $(VDS_ROOT_DIR)/tests/spares/$(1)

spare-check: $(VDS_TILE)/stamps/final.done
	$(call vds_spare_check,final,$(VDS_TILE_RESULTS)/6_final.odb)
	$(call vds_spare_test,run.sh)

spare-check-placed: $(VDS_TILE)/stamps/place.done
	$(call vds_spare_check,placed,$(VDS_TILE_RESULTS)/3_place.odb)

# the ECO edit on a copy of the routed tile whose spare flops are off the chains
spare-eco-test: $(VDS_TILE)/stamps/final.done
	$(call vds_spare_test,eco.sh)

# constraints and taps of each placed level, judged before routing
early: early-tile early-top
early-tile: $(VDS_TILE)/stamps/place.done
	cd $(VDS_ROOT_DIR) && signoff run signoff/vds_tile.toml -j $(VDS_THREADS) \
	  --early $(VDS_TILE_RESULTS)/3_place.odb --out build/signoff-early/vds_tile
early-top: $(VDS_TOP)/stamps/place.done
	cd $(VDS_ROOT_DIR) && signoff run signoff/vds_top.toml -j $(VDS_THREADS) \
	  --early $(VDS_TOP_RESULTS)/3_place.odb --out build/signoff-early/vds_top
