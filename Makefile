# Figueres-CQI build

SHELL := /usr/bin/env bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := flow

# =============================================================================
# Physical flow: synthesis, floorplan, power grid, scan swap, placement and
# abstract views of cqi_slice and cqi_top
# =============================================================================

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
FLOW_THREADS ?= 8
FLOW_DIR ?= build/flow
STAGE := flow/scripts/stage.sh

# The platform's list plus DFFHQx4, which has no scan twin
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Slice core width in um, from 53% utilization at the first synthesis of the full RTL
# (commit 13ab708: 7,013.8 um2 of cells and 2,204.5 um2 of SRAMs). Empty sizes it afresh.
SLICE_CORE_WIDTH ?= 193.536

RTL_DIR ?= rtl
RTL_FILES := $(sort $(wildcard $(RTL_DIR)/*.sv))
SLICE_DIR := $(FLOW_DIR)/cqi_slice
TOP_DIR := $(FLOW_DIR)/cqi_top

# Slice views for the top: those of the routed slice once it is routed, or when the top is taken
# past placement, and those of the placed copy before. SLICE_VIEWS=DIR on the command line picks.
PLACED_VIEWS := $(SLICE_DIR)/views_placed
FINAL_VIEWS := $(SLICE_DIR)/views
TOP_ROUTE_GOALS := cts-top route-top eco-top mend-top touch-top retouch-top polish-placed-top polish-top slice-eco-top gds-top
SLICE_VIEWS ?= $(if $(or $(filter $(TOP_ROUTE_GOALS),$(MAKECMDGOALS)),$(wildcard $(SLICE_DIR)/6_final.spef)),$(FINAL_VIEWS),$(PLACED_VIEWS))
SLICE_VIEW_TARGET := $(if $(filter $(FINAL_VIEWS),$(SLICE_VIEWS)),final-views-slice,abstract-slice)

sdc_of = constraints/$(1).sdc
netlist_of = $(FLOW_DIR)/$(1)/1_2_yosys.v

COMMON_TCL := flow/scripts/setup.tcl flow/scripts/supply_check.tcl
PLACE_TCL := flow/scripts/place.tcl flow/scripts/scan_stitch.tcl

# Run one openroad script on a level: $(call openroad_run,LEVEL,SCRIPT,LOG[,VARIABLES])
export FLOW_HOME FLOW_THREADS FLOW_DIR DONT_USE_CELLS SLICE_VIEWS
openroad_run = env SDC_FILE=$(call sdc_of,$(1)) NETLIST=$(call netlist_of,$(1)) $(4) \
  flow/scripts/openroad.sh $(1) $(2) $(3)

# Pin the threads of the stages that placement and routing results depend on
# The top's tree repair mirrored two cells more at 12 threads than at 6, so each such stage keeps
# the count that the release was built with, whatever FLOW_THREADS says. STAGE_THREADS puts the
# count into the stage's hash, so a changed pin runs the stage again.
define pin_threads
$(1): private override FLOW_THREADS := $(2)
$(1): private override export STAGE_THREADS := $(2)
endef
SLICE_PINNED := floorplan-slice pdn-slice scan-slice place-slice cts-slice route-slice eco-slice gds-slice
$(eval $(call pin_threads,$(SLICE_PINNED),8))
$(eval $(call pin_threads,place-top cts-top,6))
$(eval $(call pin_threads,route-top,7))
$(eval $(call pin_threads,eco-top mend-top touch-top retouch-top polish-placed-top polish-top slice-eco-top gds-top,12))

.PHONY: flow flow-slice flow-top
flow: flow-slice flow-top
flow-slice: timing-slice abstract-slice image-slice check-floorplan-slice
flow-top: timing-top image-top check-floorplan-top

# --- Synthesis (ORFS) --------------------------------------------------------

# Run ORFS synthesis alone, then count the cells
.PHONY: synth-slice synth-top
synth-slice:
	$(STAGE) $(SLICE_DIR)/synth.stamp -o $(call netlist_of,cqi_slice) \
	  $(RTL_FILES) flow/settings.mk flow/cqi_slice/config.mk -- \
	  $(MAKE) --no-print-directory do-synth-cqi_slice
	$(STAGE) $(SLICE_DIR)/cells.stamp -o $(SLICE_DIR)/synth_cells.txt \
	  $(call netlist_of,cqi_slice) flow/scripts/synth_cells.tcl -- \
	  $(MAKE) --no-print-directory do-cells-cqi_slice

synth-top:
	$(STAGE) $(TOP_DIR)/synth.stamp -o $(call netlist_of,cqi_top) \
	  $(RTL_FILES) flow/settings.mk flow/cqi_top/config.mk -- \
	  $(MAKE) --no-print-directory do-synth-cqi_top
	$(STAGE) $(TOP_DIR)/cells.stamp -o $(TOP_DIR)/synth_cells.txt \
	  $(call netlist_of,cqi_top) flow/scripts/synth_cells.tcl -- \
	  $(MAKE) --no-print-directory do-cells-cqi_top

do-synth-%:
	mkdir -p $(FLOW_DIR)/$*/logs
	rm -f $(FLOW_DIR)/$*/results/asap7/$*/base/1_* $(call netlist_of,$*)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk \
	  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(FLOW_THREADS) SDC_FILE=$(CURDIR)/$(call sdc_of,$*) \
	  WORK_HOME=$(CURDIR)/$(FLOW_DIR)/$* RTL_DIR=$(abspath $(RTL_DIR)) \
	  DONT_USE_CELLS='$(DONT_USE_CELLS)' do-yosys-canonicalize do-yosys \
	  2>&1 | tee $(FLOW_DIR)/$*/logs/1_synth.log
	cp $(FLOW_DIR)/$*/results/asap7/$*/base/1_2_yosys.v $(call netlist_of,$*)

do-cells-%:
	FLOW_HOME=$(FLOW_HOME) NETLIST=$(call netlist_of,$*) DESIGN_NAME=$* OUTPUT=$(FLOW_DIR)/$*/synth_cells.txt \
	  yosys -q -c flow/scripts/synth_cells.tcl

# --- Slice: floorplan, power grid, scan swap, placement ----------------------

.PHONY: floorplan-slice pdn-slice scan-slice place-slice timing-slice
floorplan-slice: synth-slice
	$(STAGE) $(SLICE_DIR)/2_floorplan.stamp -o $(SLICE_DIR)/2_floorplan.odb \
	  $(call netlist_of,cqi_slice) flow/cqi_slice/floorplan.tcl flow/scripts/pins.tcl $(COMMON_TCL) -- \
	  $(call openroad_run,cqi_slice,flow/cqi_slice/floorplan.tcl,2_floorplan,SLICE_CORE_WIDTH=$(SLICE_CORE_WIDTH))

pdn-slice: floorplan-slice
	$(STAGE) $(SLICE_DIR)/3_pdn.stamp -o $(SLICE_DIR)/3_pdn.odb \
	  $(SLICE_DIR)/2_floorplan.odb flow/cqi_slice/pdn.tcl $(COMMON_TCL) -- \
	  $(call openroad_run,cqi_slice,flow/cqi_slice/pdn.tcl,3_pdn)

scan-slice: pdn-slice
	$(STAGE) $(SLICE_DIR)/3_scan.stamp -o $(SLICE_DIR)/3_scan.odb \
	  $(SLICE_DIR)/3_pdn.odb flow/scripts/scan_swap.tcl $(COMMON_TCL) -- \
	  $(call openroad_run,cqi_slice,flow/scripts/scan_swap.tcl,3_scan)

place-slice: scan-slice
	$(STAGE) $(SLICE_DIR)/4_place.stamp -o $(SLICE_DIR)/4_place.odb -o $(SLICE_DIR)/scan_chains.tsv \
	  $(SLICE_DIR)/3_scan.odb $(call sdc_of,cqi_slice) $(PLACE_TCL) $(COMMON_TCL) -- \
	  $(call openroad_run,cqi_slice,flow/scripts/place.tcl,4_place,PLACE_DENSITY=0.65)

# Report placed timing at the slow corner
timing-slice: place-slice
	$(STAGE) $(SLICE_DIR)/4_timing.stamp -o $(SLICE_DIR)/reports/4_place_timing.txt \
	  $(SLICE_DIR)/4_place.odb $(call sdc_of,cqi_slice) flow/scripts/timing.tcl \
	  flow/scripts/path_summary.tcl $(COMMON_TCL) -- \
	  $(call openroad_run,cqi_slice,flow/scripts/timing.tcl,4_timing)

# --- Slice: abstract views for the top ---------------------------------------

# Build a clock tree on a copy of the placed slice, so that the views carry its latency
.PHONY: view-tree-slice abstract-slice
view-tree-slice: place-slice
	$(STAGE) $(SLICE_DIR)/4_view_tree.stamp -o $(SLICE_DIR)/4_view_tree.odb \
	  $(SLICE_DIR)/4_place.odb $(call sdc_of,cqi_slice) flow/scripts/view_tree.tcl $(COMMON_TCL) -- \
	  $(call openroad_run,cqi_slice,flow/scripts/view_tree.tcl,4_view_tree)

# Write the LEF and each corner's Liberty in a session of its own
abstract-slice: view-tree-slice
	$(STAGE) $(SLICE_DIR)/views_placed.stamp $(foreach view,$(VIEW_FILES),-o $(PLACED_VIEWS)/$(view)) \
	  $(SLICE_DIR)/4_view_tree.odb $(call sdc_of,cqi_slice) flow/scripts/abstract.tcl $(COMMON_TCL) -- \
	  $(MAKE) --no-print-directory do-views-slice

VIEW_FILES := cqi_slice.lef cqi_slice_slow.lib cqi_slice_typical.lib cqi_slice_fast.lib

.PHONY: do-views-slice
do-views-slice:
	$(call openroad_run,cqi_slice,flow/scripts/abstract.tcl,5_views_slow,VIEW_CORNER=SS SLICE_VIEWS=$(PLACED_VIEWS))
	$(call openroad_run,cqi_slice,flow/scripts/abstract.tcl,5_views_typical,VIEW_CORNER=TT SLICE_VIEWS=$(PLACED_VIEWS))
	$(call openroad_run,cqi_slice,flow/scripts/abstract.tcl,5_views_fast,VIEW_CORNER=FF SLICE_VIEWS=$(PLACED_VIEWS))

# --- Top: floorplan, power grid, scan swap, placement ------------------------

.PHONY: floorplan-top pdn-top scan-top place-top timing-top
floorplan-top: synth-top $(SLICE_VIEW_TARGET)
	$(STAGE) $(TOP_DIR)/2_floorplan.stamp -o $(TOP_DIR)/2_floorplan.odb \
	  $(call netlist_of,cqi_top) $(SLICE_VIEWS)/cqi_slice.lef $(SLICE_VIEWS)/cqi_slice_slow.lib \
	  flow/cqi_top/floorplan.tcl flow/scripts/pins.tcl $(COMMON_TCL) -- \
	  $(call openroad_run,cqi_top,flow/cqi_top/floorplan.tcl,2_floorplan)

pdn-top: floorplan-top
	$(STAGE) $(TOP_DIR)/3_pdn.stamp -o $(TOP_DIR)/3_pdn.odb \
	  $(TOP_DIR)/2_floorplan.odb flow/cqi_top/pdn.tcl $(COMMON_TCL) -- \
	  $(call openroad_run,cqi_top,flow/cqi_top/pdn.tcl,3_pdn)

scan-top: pdn-top
	$(STAGE) $(TOP_DIR)/3_scan.stamp -o $(TOP_DIR)/3_scan.odb \
	  $(TOP_DIR)/3_pdn.odb flow/scripts/scan_swap.tcl $(COMMON_TCL) -- \
	  $(call openroad_run,cqi_top,flow/scripts/scan_swap.tcl,3_scan)

place-top: scan-top
	$(STAGE) $(TOP_DIR)/4_place.stamp -o $(TOP_DIR)/4_place.odb -o $(TOP_DIR)/scan_chains.tsv \
	  $(TOP_DIR)/3_scan.odb $(SLICE_VIEWS)/cqi_slice_slow.lib $(call sdc_of,cqi_top) \
	  flow/cqi_top/place.tcl flow/scripts/scan_stitch.tcl flow/cqi_top/global_place.tcl flow/cqi_top/chain_ends.tcl \
	  flow/cqi_top/port_nets.tcl \
	  $(COMMON_TCL) -- \
	  $(call openroad_run,cqi_top,flow/cqi_top/place.tcl,4_place,PLACE_MAX_DISPLACEMENT='100 60')

timing-top: place-top
	$(STAGE) $(TOP_DIR)/4_timing.stamp -o $(TOP_DIR)/reports/4_place_timing.txt \
	  $(TOP_DIR)/4_place.odb $(SLICE_VIEWS)/cqi_slice_slow.lib $(call sdc_of,cqi_top) \
	  flow/scripts/timing.tcl flow/scripts/path_summary.tcl $(COMMON_TCL) -- \
	  $(call openroad_run,cqi_top,flow/scripts/timing.tcl,4_timing)

# --- Pictures and floorplan checks -------------------------------------------

.PHONY: image-slice image-top check-floorplan-slice check-floorplan-top check-floorplan test-check-floorplan
image-slice: place-slice
	$(call openroad_run,cqi_slice,flow/scripts/image.tcl,image)

image-top: place-top
	$(call openroad_run,cqi_top,flow/scripts/image.tcl,image)

# Draw the top's placement by unit and its global-routing congestion, in the viewer's heat map
.PHONY: image-congestion-top
image-congestion-top: place-top
	LEVEL=cqi_top LEVEL_DIR=$(TOP_DIR) FLOW_SCRIPTS=flow/scripts QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -threads $(FLOW_THREADS) flow/cqi_top/congestion_picture.tcl \
	  2>&1 | tee $(TOP_DIR)/logs/congestion_picture.log

check-floorplan-slice: place-slice
	$(call openroad_run,cqi_slice,scripts/check_floorplan.tcl,check_floorplan,CHECK_ODB=$(SLICE_DIR)/4_place.odb)

check-floorplan-top: place-top
	$(call openroad_run,cqi_top,scripts/check_floorplan.tcl,check_floorplan,CHECK_ODB=$(TOP_DIR)/4_place.odb)

check-floorplan: check-floorplan-slice check-floorplan-top

# Passes only when the check rejects a slice with a rotated macro and a moved pin
test-check-floorplan: place-slice
	tests/check_floorplan_rejects.sh $(SLICE_DIR)/4_place.odb

# =============================================================================
# Clock tree, routing and GDS
# =============================================================================

ROUTE_TCL := flow/scripts/corners.tcl flow/scripts/supply_check.tcl
KLAYOUT_TECH := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
STREAM_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach name,fakeram_256x128 fakeram7_128x64 fakeram7_256x32 fakeram7_64x28,$(LEF_DIR)/$(name).lef)
CELL_GDS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: cts-slice route-slice gds-slice final-views-slice
cts-slice: place-slice
	$(STAGE) $(SLICE_DIR)/5_cts.stamp -o $(SLICE_DIR)/5_cts.odb \
	  $(SLICE_DIR)/4_place.odb $(call sdc_of,cqi_slice) flow/scripts/cts.tcl $(ROUTE_TCL) -- \
	  $(call openroad_run,cqi_slice,flow/scripts/cts.tcl,5_cts)

route-slice: cts-slice
	$(STAGE) $(SLICE_DIR)/5_route.stamp -o $(SLICE_DIR)/5_route.odb \
	  $(SLICE_DIR)/5_cts.odb $(call sdc_of,cqi_slice) flow/scripts/route.tcl $(ROUTE_TCL) -- \
	  $(call openroad_run,cqi_slice,flow/scripts/route.tcl,5_route)

# Repair the last hold misses on the routed slice, with its extracted wires
.PHONY: eco-slice
eco-slice: route-slice
	$(STAGE) $(SLICE_DIR)/5_eco.stamp -o $(SLICE_DIR)/5_eco.odb \
	  $(SLICE_DIR)/5_route.odb $(call sdc_of,cqi_slice) flow/scripts/eco.tcl $(ROUTE_TCL) -- \
	  $(call openroad_run,cqi_slice,flow/scripts/eco.tcl,5_eco)

gds-slice: eco-slice
	$(STAGE) $(SLICE_DIR)/6_final.stamp -o $(SLICE_DIR)/6_final.odb -o $(SLICE_DIR)/6_final.def \
	  $(SLICE_DIR)/5_eco.odb $(call sdc_of,cqi_slice) flow/scripts/finish.tcl $(ROUTE_TCL) -- \
	  $(call openroad_run,cqi_slice,flow/scripts/finish.tcl,6_final,FINISH_FROM=5_eco)
	$(STAGE) $(SLICE_DIR)/6_gds.stamp -o $(SLICE_DIR)/6_final.gds \
	  $(SLICE_DIR)/6_final.def $(KLAYOUT_TECH) -- \
	  $(MAKE) --no-print-directory do-gds-cqi_slice

# Write the routed slice's views from its extracted wires, a corner a session
final-views-slice: gds-slice
	$(STAGE) $(SLICE_DIR)/views_final.stamp $(foreach view,$(VIEW_FILES),-o $(FINAL_VIEWS)/$(view)) \
	  $(SLICE_DIR)/6_final.odb $(SLICE_DIR)/6_final.spef $(call sdc_of,cqi_slice) flow/scripts/abstract.tcl \
	  $(COMMON_TCL) -- $(MAKE) --no-print-directory do-final-views-slice

FINAL_VIEW_SETTINGS := SLICE_VIEWS=$(FINAL_VIEWS) VIEW_STAGE=6_final VIEW_SPEF=$(SLICE_DIR)/6_final.spef

.PHONY: do-final-views-slice
do-final-views-slice:
	$(call openroad_run,cqi_slice,flow/scripts/abstract.tcl,6_views_slow,VIEW_CORNER=SS $(FINAL_VIEW_SETTINGS))
	$(call openroad_run,cqi_slice,flow/scripts/abstract.tcl,6_views_typical,VIEW_CORNER=TT $(FINAL_VIEW_SETTINGS))
	$(call openroad_run,cqi_slice,flow/scripts/abstract.tcl,6_views_fast,VIEW_CORNER=FF $(FINAL_VIEW_SETTINGS))

# Take the top through the same stages as the slice, on the routed slice's views
# The stage scripts read only the cell libraries, so the top's stages read flow/cqi_top/flow.sdc,
# which loads the slice views into both corners before the top's constraints.
TOP_FLOW_SDC := flow/cqi_top/flow.sdc
TOP_ROUTE_INPUTS = $(SLICE_VIEWS)/cqi_slice_slow.lib $(SLICE_VIEWS)/cqi_slice_fast.lib \
  $(call sdc_of,cqi_top) $(TOP_FLOW_SDC)
# Repair reads the sign-off modes in one session, with the clock gates' SE free in shift
TOP_MODE_TCL := flow/cqi_top/modes.tcl scripts/free_scan_enable.tcl

.PHONY: cts-top route-top eco-top mend-top touch-top retouch-top polish-placed-top polish-top slice-eco-top gds-top
# The top's tree and routing scripts are its own: the tree step builds a trunk along the spine and
# delays the slices' clock pins to the top's registers, and repair keeps the broadcast repeaters
# of the placement stage.
cts-top: place-top
	$(if $(filter $(PLACED_VIEWS),$(SLICE_VIEWS)),$(error cts-top: the top was placed with the placed slice's views ($(SLICE_VIEWS)); unset SLICE_VIEWS))
	$(STAGE) $(TOP_DIR)/5_tree.stamp -o $(TOP_DIR)/5_tree.odb \
	  $(TOP_DIR)/4_place.odb $(TOP_ROUTE_INPUTS) flow/cqi_top/cts.tcl flow/cqi_top/clock_trunk.tcl $(ROUTE_TCL) -- \
	  $(call openroad_run,cqi_top,flow/cqi_top/cts.tcl,5_tree,SDC_FILE=$(TOP_FLOW_SDC))
	$(STAGE) $(TOP_DIR)/5_cts.stamp -o $(TOP_DIR)/5_cts.odb \
	  $(TOP_DIR)/5_tree.odb $(TOP_ROUTE_INPUTS) flow/cqi_top/cts_repair.tcl flow/cqi_top/hold.tcl flow/cqi_top/port_nets.tcl $(TOP_MODE_TCL) \
	  $(ROUTE_TCL) -- \
	  $(call openroad_run,cqi_top,flow/cqi_top/cts_repair.tcl,5_cts,SDC_FILE=$(TOP_FLOW_SDC))

route-top: cts-top
	$(STAGE) $(TOP_DIR)/5_route.stamp -o $(TOP_DIR)/5_route.odb \
	  $(TOP_DIR)/5_cts.odb $(TOP_ROUTE_INPUTS) flow/cqi_top/route.tcl flow/cqi_top/clock_trunk.tcl \
	  flow/cqi_top/port_nets.tcl $(ROUTE_TCL) -- \
	  $(call openroad_run,cqi_top,flow/cqi_top/route.tcl,5_route,SDC_FILE=$(TOP_FLOW_SDC) $(if $(ROUTE_ITERATIONS),ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)))

# Balance the clock and repair slew, setup and hold on the routed top's extracted wires
eco-top: route-top
	$(STAGE) $(TOP_DIR)/5_eco.stamp -o $(TOP_DIR)/5_eco.odb \
	  $(TOP_DIR)/5_route.odb $(TOP_ROUTE_INPUTS) flow/cqi_top/eco.tcl flow/cqi_top/eco_clock.tcl flow/cqi_top/clock_trunk.tcl \
	  flow/cqi_top/hold.tcl flow/cqi_top/port_nets.tcl $(TOP_MODE_TCL) \
	  $(ROUTE_TCL) -- \
	  $(call openroad_run,cqi_top,flow/cqi_top/eco.tcl,5_eco,SDC_FILE=$(TOP_FLOW_SDC))

# Repair again on the extracted wires of the ECO's routing, and route again
mend-top: eco-top
	$(STAGE) $(TOP_DIR)/5_mend.stamp -o $(TOP_DIR)/5_mend.odb \
	  $(TOP_DIR)/5_eco.odb $(TOP_ROUTE_INPUTS) flow/cqi_top/mend.tcl flow/cqi_top/spef_drop.py flow/cqi_top/hold.tcl \
	  flow/cqi_top/port_nets.tcl $(TOP_MODE_TCL) $(ROUTE_TCL) -- \
	  $(call openroad_run,cqi_top,flow/cqi_top/mend.tcl,5_mend,SDC_FILE=$(TOP_FLOW_SDC))

# Repair a last time on the extracted wires of the second repair, with the view built again after
# each step, and route again
touch-top: mend-top
	$(STAGE) $(TOP_DIR)/5_touch.stamp -o $(TOP_DIR)/5_touch.odb \
	  $(TOP_DIR)/5_mend.odb $(TOP_ROUTE_INPUTS) flow/cqi_top/touch.tcl flow/cqi_top/skew.tcl flow/cqi_top/spef_drop.py \
	  flow/cqi_top/hold.tcl flow/cqi_top/port_nets.tcl $(TOP_MODE_TCL) $(ROUTE_TCL) -- \
	  $(call openroad_run,cqi_top,flow/cqi_top/touch.tcl,5_touch,SDC_FILE=$(TOP_FLOW_SDC))

# Repair once more on the extracted wires of the last stage, with wider setup margins
retouch-top: touch-top
	$(STAGE) $(TOP_DIR)/5_retouch.stamp -o $(TOP_DIR)/5_retouch.odb \
	  $(TOP_DIR)/5_touch.odb $(TOP_ROUTE_INPUTS) flow/cqi_top/retouch.tcl flow/cqi_top/skew.tcl flow/cqi_top/spef_drop.py \
	  flow/cqi_top/hold.tcl flow/cqi_top/port_nets.tcl $(TOP_MODE_TCL) $(ROUTE_TCL) -- \
	  $(call openroad_run,cqi_top,flow/cqi_top/retouch.tcl,5_retouch,SDC_FILE=$(TOP_FLOW_SDC))

# Last repair: repair on the second pass's extracted wires, then route every net again in a session
# of its own (runs/top_polish.rst)
polish-placed-top: retouch-top
	$(STAGE) $(TOP_DIR)/5_polish_placed.stamp -o $(TOP_DIR)/5_polish_placed.odb \
	  $(TOP_DIR)/5_retouch.odb $(TOP_DIR)/5_retouch_final.spef $(TOP_ROUTE_INPUTS) flow/cqi_top/polish.tcl \
	  flow/cqi_top/skew.tcl flow/cqi_top/spef_drop.py flow/cqi_top/hold.tcl flow/cqi_top/port_nets.tcl \
	  $(TOP_MODE_TCL) $(ROUTE_TCL) -- \
	  $(call openroad_run,cqi_top,flow/cqi_top/polish.tcl,5_polish_placed,SDC_FILE=$(TOP_FLOW_SDC))

polish-top: polish-placed-top
	$(STAGE) $(TOP_DIR)/5_polish.stamp -o $(TOP_DIR)/5_polish.odb -o $(TOP_DIR)/5_polish_final.spef \
	  $(TOP_DIR)/5_polish_placed.odb $(TOP_ROUTE_INPUTS) flow/cqi_top/polish_route.tcl flow/cqi_top/port_nets.tcl \
	  $(TOP_MODE_TCL) $(ROUTE_TCL) -- \
	  $(call openroad_run,cqi_top,flow/cqi_top/polish_route.tcl,5_polish,SDC_FILE=$(TOP_FLOW_SDC))

# ECO on the routed top: faster threshold-voltage variants on the paths into the slices, under a
# setup margin at the slices' clock pins that the slice views leave out (runs/top_slice_eco.rst)
slice-eco-top: polish-top
	$(STAGE) $(TOP_DIR)/5_slice_eco.stamp -o $(TOP_DIR)/5_slice_eco.odb -o $(TOP_DIR)/5_slice_eco_final.spef \
	  $(TOP_DIR)/5_polish.odb $(TOP_DIR)/5_polish_final.spef $(TOP_ROUTE_INPUTS) flow/cqi_top/slice_eco.tcl \
	  flow/cqi_top/port_nets.tcl $(TOP_MODE_TCL) $(ROUTE_TCL) -- \
	  $(call openroad_run,cqi_top,flow/cqi_top/slice_eco.tcl,5_slice_eco,SDC_FILE=$(TOP_FLOW_SDC))

gds-top: slice-eco-top
	$(STAGE) $(TOP_DIR)/6_final.stamp -o $(TOP_DIR)/6_final.odb -o $(TOP_DIR)/6_final.def \
	  $(TOP_DIR)/5_slice_eco.odb $(TOP_ROUTE_INPUTS) flow/scripts/finish.tcl $(ROUTE_TCL) -- \
	  $(call openroad_run,cqi_top,flow/scripts/finish.tcl,6_final,SDC_FILE=$(TOP_FLOW_SDC) FINISH_FROM=5_slice_eco)
	$(STAGE) $(TOP_DIR)/6_gds.stamp -o $(TOP_DIR)/6_final.gds \
	  $(TOP_DIR)/6_final.def $(KLAYOUT_TECH) $(SLICE_DIR)/6_final.gds $(SLICE_VIEWS)/cqi_slice.lef -- \
	  $(MAKE) --no-print-directory do-gds-cqi_top

# Stream the DEF with the cells' GDS
# The .lyt names its LEFs relative to the DEF's folder, or the GDS loses its vias. The kit has
# no layout for the fakeram macros, so they stay empty cells that keep their LEF outline. The
# top takes the slice's LEF for its outline and the slice's GDS for its layout.
STREAM_LEFS_cqi_top = $(SLICE_VIEWS)/cqi_slice.lef
CELL_GDS_cqi_top = $(SLICE_DIR)/6_final.gds
do-gds-%:
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $(FLOW_DIR)/$*/klayout.lyt --lef-files $(STREAM_LEFS) $(STREAM_LEFS_$*) --reference-dir $(FLOW_DIR)/$*
	GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$* \
	  -rd in_def=$(FLOW_DIR)/$*/6_final.def -rd in_files="$(CELL_GDS) $(CELL_GDS_$*)" -rd seal_file= \
	  -rd out_file=$(FLOW_DIR)/$*/6_final.gds -rd tech_file=$(FLOW_DIR)/$*/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_DIR)/$*/logs/6_gds.log

# =============================================================================
# Checks and test cases
# =============================================================================

.PHONY: test cases
# Run the checks of continuous integration
test:
	scripts/run_checks.sh

# Reduce the routed pictures for the README and the run records
.PHONY: readme-picture
readme-picture: gds-slice gds-top image-congestion-top
	convert $(SLICE_DIR)/cqi_slice_routed.png -resize 640x -colors 32 doc/images/cqi_slice_routed.png
	convert $(TOP_DIR)/cqi_top_routed.png -resize 640x -colors 32 doc/images/cqi_top_routed.png
	convert $(TOP_DIR)/cqi_top_placement.png -resize 960x -colors 32 doc/images/cqi_top_placement.png
	convert $(TOP_DIR)/cqi_top_congestion.png -resize 960x -colors 64 doc/images/cqi_top_congestion.png

# Write the test cases again from the reference model
cases:
	python3 model/make_cases.py
	python3 model/check_cases.py

# =============================================================================
# Own target checks
# =============================================================================

OWN_CHECKS_DIR := build/own_checks
TARGET_STAGES := 4_place 5_cts 5_route 6_final

# Take a level's database from the furthest stage that has been built
latest_odb = $(or $(lastword $(wildcard $(foreach stage,$(TARGET_STAGES),$(FLOW_DIR)/$(1)/$(stage).odb))),$(FLOW_DIR)/$(1)/4_place.odb)
TARGET_ODBS = SLICE_ODB=$(call latest_odb,cqi_slice) TOP_ODB=$(call latest_odb,cqi_top) \
  SLICE_FLOORPLAN_ODB=$(SLICE_DIR)/2_floorplan.odb

# Run one target check on the latest databases: $(call target_check,SCRIPT)
target_check = mkdir -p $(OWN_CHECKS_DIR) && env $(TARGET_ODBS) \
  openroad -no_init -exit -threads 1 scripts/$(1).tcl 2>&1 | tee $(OWN_CHECKS_DIR)/$(1).log

.PHONY: check-targets check-vt-share check-hold-buffers check-outline reset-xcheck test-own-checks
check-targets: check-vt-share check-hold-buffers check-outline

check-vt-share:
	$(call target_check,check_vt_share)

check-hold-buffers:
	$(call target_check,check_hold_buffers)

check-outline:
	$(call target_check,check_outline)

# Simulate cqi_top in four states through both resets
reset-xcheck:
	scripts/reset_xcheck.sh

# Passes only when every own check rejects its broken input
test-own-checks:
	tests/check_targets_rejects.sh
	tests/reset_xcheck_rejects.sh
	tests/layout_checks_rejects.sh

# =============================================================================
# Further targets, one file per area
# =============================================================================

include $(sort $(wildcard mk/*.mk))
