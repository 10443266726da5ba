# B0 stepping: timing ECO rounds at 850 MHz on the routed A0 databases, included by the project Makefile

# Inputs
# Each A0 folder holds a level's 6_final.odb, .spef, .v and .sdc, by default
# the A0 ECO's results of this checkout. They are copied before use.
B0_BUILD       ?= $(CURDIR)/build/b0
B0_PORT_A0     ?= $(WORK_HOME)/results/asap7/cnm_port/$(ECO_VARIANT)
B0_TOP_A0      ?= $(WORK_HOME)/results/asap7/cnm/$(ECO_VARIANT)
B0_PORT_ROUNDS ?= 1 2
B0_TOP_ROUNDS  ?= 1
B0_ROUND       ?= 1
B0_FROM        ?= edit

# Round settings
# Setup is repaired to a 10 ps margin, since sign-off read the partition's
# first round on p17 at -1.1 ps where the round's own timing read +0.1 ps.
B0_SETUP_MARGIN     ?= 10
B0_HOLD_MARGIN      ?= 8
B0_CHANGE_LIMIT_PCT ?= 4
B0_SLVT_CAP_PCT     ?= 20
B0_VT_PASSES        ?= 4
# The top's fifth pass took t21-patch6's last endpoint, the sent counter's carry, from -2.9 to +5.3 ps
B0_TOP_VT_PASSES    ?= 8
B0_SIZE_PASSES      ?= 2
B0_SIZE_ENDPOINTS   ?= 300
B0_BUFFER_SLEW_PS   ?= 50
B0_BUFFER_CELL      ?= BUFx4f
# Early derate of the partition views' arcs in the top's rounds (constraints/cnm.sdc), unset by default
B0_VIEW_EARLY_DERATE ?=

# Rounds of each level that give larger drives, and that add buffers
B0_PORT_SIZE_ROUNDS   ?= 1 2
B0_PORT_BUFFER_ROUNDS ?= 2
B0_TOP_SIZE_ROUNDS    ?= 2
B0_TOP_BUFFER_ROUNDS  ?= 2
B0_ROUTE_ITERATIONS ?= 10
B0_ROUTE_VIOLATIONS ?= 0
B0_ROUTE_TRIES      ?= 3

# Sub-makes read the project Makefile, which includes this file
B0_MAKE ?= $(MAKE) --no-print-directory

# Constraints at 850 MHz
# The A0 constraints are copied and patched, so that they stay as they are.
B0_SDC_DIR  = $(B0_BUILD)/constraints
B0_PORT_SDC = $(B0_SDC_DIR)/cnm_port.sdc
B0_TOP_SDC  = $(B0_SDC_DIR)/cnm.sdc

$(B0_PORT_SDC) $(B0_TOP_SDC) &: constraints/cnm_port.sdc constraints/cnm.sdc eco/sdc_850mhz.patch
	rm -rf $(B0_SDC_DIR)
	mkdir -p $(B0_SDC_DIR)
	cp constraints/cnm_port.sdc constraints/cnm.sdc $(B0_SDC_DIR)
	patch -p2 -d $(B0_SDC_DIR) < eco/sdc_850mhz.patch
	grep -q '^set core_period 1176.5$$' $(B0_PORT_SDC)
	grep -q '^set core_period 1176.5$$' $(B0_TOP_SDC)

b0-constraints: $(B0_PORT_SDC) $(B0_TOP_SDC)

# A0 databases, copied
B0_PORT_START = $(B0_BUILD)/a0/cnm_port
B0_TOP_START  = $(B0_BUILD)/a0/cnm
B0_A0_FILES   = 6_final.odb 6_final.spef 6_final.v 6_final.sdc

$(B0_PORT_START)/%: $(B0_PORT_A0)/%
	mkdir -p $(@D)
	cp $< $@

$(B0_TOP_START)/%: $(B0_TOP_A0)/%
	mkdir -p $(@D)
	cp $< $@

# Rounds
# Round N of a level is the flow variant b0-N. It reads round N-1's final
# database, or the A0 copy for round 1, and its changes since A0.
b0_results  = $(WORK_HOME)/results/asap7/$(1)/b0-$(2)
b0_previous = $(shell expr $(B0_ROUND) - 1)
b0_source   = $(if $(filter 1,$(B0_ROUND)),$(B0_BUILD)/a0/$(1),$(call b0_results,$(1),$(b0_previous)))
b0_changes  = $(if $(filter 1,$(B0_ROUND)),,$(call b0_results,$(1),$(b0_previous))/b0_changes.txt)

B0_PORT_FINAL  = $(call b0_results,cnm_port,$(lastword $(B0_PORT_ROUNDS)))
B0_TOP_FINAL   = $(call b0_results,cnm,$(lastword $(B0_TOP_ROUNDS)))
B0_VIEWS       = $(B0_BUILD)/views
B0_TOP_LEVEL   = PORT_VIEWS=$(B0_VIEWS) PORT_FINAL=$(B0_PORT_FINAL)

b0_round_env = CNM_B0_SOURCE=$(call b0_source,$(1))/6_final.odb CNM_B0_PREVIOUS_CHANGES=$(call b0_changes,$(1)) \
  CNM_B0_RESULTS=$(call b0_results,$(1),$(B0_ROUND)) CNM_B0_SDC=$(2) CNM_B0_ROUND=$(B0_ROUND) \
  CNM_B0_SETUP_MARGIN=$(B0_SETUP_MARGIN) CNM_B0_HOLD_MARGIN=$(B0_HOLD_MARGIN) \
  CNM_VIEW_EARLY_DERATE=$(if $(filter cnm,$(1)),$(B0_VIEW_EARLY_DERATE)) \
  CNM_B0_CHANGE_LIMIT_PCT=$(B0_CHANGE_LIMIT_PCT) CNM_B0_SLVT_CAP_PCT=$(B0_SLVT_CAP_PCT) \
  CNM_B0_VT_PASSES=$(if $(filter cnm,$(1)),$(B0_TOP_VT_PASSES),$(B0_VT_PASSES)) CNM_B0_SIZE_PASSES=$(if $(filter $(B0_ROUND),$(4)),$(B0_SIZE_PASSES),0) \
  CNM_B0_SIZE_ENDPOINTS=$(B0_SIZE_ENDPOINTS) \
  CNM_B0_BUFFER_SLEW_PS=$(if $(filter $(B0_ROUND),$(3)),$(B0_BUFFER_SLEW_PS),0) CNM_B0_BUFFER_CELL=$(B0_BUFFER_CELL) \
  CNM_B0_PARASITICS_FIRST=$(call b0_parasitics_first,$(1)) $(if $(B0_DRY_RUN),CNM_B0_DRY_RUN=1)
# The top reads its extraction ahead of the SDC, the partition after it
b0_parasitics_first = $(if $(filter cnm,$(1)),1,0)
b0_route_env = CNM_B0_PLACED_ODB=$(1)/b0_placed.odb CNM_B0_REROUTE_LIST=$(1)/b0_reroute.txt CNM_B0_RESULTS=$(1) \
  CNM_B0_ROUTE_ITERATIONS=$(B0_ROUTE_ITERATIONS) CNM_B0_ROUTE_VIOLATIONS=$(B0_ROUTE_VIOLATIONS)

# One round of a level:
# $(call b0_round,DESIGN,LEVEL,SDC,ORFS_CALL,LEVEL_VARIABLES,BUFFER_ROUNDS,SIZE_ROUNDS)
# The round edits and legalizes, the changed nets are routed when cells
# moved, and the stock final report and GDS follow. B0_FROM = route or
# report runs a round again from that step.
define b0_round
	@echo "b0 $(2) round $(B0_ROUND) from $(call b0_source,$(1)), steps from $(B0_FROM)"
	$(if $(filter edit,$(B0_FROM)),$(if $(B0_DRY_RUN),,rm -rf $(call b0_results,$(1),$(B0_ROUND))))
	mkdir -p $(call b0_results,$(1),$(B0_ROUND))
	$(if $(filter edit,$(B0_FROM)),start=$$(date +%s); \
	$(call $(4),run RUN_SCRIPT=$(CURDIR)/eco/b0_round.tcl RUN_LOG_NAME_STEM=b0_round $(call b0_round_env,$(1),$(3),$(6),$(7))) && \
	echo "b0 $(2) round $(B0_ROUND): edit $$(( $$(date +%s) - start )) s")
	if [ -z "$(B0_DRY_RUN)" ] && [ -f $(call b0_results,$(1),$(B0_ROUND))/b0_placed.odb ] && [ "$(B0_FROM)" != report ]; then \
	  start=$$(date +%s); \
	  for try in $$(seq $(B0_ROUTE_TRIES)); do \
	    $(call $(4),run RUN_SCRIPT=$(CURDIR)/eco/route_changed.tcl RUN_LOG_NAME_STEM=b0_route_$$try \
	      $(call b0_route_env,$(call b0_results,$(1),$(B0_ROUND))) $(if $(filter cnm_port,$(1)),CNM_ROUTE_KEEPOUT=core)) && break; \
	    grep -q FLW-0967 $(WORK_HOME)/logs/asap7/$(1)/b0-$(B0_ROUND)/b0_route_$$try.log && [ $$try -lt $(B0_ROUTE_TRIES) ] || exit 1; \
	  done; \
	  echo "b0 $(2) round $(B0_ROUND): routing in $$try tries, $$(( $$(date +%s) - start )) s"; \
	  $(if $(and $(filter cnm,$(1)),$(filter 1,$(TOP_ROUTE_CLEANUP))),start=$$(date +%s); $(B0_MAKE) FLOW_VARIANT=b0-$(B0_ROUND) $(5) top-route-cleanup || exit 1; \
	    echo "b0 $(2) round $(B0_ROUND): whole route $$(( $$(date +%s) - start )) s";) \
	fi
	test -n "$(B0_DRY_RUN)" || { start=$$(date +%s); \
	  $(B0_MAKE) FLOW_VARIANT=b0-$(B0_ROUND) $(5) $(2)-do-6_report $(2)-do-gds && \
	  echo "b0 $(2) round $(B0_ROUND): final report and GDS $$(( $$(date +%s) - start )) s"; }
endef

.PHONY: b0-constraints b0-partition b0-partition-round b0-views b0-top b0-top-round b0-checks \
        b0-share b0-share-fails b0-vt-share b0-flat-timing b0-record

# A round whose GDS is newer than its source database and the round script
# is taken as done.
b0_rounds = for round in $(2); do \
	  source=$(B0_BUILD)/a0/$(1)/6_final.odb; \
	  [ $$round = 1 ] || source=$(WORK_HOME)/results/asap7/$(1)/b0-$$(( round - 1 ))/6_final.odb; \
	  final=$(WORK_HOME)/results/asap7/$(1)/b0-$$round/6_final.gds; \
	  if [ -f $$final ] && [ $$final -nt $$source ] && [ $$final -nt eco/b0_round.tcl ]; then \
	    echo "b0 $(1) round $$round is up to date"; continue; \
	  fi; \
	  $(B0_MAKE) FLOW_VARIANT=b0-$$round B0_ROUND=$$round $(4) $(3) || exit 1; \
	done

b0-partition: $(B0_PORT_SDC) $(addprefix $(B0_PORT_START)/,$(B0_A0_FILES))
	$(call b0_rounds,cnm_port,$(B0_PORT_ROUNDS),b0-partition-round,)

b0-partition-round:
	$(call b0_round,cnm_port,partition,$(B0_PORT_SDC),port_orfs,,$(B0_PORT_BUFFER_ROUNDS),$(B0_PORT_SIZE_ROUNDS))
	test -n "$(B0_DRY_RUN)" || $(B0_MAKE) b0-record B0_LEVEL=cnm_port B0_ROUND=$(B0_ROUND)

# Views of the B0 partition, one corner a session, as for A0
b0-views: $(B0_PORT_SDC)
	$(B0_MAKE) FLOW_VARIANT=b0-views partition-views PORT_VIEWS=$(B0_VIEWS) \
	  PORT_VIEW_SOURCE=$(B0_PORT_FINAL)/6_final.odb PORT_VIEW_SPEF=$(B0_PORT_FINAL)/6_final.spef PORT_SDC=$(B0_PORT_SDC)

# The top on the B0 partition's views and GDS
b0-top: $(B0_TOP_SDC) $(addprefix $(B0_TOP_START)/,$(B0_A0_FILES))
	$(B0_MAKE) b0-views
	$(call b0_rounds,cnm,$(B0_TOP_ROUNDS),b0-top-round,$(B0_TOP_LEVEL))

b0-top-round:
	$(call b0_round,cnm,top,$(B0_TOP_SDC),top_orfs,$(B0_TOP_LEVEL),$(B0_TOP_BUFFER_ROUNDS),$(B0_TOP_SIZE_ROUNDS))
	test -n "$(B0_DRY_RUN)" || $(B0_MAKE) b0-record B0_LEVEL=cnm B0_ROUND=$(B0_ROUND)

# Checks
B0_PYTHON = $(OPENROAD) -no_splash -exit -python

b0-checks:
	@status=0; \
	for check in share vt-share flat-timing; do \
	  $(B0_MAKE) b0-$$check || status=1; \
	done; \
	exit $$status

# Changed instances of each level against its A0 database
b0-share:
	@status=0; \
	$(B0_PYTHON) $(CURDIR)/eco/change_share.py cnm_port $(B0_PORT_START)/6_final.odb $(B0_PORT_FINAL)/6_final.odb \
	  $(B0_CHANGE_LIMIT_PCT) 2>&1 | grep -v ORD-0039 || status=1; \
	$(B0_PYTHON) $(CURDIR)/eco/change_share.py cnm $(B0_TOP_START)/6_final.odb $(B0_TOP_FINAL)/6_final.odb \
	  $(B0_CHANGE_LIMIT_PCT) 2>&1 | grep -v ORD-0039 || status=1; \
	exit $$status

# The share check must fail on a copy of the B0 partition with 5% of the A0
# cells changed one flavour and moved one site.
b0-share-fails:
	@mkdir -p $(B0_BUILD)/fails
	$(B0_PYTHON) $(CURDIR)/eco/change_share.py --spoil 5 $(B0_PORT_FINAL)/6_final.odb $(B0_BUILD)/fails/spoiled.odb \
	  2>&1 | grep -v ORD-0039
	@! $(B0_PYTHON) $(CURDIR)/eco/change_share.py cnm_port $(B0_PORT_START)/6_final.odb $(B0_BUILD)/fails/spoiled.odb \
	  $(B0_CHANGE_LIMIT_PCT) 2>&1 | grep -v ORD-0039
	@echo "the change share check failed on the partition with 5% of its cells changed, as it must"

# SLVT share, by the physical checks' own script
b0-vt-share:
	@$(B0_MAKE) phys-vt-share PHYS_PORT_ODB=$(B0_PORT_FINAL)/6_final.odb PHYS_TOP_ODB=$(B0_TOP_FINAL)/6_final.odb

# Flat timing of the top with all eight partitions at 850 MHz, both corners
# and both modes, by the physical checks' own sessions
b0-flat-timing: $(B0_TOP_SDC)
	@$(B0_MAKE) phys-flat-timing PHYS_BUILD=$(B0_BUILD)/phys-checks \
	  PHYS_PORT_DIR=$(B0_PORT_FINAL) PHYS_TOP_DIR=$(B0_TOP_FINAL) PHYS_TOP_SDC=$(B0_TOP_SDC)

# A round's row in the run record: timing at SS and FF on its extraction,
# changes in the round and since A0, and the SLVT share
B0_RECORD     = runs/b0-eco.rst
B0_LEVEL     ?= cnm_port
b0_level_sdc  = $(if $(filter cnm,$(B0_LEVEL)),$(B0_TOP_SDC),$(B0_PORT_SDC))
b0_level_orfs = $(if $(filter cnm,$(B0_LEVEL)),top_orfs,port_orfs)

b0-record:
	$(call $(b0_level_orfs),run RUN_SCRIPT=$(CURDIR)/eco/b0_timing.tcl RUN_LOG_NAME_STEM=b0_timing FLOW_VARIANT=b0-$(B0_ROUND) \
	  CNM_B0_DATABASE=$(call b0_results,$(B0_LEVEL),$(B0_ROUND))/6_final.odb CNM_B0_SDC=$(b0_level_sdc) \
	  CNM_B0_FIGURES=$(call b0_results,$(B0_LEVEL),$(B0_ROUND))/b0_timing.txt \
	  CNM_B0_PARASITICS_FIRST=$(call b0_parasitics_first,$(B0_LEVEL))) $(if $(filter cnm,$(B0_LEVEL)),$(B0_TOP_LEVEL)) > /dev/null
	$(B0_PYTHON) $(CURDIR)/eco/change_share.py $(B0_LEVEL) $(call b0_source,$(B0_LEVEL))/6_final.odb \
	  $(call b0_results,$(B0_LEVEL),$(B0_ROUND))/6_final.odb 100 > $(call b0_results,$(B0_LEVEL),$(B0_ROUND))/b0_round_share.txt 2>&1
	$(B0_PYTHON) $(CURDIR)/eco/change_share.py $(B0_LEVEL) $(B0_BUILD)/a0/$(B0_LEVEL)/6_final.odb \
	  $(call b0_results,$(B0_LEVEL),$(B0_ROUND))/6_final.odb 100 > $(call b0_results,$(B0_LEVEL),$(B0_ROUND))/b0_share.txt 2>&1
	$(B0_PYTHON) $(CURDIR)/scripts/vt_share.py $(B0_LEVEL)=$(call b0_results,$(B0_LEVEL),$(B0_ROUND))/6_final.odb \
	  > $(call b0_results,$(B0_LEVEL),$(B0_ROUND))/b0_vt_share.txt 2>&1 || true
	python3 $(CURDIR)/eco/record_round.py $(B0_RECORD) $(B0_LEVEL) $(B0_ROUND) $(call b0_results,$(B0_LEVEL),$(B0_ROUND))
