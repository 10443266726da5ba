# Top level cnm, included by the project Makefile

TOP_CONFIG       := $(CURDIR)/flow/cnm/config.mk
TOP_SDC          ?= $(CURDIR)/constraints/cnm.sdc
TOP_RESULTS       = $(WORK_HOME)/results/asap7/cnm/$(FLOW_VARIANT)
TOP_REPORTS       = $(WORK_HOME)/reports/asap7/cnm/$(FLOW_VARIANT)
TOP_LOGS          = $(WORK_HOME)/logs/asap7/cnm/$(FLOW_VARIANT)
PORT_VIEWS       ?= $(CURDIR)/build/cnm_port/views
PORT_VIEW_SOURCE ?= $(PORT_FINAL)/6_final.odb
PORT_VIEW_SPEF   ?= $(PORT_FINAL)/6_final.spef
# Early views from the partition's global route: PORT_VIEW_SOURCE at its
# 5_1_grt.odb, PORT_VIEW_SPEF empty and PORT_VIEW_ROUTES = 1
PORT_VIEW_ROUTES ?= 0
PORT_VIEW_FILES   = $(addprefix $(PORT_VIEWS)/,cnm_port.lef cnm_port_slow.lib cnm_port_fast.lib cnm_port_typical.lib)

# Views for the top's layout
# The top can be laid out on early views of the partition (written from its
# placed or clock-tree database) while the partition is still being routed:
# name their folder in TOP_LAYOUT_VIEWS. The ECO variant, which holds the
# ECO, the final report and the GDS, always reads the final views. ORFS
# reruns synthesis when the Liberty files that a stage reads are newer than
# its results, so the layout stages never see the final views unless they
# are also the layout views.
TOP_LAYOUT_VIEWS      ?= $(PORT_VIEWS)
TOP_LAYOUT_VIEW_FILES  = $(addprefix $(TOP_LAYOUT_VIEWS)/,cnm_port.lef cnm_port_slow.lib cnm_port_fast.lib cnm_port_typical.lib)
TOP_VIEWS             ?= $(if $(filter $(ECO_VARIANT),$(FLOW_VARIANT)),$(PORT_VIEWS),$(TOP_LAYOUT_VIEWS))
top_orfs               = $(call orfs,$(TOP_CONFIG),SDC_FILE=$(TOP_SDC) CNM_PORT_VIEWS=$(TOP_VIEWS) CNM_PORT_GDS=$(PORT_FINAL)/6_final.gds $(1))

.PHONY: top-eco-stage top-eco-route top-route-cleanup top-reroute top-reroute-run early-lef-check early-lef-check-fails top-global-route top-corner-timing pin-clearance-fails top-eco top-eco-run top-hold-round partition-views top-synth top-floorplan top-place top-cts top-route top-final top-picture top-clean

$(PORT_VIEW_SOURCE):
	$(MAKE) --no-print-directory partition-eco

# Partition views
# Each corner is written in a session of its own, since with several corners
# loaded the fast view gets the slow clock-to-output. The LEF comes with the
# slow view. Every check is a table over the input slews below, up to the
# slew limit, and carries the partition's own derates (partition_views.tcl).
# The clock port takes the slew that the top's tree gives it at each corner
# (t20 after the tree: 44.7 to 45.2 ps at SS, 26.1 to 30.2 ps at TT and 20.2 to
# 20.5 ps at FF).
PORT_VIEW_INPUT_SLEWS       ?= 0 40 80 150 230 320
PORT_VIEW_CLOCK_SLEW_slow    ?= 45
PORT_VIEW_CLOCK_SLEW_fast    ?= 20
PORT_VIEW_CLOCK_SLEW_typical ?= 30
$(PORT_VIEWS)/cnm_port_%.lib: $(PORT_VIEW_SOURCE) flow/cnm/partition_views.tcl
	$(call port_orfs,run RUN_SCRIPT=$(CURDIR)/flow/cnm/partition_views.tcl RUN_LOG_NAME_STEM=views_$* \
	  CORNERS=$* 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	  'CNM_VIEW_INPUT_SLEWS=$(PORT_VIEW_INPUT_SLEWS)' CNM_VIEW_CLOCK_SLEW=$(PORT_VIEW_CLOCK_SLEW_$*) CNM_VIEW_DERATE_CHECKS=1 \
	  CNM_VIEW_SOURCE=$(PORT_VIEW_SOURCE) CNM_VIEW_SPEF=$(PORT_VIEW_SPEF) CNM_VIEW_ROUTES=$(PORT_VIEW_ROUTES) \
	  CNM_PORT_VIEWS=$(PORT_VIEWS) CNM_PORT_SDC=$(PORT_SDC))

$(PORT_VIEWS)/cnm_port.lef: $(PORT_VIEWS)/cnm_port_slow.lib
	test -f $@

partition-views: $(PORT_VIEW_FILES)

# Top flow on the layout views
top-synth: $(TOP_LAYOUT_VIEW_FILES)
	$(call top_orfs,synth)

top-floorplan: $(TOP_LAYOUT_VIEW_FILES)
	$(call top_orfs,floorplan)

top-place: $(TOP_LAYOUT_VIEW_FILES)
	$(call top_orfs,place)

top-cts: $(TOP_LAYOUT_VIEW_FILES)
	$(call top_orfs,cts)

top-global-route: $(TOP_LAYOUT_VIEW_FILES)
	$(call top_orfs,$(TOP_RESULTS)/5_1_grt.odb)

# The hold round runs once more in a fresh session before detailed routing.
# At the end of t19's global routing stage, its own session read hold at
# +11.7 ps where a fresh session of the saved database read -4.0 ps on 199
# endpoints (the receive router's entries from the link inputs). The stamp
# keeps the round from running twice on one global route.
TOP_HOLD_STAMP = $(TOP_RESULTS)/5_1_grt.hold-round.done

top-route: $(TOP_LAYOUT_VIEW_FILES)
	$(call top_orfs,$(TOP_RESULTS)/5_1_grt.odb)
	if [ ! -f $(TOP_HOLD_STAMP) ] || [ $(TOP_RESULTS)/5_1_grt.odb -nt $(TOP_HOLD_STAMP) ]; then \
	  $(MAKE) --no-print-directory top-hold-round && touch $(TOP_HOLD_STAMP); \
	fi
	$(call top_orfs,route)

top-final: $(TOP_LAYOUT_VIEW_FILES)
	$(MAKE) --no-print-directory top-route
	$(call top_orfs,finish)

# Timing ECO on the routed top, as for the partition (flow/common/eco.tcl)
# A top laid out on early views first takes the final LEF. The top nets with
# wiring where the final LEF blocks beyond the early one (t19: net9091, a via
# at u_port0's corner, which sign-off's routing check read as a short) are
# then routed again with every other net held (variant final-lef; with no such
# net it holds copies), and the early LEF check must pass on the result.
TOP_ROUTED        = $(WORK_HOME)/results/asap7/cnm/base/6_final.odb
TOP_FINAL_LEF     = $(TOP_ROUTED:.odb=_lef.odb)
TOP_LEF_NETS      = $(TOP_ROUTED:.odb=_lef_nets.txt)
LEF_ROUTE_VARIANT = final-lef
TOP_LEF_ROUTED    = $(WORK_HOME)/results/asap7/cnm/$(LEF_ROUTE_VARIANT)/6_final.odb
TOP_ECO_SOURCE   ?= $(if $(filter $(PORT_VIEWS),$(TOP_LAYOUT_VIEWS)),$(TOP_ROUTED),$(TOP_LEF_ROUTED))
TOP_FINAL         = $(WORK_HOME)/results/asap7/cnm/$(ECO_VARIANT)

# The top's ECO runs in two steps. Flavour swaps in place come first
# (variant eco-inplace). A patch in the reroute mode of the same script then
# mends what no swap can, with margins small enough that it touches only
# those endpoints, and routes their nets and their neighbours' again with
# every other net held (t21: two larger buffers for a scan input's setup and
# hold buffers on the answer registers, whose only data path lies in the
# partition). A 4 ps hold margin left those registers at -0.7 ps once routed.
# At 10 ps, with the nets of cells within 0.5 um of a changed cell routed
# again too, the patch routed 506 nets among the held ones and stood at 77
# spacing misses that the router did not report (t21-patch). The patch
# therefore asks 6 ps and routes only the changed nets (t21-patch6: 72, and 5
# held nets that the router named). The whole-top route after it
# (top-route-cleanup) holds every net to every rule, so the patch also times
# the partitions' arcs early at the derate of constraints/cnm.sdc, which the
# flat hold at the answer registers needs (t21-patch6: -8.0 ps at SS without).
TOP_INPLACE_VARIANT ?= eco-inplace
TOP_INPLACE          = $(WORK_HOME)/results/asap7/cnm/$(TOP_INPLACE_VARIANT)
TOP_PATCH_ARGS      ?= ECO_MODE=reroute ECO_ROUTE=held ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=6 ECO_CLOCK_SLEW=1000 \
  ECO_NEIGHBOUR_UM=0 ECO_VIEW_EARLY_DERATE=0.91

top-eco: $(TOP_FINAL)/6_final.gds

$(TOP_INPLACE)/6_final.gds: $(TOP_ECO_SOURCE) flow/common/eco.tcl $(PORT_VIEW_FILES)
	$(MAKE) --no-print-directory ECO_VARIANT=$(TOP_INPLACE_VARIANT) PORT_FINAL=$(PORT_FINAL) \
	  TOP_ECO_SOURCE=$(TOP_ECO_SOURCE) top-eco-stage

ifneq ($(ECO_VARIANT),$(TOP_INPLACE_VARIANT))
$(TOP_FINAL)/6_final.gds: $(TOP_INPLACE)/6_final.gds
	$(MAKE) --no-print-directory PORT_FINAL=$(PORT_FINAL) TOP_ECO_SOURCE=$(TOP_INPLACE)/6_final.odb \
	  $(TOP_PATCH_ARGS) top-eco-stage
endif

top-eco-stage:
	$(call eco_stage,$(TOP_ECO_SOURCE),$(WORK_HOME)/results/asap7/cnm/$(ECO_VARIANT),top)

$(TOP_ROUTED):
	$(MAKE) --no-print-directory FLOW_VARIANT=base top-final

$(TOP_FINAL_LEF): $(TOP_ROUTED) $(PORT_VIEWS)/cnm_port.lef scripts/take_final_lef.py
	$(OPENROAD) -no_splash -exit -python $(CURDIR)/scripts/take_final_lef.py $< $@ $(PORT_VIEWS)/cnm_port.lef cnm_port $(TOP_LEF_NETS)
	cp $(TOP_ROUTED:.odb=.spef) $(@:.odb=.spef)
	cp $(TOP_ROUTED:.odb=.sdc) $(@:.odb=.sdc)

$(TOP_LEF_ROUTED): $(TOP_FINAL_LEF) flow/cnm/reroute_prepare.tcl eco/route_changed.tcl scripts/early_lef_check.py
	if [ -s $(TOP_LEF_NETS) ]; then \
	  $(MAKE) --no-print-directory top-reroute REROUTE_VARIANT=$(LEF_ROUTE_VARIANT) REROUTE_SOURCE=$(TOP_FINAL_LEF) \
	    REROUTE_NETS="$$(tr "\n" " " < $(TOP_LEF_NETS))"; \
	else \
	  mkdir -p $(@D) && cp $(TOP_ROUTED:.odb=.gds) $(@:.odb=.gds) && cp $(TOP_FINAL_LEF:.odb=.spef) $(@:.odb=.spef) && \
	  cp $(TOP_FINAL_LEF:.odb=.sdc) $(@:.odb=.sdc) && cp $(TOP_FINAL_LEF) $@; \
	fi
	$(EARLY_LEF_CHECK) $(@:.odb=.gds) $(TOP_LAYOUT_VIEWS)/cnm_port.lef $(PORT_VIEWS)/cnm_port.lef cnm_port

top-eco-run:
	$(call top_orfs,run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  CNM_ECO_SOURCE=$(TOP_ECO_SOURCE) CNM_ECO_RESULTS=$(TOP_RESULTS) $(ECO_ARGS))
	$(if $(filter held,$(ECO_ROUTE)),$(MAKE) --no-print-directory top-eco-route)

# Routing of the patch's nets with the others held. Held nets that the router
# names in violations join the list, and the route runs again (FLW-0967).
top-eco-route:
	for try in 1 2 3; do \
	  $(call top_orfs,run RUN_SCRIPT=$(CURDIR)/eco/route_changed.tcl RUN_LOG_NAME_STEM=6_0_eco_route_$$try \
	    $(call b0_route_env,$(TOP_RESULTS))) && break; \
	  grep -q FLW-0967 $(TOP_LOGS)/6_0_eco_route_$$try.log && [ $$try -lt 3 ] || exit 1; \
	done
	$(if $(filter 1,$(TOP_ROUTE_CLEANUP)),$(MAKE) --no-print-directory top-route-cleanup)

# A detailed route of the whole top with every net ordinary wiring, after the
# held-net route, which the router does not check against every rule
# (eco/route_cleanup.tcl)
# With CLEANUP_MODE = all every net is routed again from guides made of its
# wire. The modes that keep the wires (hold, fresh) stop on pins whose wire
# enters a worker's box from its margin (DRT-1231): such a try names the pin's
# net, to be held or routed afresh in the next try (FLW-0974), and
# CLEANUP_HOLD_NETS names nets listed from the first try.
# TOP_ROUTE_CLEANUP = 0 leaves the whole route out.
TOP_ROUTE_CLEANUP  ?= 1
CLEANUP_ITERATIONS ?= 20
CLEANUP_TRIES      ?= 4
CLEANUP_HOLD_NETS  ?=
CLEANUP_MODE       ?= all
top-route-cleanup:
	printf '%s\n' $(CLEANUP_HOLD_NETS) > $(TOP_RESULTS)/cleanup_hold.txt
	cp $(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/cleanup_source.odb
	for try in $$(seq $(CLEANUP_TRIES)); do \
	  $(call top_orfs,run RUN_SCRIPT=$(CURDIR)/eco/route_cleanup.tcl RUN_LOG_NAME_STEM=6_0_eco_cleanup_$$try \
	    CNM_CLEANUP_SOURCE=$(TOP_RESULTS)/cleanup_source.odb CNM_CLEANUP_RESULTS=$(TOP_RESULTS) \
	    CNM_CLEANUP_HOLD=$(TOP_RESULTS)/cleanup_hold.txt CNM_CLEANUP_LOG=$(TOP_LOGS)/6_0_eco_cleanup_$$try.log \
	    CNM_CLEANUP_ITERATIONS=$(CLEANUP_ITERATIONS) CNM_CLEANUP_MODE=$(CLEANUP_MODE)) && break; \
	  grep -q FLW-0974 $(TOP_LOGS)/6_0_eco_cleanup_$$try.log && [ $$try -lt $(CLEANUP_TRIES) ] || exit 1; \
	done

# Nets routed again on a routed top (REROUTE_SOURCE, the ECO database unless
# named), as a variant of its own (REROUTE_VARIANT) with the stock final
# report and GDS: the wires of the nets in REROUTE_NETS go, every other net is
# held as fixed wiring, and the router routes only those (eco/route_changed.tcl).
REROUTE_VARIANT ?= eco-route
REROUTE_NETS    ?=
REROUTE_SOURCE  ?= $(TOP_FINAL)/6_final.odb
REROUTE_RESULTS  = $(WORK_HOME)/results/asap7/cnm/$(REROUTE_VARIANT)
top-reroute:
	test -n "$(REROUTE_NETS)"
	mkdir -p $(REROUTE_RESULTS)
	printf '%s\n' $(REROUTE_NETS) > $(REROUTE_RESULTS)/b0_reroute.txt
	cp $(REROUTE_SOURCE:.odb=.sdc) $(REROUTE_RESULTS)/6_1_fill.sdc
	cp $(REROUTE_SOURCE:.odb=.sdc) $(REROUTE_RESULTS)/6_final.sdc
	$(MAKE) --no-print-directory FLOW_VARIANT=$(REROUTE_VARIANT) ECO_VARIANT=$(REROUTE_VARIANT) PORT_FINAL=$(PORT_FINAL) top-reroute-run \
	  CNM_REROUTE_SOURCE=$(REROUTE_SOURCE)
	$(MAKE) --no-print-directory FLOW_VARIANT=$(REROUTE_VARIANT) ECO_VARIANT=$(REROUTE_VARIANT) PORT_FINAL=$(PORT_FINAL) \
	  top-do-6_report top-do-gds

top-reroute-run:
	$(call top_orfs,run RUN_SCRIPT=$(CURDIR)/flow/cnm/reroute_prepare.tcl RUN_LOG_NAME_STEM=reroute_prepare \
	  CNM_REROUTE_SOURCE=$(CNM_REROUTE_SOURCE) CNM_B0_PLACED_ODB=$(TOP_RESULTS)/b0_placed.odb)
	$(call top_orfs,run RUN_SCRIPT=$(CURDIR)/eco/route_changed.tcl RUN_LOG_NAME_STEM=reroute \
	  $(call b0_route_env,$(TOP_RESULTS)))

# The hold round of global routing (hold_round.tcl) alone, on the variant's
# saved global route, for a global route that ran before the round was in it
top-hold-round:
	$(call top_orfs,run RUN_SCRIPT=$(CURDIR)/flow/cnm/hold_round_run.tcl RUN_LOG_NAME_STEM=5_1_grt_hold_round)

# The top's timing one corner and mode a session, as sign-off loads them, on
# a saved stage of the variant with its parasitics (corner_timing.tcl):
# CORNER_STAGE is 5_1_grt (the global route's estimate) or 6_final.
CORNER_STAGE ?= 5_1_grt
CORNER_RUNS   = slow-func fast-func fast-shift slow-shift
corner_report = $(TOP_REPORTS)/corner_$(CORNER_STAGE)_$(1).rpt
top-corner-timing: $(addprefix top-corner-,$(CORNER_RUNS))
	@for run in $(CORNER_RUNS); do head -3 $(TOP_REPORTS)/corner_$(CORNER_STAGE)_$$run.rpt | paste -sd ' '; done

top-corner-%:
	$(call top_orfs,run RUN_SCRIPT=$(CURDIR)/flow/cnm/corner_timing.tcl RUN_LOG_NAME_STEM=corner_$(CORNER_STAGE)_$* \
	  CORNERS=$(word 1,$(subst -, ,$*)) SIGNOFF_MODE=$(word 2,$(subst -, ,$*)) \
	  CNM_TIMING_ODB=$(TOP_RESULTS)/$(CORNER_STAGE).odb CNM_TIMING_SPEF=$(TOP_RESULTS)/$(CORNER_STAGE).spef \
	  CNM_TIMING_REPORT=$(call corner_report,$*))

# One stage again from the saved database before it, e.g. top-do-cts
top-do-%:
	$(call top_orfs,do-$*)

# A top routed on early views: its wiring against what the final LEF blocks
# beyond the early one, on the final GDS, and the check's failure on a copy
# with one top wire put there
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
EARLY_LEF_CHECK = $(PYTHON_KLAYOUT) $(CURDIR)/scripts/early_lef_check.py
early-lef-check:
	$(EARLY_LEF_CHECK) $(TOP_FINAL)/6_final.gds $(TOP_LAYOUT_VIEWS)/cnm_port.lef $(PORT_VIEWS)/cnm_port.lef cnm_port

early-lef-check-fails:
	$(EARLY_LEF_CHECK) $(TOP_FINAL)/6_final.gds $(TOP_LAYOUT_VIEWS)/cnm_port.lef $(PORT_VIEWS)/cnm_port.lef cnm_port \
	  --spoil $(TOP_FINAL)/early_lef_spoiled.gds
	! $(EARLY_LEF_CHECK) $(TOP_FINAL)/early_lef_spoiled.gds $(TOP_LAYOUT_VIEWS)/cnm_port.lef $(PORT_VIEWS)/cnm_port.lef cnm_port
	@echo "the early LEF check failed on the top with one wire where the final LEF blocks, as it must"

# Small picture of the final top, cells coloured by unit
top-picture:
	$(OPENROAD) -no_splash -exit -python $(CURDIR)/scripts/layout_picture.py $(TOP_FINAL)/6_final.odb $(WORK_HOME)/reports/asap7/cnm/$(ECO_VARIANT)/cnm_final.png 900
	@echo "Picture: $(WORK_HOME)/reports/asap7/cnm/$(ECO_VARIANT)/cnm_final.png"

top-clean:
	rm -rf $(TOP_RESULTS) $(TOP_REPORTS) $(TOP_LOGS) $(WORK_HOME)/objects/asap7/cnm/$(FLOW_VARIANT)

# The pin clearance check (flow/cnm/pin_clearance.tcl, run after the grid is
# built) must fail on a copy of the top's grid with an M6 VSS strap laid over
# one partition pin.
pin-clearance-fails:
	printf '%s\n' \
	  'read_db $(TOP_RESULTS)/2_4_floorplan_pdn.odb' \
	  'set block [ord::get_db_block]' \
	  'set iterm [[$$block findInst u_port0] findITerm enq_valid]' \
	  'set r [$$iterm getBBox]' \
	  'set swire [lindex [[$$block findNet VSS] getSWires] 0]' \
	  'odb::dbSBox_create $$swire [[ord::get_db_tech] findLayer M6] [expr {[$$r xMin] - 2000}] [$$r yMin] [expr {[$$r xMax] + 2000}] [expr {[$$r yMin] + 288}] STRIPE' \
	  'source $(CURDIR)/flow/cnm/pin_clearance.tcl' \
	  > $(TOP_RESULTS)/pin_clearance_bad.tcl
	$(call openroad_must_fail,$(TOP_RESULTS)/pin_clearance_bad,FLW-0973)
	@echo "the pin clearance check failed on the grid with a strap over u_port0/enq_valid, as it must"
