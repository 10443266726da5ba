# Congestion notification manager: implementation flow

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

# Tools and run area
FLOW_HOME    ?= /opt/orfs/flow
WORK_HOME    ?= $(CURDIR)/build/orfs
FLOW_VARIANT ?= base
NUM_CORES    ?= 4
OPENROAD     ?= openroad

# ORFS for one design configuration: $(call orfs,CONFIG,TARGETS)
orfs = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(1) WORK_HOME=$(WORK_HOME) \
       FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) \
       $(ORFS_ARGS) $(2)

# Partition
PORT_CONFIG   := $(CURDIR)/flow/cnm_port/config.mk
PORT_SDC      ?= $(CURDIR)/constraints/cnm_port.sdc
PORT_RESULTS   = $(WORK_HOME)/results/asap7/cnm_port/$(FLOW_VARIANT)
PORT_REPORTS   = $(WORK_HOME)/reports/asap7/cnm_port/$(FLOW_VARIANT)
PORT_LOGS      = $(WORK_HOME)/logs/asap7/cnm_port/$(FLOW_VARIANT)
port_orfs      = $(call orfs,$(PORT_CONFIG),SDC_FILE=$(PORT_SDC) $(1))

.PHONY: eco-wire-check-fails partition-eco partition-eco-stage partition-eco-route partition-eco-run partition-synth partition-floorplan partition-global-place partition-place partition-cts partition-route partition-final \
        partition-timing partition-checks partition-picture partition-clean ci-partition check-floorplan check-floorplan-fails help

partition-synth:
	$(call port_orfs,synth)

partition-floorplan:
	$(call port_orfs,floorplan)

partition-global-place:
	$(call port_orfs,$(PORT_RESULTS)/3_3_place_gp.odb)

partition-place:
	$(call port_orfs,place)

partition-cts:
	$(call port_orfs,cts)

partition-route:
	$(call port_orfs,route)

partition-final:
	$(call port_orfs,finish)

# One stage again from the saved database before it, e.g. partition-do-cts
partition-do-%:
	$(call port_orfs,do-$*)

# Timing ECO on the routed partition, as a flow variant of its own: setup and
# hold repair on extracted parasitics, incremental routing, then the stock
# final report and GDS.
ECO_VARIANT      ?= eco
PORT_ECO_SOURCE  ?= $(WORK_HOME)/results/asap7/cnm_port/base/6_final.odb
PORT_FINAL        = $(WORK_HOME)/results/asap7/cnm_port/$(ECO_VARIANT)
# Sign-off read the partition's grant path 12 ps slower than the ECO's own
# timing did (run p16), so the setup swaps aim 20 ps above zero.
ECO_SETUP_MARGIN ?= 20
ECO_HOLD_MARGIN  ?= 8
ECO_CLOCK_SLEW   ?= 45
ECO_MODE         ?= in_place
ECO_ROUTE        ?= full
# Early derate of the partition views' arcs at the top (constraints/cnm.sdc), unset by default
ECO_VIEW_EARLY_DERATE ?=
# The nets of cells within this many um of a changed cell are routed again too
ECO_NEIGHBOUR_UM ?= 0.5
# Worst setup at SS that a hold swap may leave, half the setup margin: the
# partition's req_grant paths sat within 1 ps of its worst (p18).
ECO_HOLD_SETUP_FLOOR ?= 10
# Slew repair's margin below the limit in percent, in the reroute mode
ECO_SLEW_MARGIN ?=
# Slew limit on every pin in the reroute mode (ps), the Liberty's default
# maximum transition, which sign-off holds at input pins too
ECO_MAX_SLEW ?= 320
ECO_ARGS = CNM_ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) CNM_ECO_MAX_SLEW=$(ECO_MAX_SLEW) CNM_ECO_PARASITICS_FIRST=1 CNM_ECO_MODE=$(ECO_MODE) CNM_ECO_ROUTE=$(ECO_ROUTE) CNM_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) CNM_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  CNM_ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) CNM_ECO_CLOCK_BUFFER=BUFx12f_ASAP7_75t_L CNM_VIEW_EARLY_DERATE=$(ECO_VIEW_EARLY_DERATE) \
  CNM_ECO_NEIGHBOUR_UM=$(ECO_NEIGHBOUR_UM) CNM_ECO_HOLD_SETUP_FLOOR=$(ECO_HOLD_SETUP_FLOOR) $(ECO_EXTRA)

# The partition's ECO runs in two steps, as the top's does. Flavour swaps in
# place come first (variant eco-inplace). A patch in the reroute mode then
# adds what no swap can: slew repair (p18's in-place ECO left 46 pins over the
# limit at SS) and hold buffers (req_grant into request_low[28], whose cells
# were all in their slowest flavours), with small margins so that it touches
# only those. Its nets, and those with wires left or right of the core, are
# routed with every other net held, inside the core (eco/route_changed.tcl).
PORT_INPLACE_VARIANT ?= eco-inplace
PORT_INPLACE          = $(WORK_HOME)/results/asap7/cnm_port/$(PORT_INPLACE_VARIANT)
PORT_PATCH_ARGS      ?= ECO_MODE=reroute ECO_ROUTE=held ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=6 ECO_CLOCK_SLEW=1000 \
  ECO_NEIGHBOUR_UM=0 ECO_SLEW_MARGIN=5

partition-eco: $(PORT_FINAL)/6_final.gds

# The ECO of one level: $(call eco_stage,SOURCE_ODB,FINAL_DIR,LEVEL), LEVEL being
# partition or top
define eco_stage
	mkdir -p $(2)
	cp $(1:.odb=.sdc) $(2)/6_final.sdc
	$(MAKE) --no-print-directory FLOW_VARIANT=$(ECO_VARIANT) $(3)-eco-run
	$(MAKE) --no-print-directory FLOW_VARIANT=$(ECO_VARIANT) $(3)-do-6_report $(3)-do-gds
endef

$(PORT_INPLACE)/6_final.gds: $(PORT_ECO_SOURCE) flow/common/eco.tcl
	$(MAKE) --no-print-directory ECO_VARIANT=$(PORT_INPLACE_VARIANT) PORT_ECO_SOURCE=$(PORT_ECO_SOURCE) partition-eco-stage

# The patch runs only where the in-place ECO leaves a miss. p21's in-place ECO
# passed slack, electrical and routing in sign-off, so by default the ECO
# variant is a copy of it and no net is routed again.
PORT_PATCH ?= 0
PORT_FINAL_FILES = 6_final.odb 6_final.gds 6_final.v 6_final.spef 6_final.sdc 6_final.def

ifneq ($(ECO_VARIANT),$(PORT_INPLACE_VARIANT))
ifeq ($(PORT_PATCH),1)
$(PORT_FINAL)/6_final.gds: $(PORT_INPLACE)/6_final.gds eco/route_changed.tcl eco/held_nets.tcl
	$(MAKE) --no-print-directory PORT_ECO_SOURCE=$(PORT_INPLACE)/6_final.odb $(PORT_PATCH_ARGS) partition-eco-stage
else
$(PORT_FINAL)/6_final.gds: $(PORT_INPLACE)/6_final.gds
	mkdir -p $(PORT_FINAL)
	cd $(PORT_INPLACE) && cp $(filter-out 6_final.gds,$(PORT_FINAL_FILES)) $(PORT_FINAL)/
	cp $< $@
endif
endif

partition-eco-stage:
	$(call eco_stage,$(PORT_ECO_SOURCE),$(WORK_HOME)/results/asap7/cnm_port/$(ECO_VARIANT),partition)

$(PORT_ECO_SOURCE):
	$(MAKE) --no-print-directory FLOW_VARIANT=base partition-final

# The partition's ECO reads its SDC ahead of the extraction, the order in
# which p17 was signed off. With the extraction first, 16 of its cells took
# other flavours and its own hold read -0.4 ps at FF (run p17r, eco-spef).
partition-eco-run:
	$(call port_orfs,run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  CNM_ECO_SOURCE=$(PORT_ECO_SOURCE) CNM_ECO_RESULTS=$(PORT_RESULTS) $(ECO_ARGS) CNM_ECO_PARASITICS_FIRST=0)
	$(if $(filter held,$(ECO_ROUTE)),$(MAKE) --no-print-directory partition-eco-route)

# Routing of the patch's nets with the others held and every wire inside the
# core. Held nets that the router names in violations join the list, and the
# route runs again (FLW-0967).
partition-eco-route:
	for try in 1 2 3; do \
	  $(call port_orfs,run RUN_SCRIPT=$(CURDIR)/eco/route_changed.tcl RUN_LOG_NAME_STEM=6_0_eco_route_$$try \
	    $(call b0_route_env,$(PORT_RESULTS)) CNM_ROUTE_KEEPOUT=core) && break; \
	  grep -q FLW-0967 $(PORT_LOGS)/6_0_eco_route_$$try.log && [ $$try -lt 3 ] || exit 1; \
	done

# A check's script on a broken copy must stop OpenROAD with the check's own
# message: $(call openroad_must_fail,SCRIPT_STEM,MESSAGE_ID)
openroad_must_fail = ! $(OPENROAD) -no_init -no_splash -exit $(1).tcl > $(1).log 2>&1 && grep -q '$(2)' $(1).log

# The ECO's wire check must fail on a copy of the ECO database with one net's
# wire taken away
eco-wire-check-fails:
	printf '%s\n' \
	  'source $(CURDIR)/flow/common/eco_checks.tcl' \
	  'read_db $(PORT_FINAL)/6_final.odb' \
	  'set block [ord::get_db_block]' \
	  'set before [wire_signature $$block]' \
	  'foreach net [$$block getNets] { if { [$$net getWire] != "NULL" && ![$$net isSpecial] } { odb::dbWire_destroy [$$net getWire]; break } }' \
	  'check_wires_unchanged $$block $$before' \
	  > $(PORT_FINAL)/wire_check_bad.tcl
	$(call openroad_must_fail,$(PORT_FINAL)/wire_check_bad,FLW-0992)
	@echo "the ECO wire check failed on the database with one wire taken away, as it must"

partition-timing:
	$(call port_orfs,run RUN_SCRIPT=$(CURDIR)/flow/cnm_port/placed_report.tcl RUN_LOG_NAME_STEM=placed_timing)

# Checks on the globally placed partition
partition-checks:
	$(call port_orfs,run RUN_SCRIPT=$(CURDIR)/flow/common/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks \
	  CHECK_ODB=$(PORT_RESULTS)/3_3_place_gp.odb)

check-floorplan:
	$(call port_orfs,run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(PORT_RESULTS)/3_3_place_gp.odb)

# The floorplan check on a broken copy of the placed partition must fail: the
# east SRAM is turned to face the other SRAM and the clock pin is moved north.
check-floorplan-fails:
	printf '%s\n' \
	  'read_db $(PORT_RESULTS)/3_3_place_gp.odb' \
	  'set block [ord::get_db_block]' \
	  'foreach inst [$$block getInsts] { if { [$$inst getOrient] == "MY" } { $$inst setPlacementStatus PLACED; $$inst setOrient R0 } }' \
	  'set pin [lindex [[$$block findBTerm clk] getBPins] 0]' \
	  'set box [lindex [$$pin getBoxes] 0]' \
	  'lassign [list [$$box getTechLayer] [$$box xMin] [$$box xMax] [[$$block getDieArea] yMax]] layer x1 x2 top' \
	  'odb::dbBox_destroy $$box' \
	  'odb::dbBox_create $$pin $$layer $$x1 [expr {$$top - 384}] $$x2 $$top' \
	  'write_db $(PORT_RESULTS)/bad_floorplan.odb' \
	  | $(OPENROAD) -no_init -no_splash -exit
	! $(call port_orfs,run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan_bad \
	  CHECK_ODB=$(PORT_RESULTS)/bad_floorplan.odb)
	@echo "check_floorplan failed on the broken floorplan, as it must"

# CI: the partition through global placement, its checks and the floorplan check
# CI places without the timing and routability modes of the global placer.
# They took two thirds of the run at this size and only move cells, while the
# checks judge constraints, macros, supplies, pins and chains.
CI_ARGS = FLOW_VARIANT=ci ORFS_ARGS="GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 $(ORFS_ARGS)"

ci-partition:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $(CI_ARGS) partition-global-place && \
	$(MAKE) --no-print-directory $(CI_ARGS) partition-checks && \
	$(MAKE) --no-print-directory $(CI_ARGS) check-floorplan && \
	echo "ci-partition passed in $$(( $$(date +%s) - start )) s"

# Picture of the placed partition
# The OpenROAD viewer writes no image here without Qt's image plugins, so
# KLayout draws it from a DEF.
KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef

partition-picture:
	printf '%s\n' 'read_db $(PORT_RESULTS)/3_place.odb' 'write_def $(PORT_RESULTS)/3_place.def' \
	  | $(OPENROAD) -no_init -no_splash -exit
	printf '%s\n' \
	  'import pya' \
	  'options = pya.LoadLayoutOptions()' \
	  'options.lefdef_config.read_lef_with_def = False' \
	  'options.lefdef_config.lef_files = "$(KIT_LEF)/asap7_tech_1x_201209.lef $(wildcard $(KIT_LEF)/asap7sc7p5t_28_*L_1x_220121a.lef) $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_LEF)/fakeram7_256x32.lef".split()' \
	  'view = pya.LayoutView()' \
	  'view.load_layout("$(PORT_RESULTS)/3_place.def", options, True)' \
	  'view.max_hier()' \
	  'view.zoom_fit()' \
	  'view.save_image("$(PORT_REPORTS)/cnm_port_placed.png", 1400, 1240)' \
	  > $(PORT_REPORTS)/picture.py
	klayout -zz -r $(PORT_REPORTS)/picture.py
	test -s $(PORT_REPORTS)/cnm_port_placed.png
	@echo "Picture: $(PORT_REPORTS)/cnm_port_placed.png"

partition-clean:
	rm -rf $(PORT_RESULTS) $(PORT_REPORTS) $(PORT_LOGS) $(WORK_HOME)/objects/asap7/cnm_port/$(FLOW_VARIANT)

# Top level, added by its own makefile
include flow/cnm/cnm.mk

# Own checks and sign-off
include flow/sim_checks.mk
include flow/phys_checks.mk
include flow/signoff.mk

# B0 stepping, a timing ECO on the routed A0 databases
include flow/b0.mk
include flow/handoff.mk

# Checks of every landing
include flow/ci.mk

help:
	@echo "partition-synth partition-floorplan partition-global-place partition-place partition-timing"
	@echo "partition-checks check-floorplan check-floorplan-fails ci-partition partition-picture partition-clean"
	@echo "WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)"
