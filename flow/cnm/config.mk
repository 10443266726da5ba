# Top level cnm: the spine and its eight placed partitions

CNM_TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CNM_ROOT    := $(abspath $(CNM_TOP_DIR)/../..)
CNM_COMMON  := $(CNM_ROOT)/flow/common

export PLATFORM        = asap7
export DESIGN_NAME     = cnm
export DESIGN_NICKNAME = cnm

# Sources
# The partition is a hardened block, so its RTL stays out and its Liberty
# view stands in for it.
export VERILOG_FILES ?= $(filter-out $(CNM_ROOT)/rtl/cnm_port.v,$(wildcard $(CNM_ROOT)/rtl/cnm*.v))
export VERILOG_INCLUDE_DIRS = $(CNM_ROOT)/rtl
export SDC_FILE ?= $(CNM_ROOT)/constraints/cnm.sdc

# Partition abstract
export CNM_PORT_VIEWS  ?= $(CNM_ROOT)/build/cnm_port/views
export ADDITIONAL_LEFS  = $(CNM_PORT_VIEWS)/cnm_port.lef
export ADDITIONAL_LIBS  = $(CNM_PORT_VIEWS)/cnm_port_slow.lib
export CNM_PORT_GDS    ?= $(CNM_ROOT)/build/orfs/results/asap7/cnm_port/eco/6_final.gds
export ADDITIONAL_GDS   = $(CNM_PORT_GDS)

# Synthesis
export CORNER               = WC
export ASAP7_USE_VT         = LVT RVT SLVT
export ADDER_MAP_FILE      :=
export SYNTH_ARGS           = -noabc
export ABC_AREA             = 0
export ABC_CLOCK_PERIOD_IN_PS = 1219.5

# Cells barred from mapping and repair, as in the partition: the platform sets
# its own list after this file, Yosys would map flops to DFFHQx4, which has no
# scan twin, and SLVT is left to timing repair.
CNM_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ifneq ($(filter do-yosys,$(MAKECMDGOALS)),)
override export DONT_USE_CELLS = $(CNM_DONT_USE) *_ASAP7_75t_SL
else
override export DONT_USE_CELLS = $(CNM_DONT_USE)
endif

# Corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(CNM_PORT_VIEWS)/cnm_port_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(CNM_PORT_VIEWS)/cnm_port_fast.lib

# Floorplan
# The die follows from the partition's outline, with 4 um edge margins and
# 5 um channels, rounded up to the 0.432 um grid.
export CNM_EDGE_MARGIN    = 4
export CNM_CHANNEL        = 5
export CNM_MIN_SPINE      = 15
export PRE_FLOORPLAN_TCL  = $(CNM_TOP_DIR)/floorplan.tcl
export FOOTPRINT_TCL      = $(CNM_TOP_DIR)/footprint.tcl
export POST_FLOORPLAN_TCL = $(CNM_TOP_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_X  = 1.08
export MACRO_ROWS_HALO_Y  = 0.54
export TAPCELL_TCL        = $(CNM_TOP_DIR)/taps.tcl
export PDN_TCL            = $(CNM_TOP_DIR)/pdn.tcl
export POST_PDN_TCL       = $(CNM_TOP_DIR)/pin_clearance.tcl

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5

# Wire parasitics
# Placement and tree estimates take the resistance and capacitance per um
# that the routed top's long nets gave, instead of the platform's mean.
export LAYER_PARASITICS_FILE = $(CNM_TOP_DIR)/wire_rc.tcl

# Placement
# Global placement is timing-driven. The units are moved after it to places
# found from their pins, before the scan chains are stitched.
export PLACE_DENSITY         = 0.55
export CNM_UNIT_HALO         = 1.08
export CNM_UNIT_FILL         = 0.25
export CNM_UNIT_MIN_WIDTH    = 40
export GPL_TIMING_DRIVEN     = 1
export POST_GLOBAL_PLACE_TCL = $(CNM_TOP_DIR)/global_place_done.tcl
export POST_DETAIL_PLACE_TCL = $(CNM_TOP_DIR)/place_repair.tcl
export CNM_TOP_CORE_CHAINS   = 4
export CNM_SCAN_PORT_BUFFER  = BUFx2_ASAP7_75t_L

# The repair buffers every net longer than this, in um, whatever the slew
# limits of its pins.
export CNM_MAX_WIRE_LENGTH   = 100

# Clock tree
# The tree's settings are shared with the partition. After the tree, sinks
# far from their leaf driver get a leaf of their own, and each partition's
# clock pin is delayed until its own tree, as its view gives it, ends with
# the spine's registers (cts_repair.tcl).
export PRE_CTS_TCL  = $(CNM_TOP_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(CNM_TOP_DIR)/cts_repair.tcl
include $(CNM_COMMON)/clock_tree.mk
export CNM_LEAF_BUFFER = BUFx4_ASAP7_75t_L
export CNM_LEAF_REACH  = 40
# Longest unbuffered clock wire after the far leaves are split, in um
export CNM_CLOCK_WIRE  = 60

# Global routing
# The top repairs setup and hold once more on global routing parasitics,
# since placement and tree estimates read its long spine nets and scan
# inputs too short (setup -18.7 ps after the tree, -113.0 ps routed). The
# repair is the top's own (global_route_done.tcl), in place of the stock one.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(CNM_TOP_DIR)/global_route_done.tcl
# Slew and load margin of the design repair on global routes, in percent
# (grt_design_repair.tcl). Routed slews read up to 14% above the global
# route's in t15h, and at a margin of 20% t17 routed six pins up to 336 ps
# at SS where its global route read none over 320 ps.
export CNM_GRT_SLEW_MARGIN     = 30

# Shared hook code and reports
export CNM_TOP_DIR
export CNM_COMMON
