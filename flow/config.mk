# OpenROAD-flow-scripts settings for lidar_seg

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export LIDAR_FLOW_DIR = $(FLOW_DIR)
export DESIGN_NAME = lidar_seg
export DESIGN_NICKNAME = lidar_seg
export PLATFORM = ihp-sg13g2

# sources and grade
DESIGN_JSON ?= $(PROJECT_DIR)/design.json
export VERILOG_FILES := $(shell python3 -c "import json; print(' '.join('$(PROJECT_DIR)/'+f for f in json.load(open('$(DESIGN_JSON)'))['files']))")
export SDC_FILE = $(FLOW_DIR)/sdc/func.sdc
export LIDAR_SDC_FILE = $(SDC_FILE)
export LIDAR_GRADE_TCL = $(PROJECT_DIR)/build/grade/grade.tcl
# scan_en stays free in the flow's timing, so that shift paths get hold repair
export LIDAR_SCAN_EN_FREE = 1
include $(PROJECT_DIR)/build/grade/grade.mk
export CORNERS = slow fast

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1

# floorplan
export LIDAR_UTILIZATION = 52
# The die stays release 1.1's, sized at 52% from its first synthesis, since
# the chip places the block and its pins on it. RTL changes since then move
# the area sized die by a few um.
export LIDAR_DIE_SIZE = 2167.68 1443.96
export LIDAR_ASPECT = 1.5
export LIDAR_CORE_MARGIN = 20
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/hooks/pre_floorplan.tcl
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FLOW_DIR)/floorplan/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/floorplan/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/hooks/post_floorplan.tcl
# The east channel holds two accumulator lanes, which reach 64% of its rows
# (halos off) by placement at 140 um, so it is 180 um. The west lane fills 20%.
export LIDAR_WEST_CHANNEL = 140
export LIDAR_EAST_CHANNEL = 180
export LIDAR_MACRO_HALO = 10
export LIDAR_SOUTH_GAP_MIN = 30
export LIDAR_STACK_GAP = 5.04
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/hooks/post_macro_place.tcl
export TAPCELL_TCL = $(FLOW_DIR)/floorplan/rows.tcl
export PDN_TCL = $(FLOW_DIR)/floorplan/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/checks/power_grid.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
# The stock step coefficient of 1.05 diverged (GPL-0307) on this netlist
export MAX_PLACE_STEP_COEF = 1.0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/hooks/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/hooks/pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/hooks/post_detail_place.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/place/fences.tcl

# clock tree
# CTS_ARGS replaces the stock flags, so the cluster size of 8 (Liberty's fanout
# limit) is given again here. Gates and SRAMs go two to a leaf, since a macro
# cluster size of 1 crashes the tree builder.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list "sg13g2_buf_2 sg13g2_buf_8" -root_buf sg13g2_buf_8 -tree_buf sg13g2_buf_8 \
  -sink_clustering_buffer sg13g2_buf_2 -sink_clustering_size 8 -sink_clustering_max_diameter 80 \
  -distance_between_buffers 250 -macro_clustering_size 2 -macro_clustering_max_diameter 150 \
  -dont_use_dummy_load
# SRAM clock pins run this far ahead of their clock's mean register arrival
# after the tree (flow/cts/sram_clock_advance.tcl); the architecture allows
# about 0.5 ns.
export LIDAR_SRAM_ADVANCE = 0.4
# Gated registers may arrive this far after the free registers' mean before
# their gate moves up the tree (flow/cts/gate_clock_balance.tcl).
export LIDAR_GATE_TOLERANCE = 0.05
export PRE_CTS_TCL = $(FLOW_DIR)/place/fences.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05
# Setup is repaired after the tree against placement parasitics. Run r06 met
# it there (+0.001 ns) and missed it by 0.757 ns at sign-off after routing, on
# long wires driven by small fanout buffers, so the repair aims 0.5 ns higher.
export SETUP_SLACK_MARGIN = 0.5

# routing and fill
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/hooks/pre_global_route.tcl
# The clock trunks are routed after global routing, in a session of their own
# (the Makefile's grt target runs flow/route/trunk_pass.tcl), and held as
# fixed wiring through detailed routing and its antenna repairs.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/hooks/pre_detail_route.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/hooks/post_detail_route.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/hooks/pre_final_report.tcl
# The stock repair at global route stays off, since it times setup with
# scan_en free. flow/route/repair.tcl repairs on global-route parasitics
# instead (the fences that stopped the legalizer in run r05 are gone by then).
# On the r08 base layout the global-route estimate put 49 of sign-off's 387
# slow-corner slew pins over 1.0 ns and 313 over 0.6 ns, and long nets (over
# 0.1 pF) carried 1.20 times the estimated wire capacitance once extracted.
# With the hook's Metal5 capacitance, sign-off's parasitics read the 40 worst
# setup endpoints 0.15 ns worse than the estimate (median) and 0.22 ns at the
# 90th percentile (0.29 and 0.48 ns with the platform's), hence a setup margin
# of 0.25 ns here. The margin after the tree stays at 0.5 ns.
# The stock antenna repair runs ahead of the hook, and repair_design then
# stopped on its diodes and jumpers (EST-0104, run r09), so the hook repairs
# antennas itself after the timing repairs.
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route/repair.tcl
export LIDAR_GRT_SLEW_MARGIN = 40
export LIDAR_GRT_CAP_MARGIN = 20
export LIDAR_GRT_SETUP_MARGIN = 0.25
export LIDAR_GRT_TNS_PERCENT = 10
# antenna diodes at trunk sinks, at half the kit's ratio (flow/route/trunk_antennas.tcl)
export LIDAR_TRUNK_ANTENNA_RATIO = 100
# decap cells break M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
# the lane fences are checked and dissolved before global routing (see its hook)

# ECO on the routed database (flow/eco/eco.tcl), against sign-off's own
# parasitics of the base layout. Nets that the ECO adds or reroutes have none
# until they are routed, so setup is repaired with a margin.
export LIDAR_ECO_SETUP_MARGIN = 0.1
# Run r16's second round left 9 slew pins at 1.014 ns once routed, on a net
# that its estimate had put under 1.0 ns, so slew is repaired 10% under the limit.
export LIDAR_ECO_SLEW_MARGIN = 10
