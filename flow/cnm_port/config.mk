# Port partition cnm_port, hardened once and placed eight times in the top

CNM_PORT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CNM_ROOT     := $(abspath $(CNM_PORT_DIR)/../..)
CNM_COMMON   := $(CNM_ROOT)/flow/common

export PLATFORM        = asap7
export DESIGN_NAME     = cnm_port
export DESIGN_NICKNAME = cnm_port

# Sources
# Every RTL file is read, and the hierarchy below cnm_port keeps what it needs.
export VERILOG_FILES ?= $(wildcard $(CNM_ROOT)/rtl/cnm*.v)
export VERILOG_INCLUDE_DIRS = $(CNM_ROOT)/rtl
export SDC_FILE ?= $(CNM_ROOT)/constraints/cnm_port.sdc

# SRAM views; the Liberty view is typical only, so it serves both corners
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Synthesis
# The stock adder map and the internal ABC pass of synth gave slow adders and
# compares on this kit, so both are left out and the ORFS ABC speed script maps.
# LVT comes first, so flops and clock buffers are LVT, which the grant loop needs.
export CORNER         = WC
export ASAP7_USE_VT   = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0

# Cells barred from mapping and repair
# The platform sets its own list after this file, hence the override. Yosys
# would map flops to DFFHQx4, which has no scan twin. ABC maps without SLVT,
# which it spent on 28% of the cells, the limit for the whole level, so SLVT
# is left to timing repair.
CNM_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ifneq ($(filter do-yosys,$(MAKECMDGOALS)),)
override export DONT_USE_CELLS = $(CNM_DONT_USE) *_ASAP7_75t_SL
else
override export DONT_USE_CELLS = $(CNM_DONT_USE)
endif

# The ABC buffer trees are taken out before placement rather than repaired
# with wire load models, which took minutes and is redone after placement.
export REMOVE_ABC_BUFFERS = 1

# Corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The core outline (width height in um) is frozen with the RTL. It is the one
# that the frozen netlist gives at 56% utilization and an 80:70 aspect; with
# CNM_PORT_OUTLINE empty, the floorplan derives it again from the netlist.
export CNM_PORT_UTILIZATION = 0.56
export CNM_PORT_ASPECT      = 80 70
export CNM_PORT_OUTLINE    ?= 120.960 105.840
export CNM_PORT_WEST_PART   = 35
export CNM_PORT_SRAM_HALO   = 5
export PRE_FLOORPLAN_TCL    = $(CNM_PORT_DIR)/floorplan.tcl
export FOOTPRINT_TCL        = $(CNM_PORT_DIR)/pins.tcl
export POST_FLOORPLAN_TCL   = $(CNM_PORT_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(CNM_PORT_DIR)/macros.tcl
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2
export TAPCELL_TCL          = $(CNM_PORT_DIR)/taps.tcl
export PDN_TCL              = $(CNM_PORT_DIR)/pdn.tcl

# Power grid straps, shared by the grid and the pin placement
export CNM_PORT_STRAP_WIDTH   = 0.12
export CNM_PORT_STRAP_SPACING = 0.072
export CNM_PORT_STRAP_PITCH   = 5.4
export CNM_PORT_STRAP_OFFSET  = 0.3

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M5
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5

# Placement
export PLACE_DENSITY         = 0.64
export POST_GLOBAL_PLACE_TCL = $(CNM_PORT_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(CNM_PORT_DIR)/place_repair.tcl
export CNM_SCAN_CHAINS      ?= 6
export CNM_SCAN_CHAIN_LIMIT ?= 1000
export CNM_SCAN_PORT_BUFFER  = BUFx2_ASAP7_75t_L

# The stock metric reports take half a minute a stage at this size, and the
# placed timing report below covers what we read from them.
export SKIP_REPORT_METRICS = 1

# Clock tree hooks; the tree's settings are shared with the top
export PRE_CTS_TCL  = $(CNM_PORT_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(CNM_PORT_DIR)/cts_repair.tcl
include $(CNM_COMMON)/clock_tree.mk

# Global routing
# Layer use is set ahead of the router (global_route.tcl), and slew and load
# are repaired again on its routes, which see the way around the SRAMs
# (global_route_repair.tcl).
export PRE_GLOBAL_ROUTE_TCL  = $(CNM_PORT_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(CNM_PORT_DIR)/global_route_repair.tcl
export CNM_ROUTE_SLEW_MARGIN = 15
export CNM_ROUTE_CAP_MARGIN  = 15
# Detailed routing's end takes away the obstructions that global routing put
# left and right of the core (route_done.tcl)
export POST_DETAIL_ROUTE_TCL = $(CNM_PORT_DIR)/route_done.tcl

# Shared hook code
export CNM_COMMON
