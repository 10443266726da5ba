# Physical checks of our own on the final layouts, included by the project Makefile

PHYS_BUILD    ?= $(CURDIR)/build/phys-checks
PHYS_PORT_DIR ?= $(PORT_FINAL)
PHYS_TOP_DIR  ?= $(TOP_FINAL)
PHYS_PORT_ODB ?= $(PHYS_PORT_DIR)/6_final.odb
PHYS_TOP_ODB  ?= $(PHYS_TOP_DIR)/6_final.odb
PHYS_PORT_V   ?= $(PHYS_PORT_DIR)/6_final.v
PHYS_TOP_V    ?= $(PHYS_TOP_DIR)/6_final.v
PHYS_TOP_SDC  ?= $(CURDIR)/constraints/cnm.sdc
PHYS_CLOCKS   ?= propagated
PHYS_OPENROAD ?= openroad -no_splash -threads 3 -exit
PHYS_STA      ?= /usr/local/bin/sta -no_splash -threads 3 -exit
PHYS_PYTHON   ?= openroad -no_splash -exit -python

# ORFS writes each level's SPEF at the final stage. Where it did not, the
# level is extracted here with the kit's rules.
PHYS_PARASITICS ?= extract
PHYS_PORT_SPEF  ?= $(or $(wildcard $(PHYS_PORT_DIR)/6_final.spef),$(PHYS_BUILD)/cnm_port/6_final.spef)
PHYS_TOP_SPEF   ?= $(or $(wildcard $(PHYS_TOP_DIR)/6_final.spef),$(PHYS_BUILD)/cnm/6_final.spef)

# Liberty of the asap7 platform at SS and FF, with the SRAM's only view
PHYS_KIT      = $(FLOW_HOME)/platforms/asap7
PHYS_LIB_DIR  = $(PHYS_KIT)/lib/NLDM
phys_libs     = $(foreach vt,L R SL,$(addprefix $(PHYS_LIB_DIR)/asap7sc7p5t_, \
                  AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
                  OA_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib \
                  SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)) $(PHYS_LIB_DIR)/fakeram7_256x32.lib
PHYS_LIBS_slow = $(call phys_libs,SS)
PHYS_LIBS_fast = $(call phys_libs,FF)

# Sub-makes read the same makefiles as this one
PHYS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: phys-checks phys-checks-fails phys-parasitics \
        phys-flat-timing phys-flat-timing-fails phys-vt-share phys-vt-share-fails \
        phys-floorplan-figures phys-floorplan-figures-fails phys-clock-tree phys-clock-tree-fails \
        phys-clock-pin-slew phys-clock-pin-slew-fails

phys-checks:
	@status=0; \
	for check in flat-timing vt-share floorplan-figures clock-tree clock-pin-slew; do \
	  $(PHYS_MAKE) phys-$$check || status=1; \
	done; \
	exit $$status

phys-checks-fails:
	@status=0; \
	for check in flat-timing vt-share floorplan-figures clock-tree clock-pin-slew; do \
	  $(PHYS_MAKE) phys-$$check-fails || status=1; \
	done; \
	exit $$status

# Parasitics of a level that the flow did not write
phys_extract = mkdir -p $(dir $(2)) && \
  PHYS_ODB=$(1) PHYS_SPEF=$(2) PHYS_PARASITICS=$(PHYS_PARASITICS) PHYS_RCX_RULES=$(PHYS_KIT)/rcx_patterns.rules \
  PHYS_LIBS="$(PHYS_LIBS_slow)" PHYS_NETLIST=$(3) FLOW_HOME=$(FLOW_HOME) \
  $(PHYS_OPENROAD) $(CURDIR)/scripts/phys_parasitics.tcl > $(basename $(2)).log 2>&1 \
  || { tail -20 $(basename $(2)).log; exit 1; }

$(PHYS_BUILD)/cnm_port/%.spef: $(PHYS_PORT_ODB)
	$(call phys_extract,$<,$@)

$(PHYS_BUILD)/cnm/%.spef: $(PHYS_TOP_ODB)
	$(call phys_extract,$<,$@)

phys-parasitics: $(PHYS_PORT_SPEF) $(PHYS_TOP_SPEF)

# Flat timing
# One session per corner and mode: $(call phys_flat,CORNER,MODE,OUTPUT,SETTINGS).
# The functional sessions also write the clock latency of every register.
phys_flat = ( mkdir -p $(3) && \
  PHYS_CORNER=$(1) SIGNOFF_MODE=$(2) PHYS_OUT=$(3) PHYS_LIBS="$(PHYS_LIBS_$(1))" \
  PHYS_TOP_V=$(PHYS_TOP_V) PHYS_PORT_V=$(PHYS_PORT_V) PHYS_TOP_SPEF=$(PHYS_TOP_SPEF) PHYS_PORT_SPEF=$(PHYS_PORT_SPEF) \
  PHYS_SDC=$(PHYS_TOP_SDC) PHYS_CLOCKS=$(PHYS_CLOCKS) PHYS_LATENCY=$(if $(filter func,$(2)),$(3)/latency.tsv) \
  PHYS_PORT_INSTANCES="u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7" $(4) \
  /usr/bin/time -f "session $(1) $(2): %e s, %M kB" $(PHYS_STA) $(CURDIR)/scripts/flat_timing.tcl > $(3)/session.log 2>&1; \
  status=$$?; grep -E '^(FIGURE|flat-timing|  (max|min|loop) |session)|Error' $(3)/session.log; test $$status = 0 )

PHYS_FLAT_INPUTS = $(PHYS_TOP_V) $(PHYS_PORT_V) $(PHYS_TOP_SPEF) $(PHYS_PORT_SPEF) $(PHYS_TOP_SDC)

phys-flat-timing: $(PHYS_FLAT_INPUTS)
	@status=0; \
	for run in slow-func slow-shift fast-func fast-shift; do \
	  $(PHYS_MAKE) phys-flat-$$run || status=1; \
	done; \
	exit $$status

phys-flat-%: $(PHYS_FLAT_INPUTS)
	@$(call phys_flat,$(firstword $(subst -, ,$*)),$(lastword $(subst -, ,$*)),$(PHYS_BUILD)/flat/$*)

# With one partition's parasitics left out, its nets are unannotated. With
# 600 ps of setup uncertainty, 565 ps more than the SDC's, setup must fail.
phys-flat-timing-fails: $(PHYS_FLAT_INPUTS)
	@mkdir -p $(PHYS_BUILD)/fails
	@! $(call phys_flat,slow,func,$(PHYS_BUILD)/fails/flat_unannotated,PHYS_PORT_INSTANCES="u_port0 u_port1 u_port2 u_port3 u_port4 u_port6 u_port7")
	@grep -q 'FAIL (.*unannotated' $(PHYS_BUILD)/fails/flat_unannotated/session.log
	@printf '%s\n' 'source $(PHYS_TOP_SDC)' 'set_clock_uncertainty -setup 600 [get_clocks clk]' > $(PHYS_BUILD)/fails/tight.sdc
	@! $(call phys_flat,slow,func,$(PHYS_BUILD)/fails/flat_tight,PHYS_SDC=$(PHYS_BUILD)/fails/tight.sdc)
	@grep -q 'FAIL (negative slack' $(PHYS_BUILD)/fails/flat_tight/session.log
	@echo "flat-timing failed on u_port5 without parasitics and on a tightened clock, as it must"

# SLVT share
phys-vt-share:
	@$(PHYS_PYTHON) $(CURDIR)/scripts/vt_share.py cnm_port=$(PHYS_PORT_ODB) cnm=$(PHYS_TOP_ODB) 2>&1 | grep -v ORD-0039

phys-vt-share-fails:
	@mkdir -p $(PHYS_BUILD)/fails
	PHYS_ODB=$(PHYS_PORT_ODB) PHYS_BAD_ODB=$(PHYS_BUILD)/fails/slvt_swapped.odb \
	  $(PHYS_OPENROAD) $(CURDIR)/scripts/phys_swap_slvt.tcl | grep phys_swap_slvt
	@! $(PHYS_PYTHON) $(CURDIR)/scripts/vt_share.py cnm_port=$(PHYS_BUILD)/fails/slvt_swapped.odb 2>&1 | grep -v ORD-0039
	@echo "vt-share failed on the partition with half its cells swapped to SLVT, as it must"

# Partition utilization and the top's channels
phys-floorplan-figures:
	@$(PHYS_PYTHON) $(CURDIR)/scripts/floorplan_figures.py $(PHYS_PORT_ODB) $(PHYS_TOP_ODB) 2>&1 \
	  | grep -v 'ORD-0039\|memory leak'

phys-floorplan-figures-fails:
	@mkdir -p $(PHYS_BUILD)/fails
	PHYS_ODB=$(PHYS_TOP_ODB) PHYS_BAD_ODB=$(PHYS_BUILD)/fails/partition_moved.odb \
	  $(PHYS_OPENROAD) $(CURDIR)/scripts/phys_move_partition.tcl | grep phys_move_partition
	@! $(PHYS_PYTHON) $(CURDIR)/scripts/floorplan_figures.py $(PHYS_PORT_ODB) $(PHYS_BUILD)/fails/partition_moved.odb 2>&1 \
	  | grep -v 'ORD-0039\|memory leak'
	@echo "floorplan-figures failed on the top with u_port1 moved, as it must"

# Clock tree, from the latencies of the functional flat sessions
PHYS_LATENCY_FILES = $(PHYS_BUILD)/flat/slow-func/latency.tsv $(PHYS_BUILD)/flat/fast-func/latency.tsv

# A latency file is kept whatever the session's timing verdict.
$(PHYS_BUILD)/flat/%-func/latency.tsv: $(PHYS_FLAT_INPUTS)
	@$(call phys_flat,$*,func,$(@D)) || test -s $@

phys-clock-tree: $(PHYS_LATENCY_FILES)
	@python3 $(CURDIR)/scripts/clock_tree.py $^

# Twelve buffers ahead of u_port5's clock pin must put its port-path
# registers beyond the bar. The session's own verdict does not matter here.
phys-clock-tree-fails: $(PHYS_FLAT_INPUTS)
	@mkdir -p $(PHYS_BUILD)/fails
	@$(call phys_flat,slow,func,$(PHYS_BUILD)/fails/clock_delayed,PHYS_EDIT_TCL=$(CURDIR)/scripts/phys_delay_clock.tcl PHYS_DELAYED_PARTITION=u_port5) || true
	@! python3 $(CURDIR)/scripts/clock_tree.py $(PHYS_BUILD)/fails/clock_delayed/latency.tsv
	@grep -q . $(PHYS_BUILD)/fails/clock_delayed/latency.tsv
	@echo "clock-tree failed with u_port5's clock delayed, as it must"

# Clock pin slew, only where the SDC limits it
PHYS_SDC_FILES = $(wildcard $(CURDIR)/constraints/*.sdc)
phys_slew_limited = $(shell grep -l 'set_max_transition.*-clock_path' $(PHYS_SDC_FILES))

phys-clock-pin-slew: $(if $(phys_slew_limited),$(PHYS_LATENCY_FILES))
	@python3 $(CURDIR)/scripts/clock_pin_slew.py $(PHYS_SDC_FILES) -- $(if $(phys_slew_limited),$(PHYS_LATENCY_FILES))

# A 1 ps limit must fail on the measured slews.
phys-clock-pin-slew-fails: $(PHYS_LATENCY_FILES)
	@! PHYS_CLOCK_SLEW_LIMIT_PS=1 python3 $(CURDIR)/scripts/clock_pin_slew.py $(PHYS_SDC_FILES) -- $(PHYS_LATENCY_FILES)
	@echo "clock-pin-slew failed with a 1 ps limit, as it must"

# Grant loop at placement across both levels, at the B0 period
# Both placed databases get estimated parasitics and their netlists, and the
# loop is timed flat at SS with ideal clocks. The SDC is a copy of the top's
# with the period changed, so A0's own constraints stay as they are.
LOOP_PERIOD   ?= 1176.5
LOOP_BUILD    ?= $(PHYS_BUILD)/loop-placed
LOOP_PORT_ODB ?= $(PORT_RESULTS)/3_place.odb
LOOP_TOP_ODB  ?= $(TOP_RESULTS)/3_place.odb
LOOP_FLAT = PHYS_TOP_V=$(LOOP_BUILD)/cnm/3_place.v PHYS_PORT_V=$(LOOP_BUILD)/cnm_port/3_place.v \
  PHYS_TOP_SPEF=$(LOOP_BUILD)/cnm/3_place.spef PHYS_PORT_SPEF=$(LOOP_BUILD)/cnm_port/3_place.spef \
  PHYS_SDC=$(LOOP_BUILD)/cnm_loop.sdc PHYS_CLOCKS=ideal

.PHONY: loop-placed

$(LOOP_BUILD)/%.spef: PHYS_PARASITICS = estimate

$(LOOP_BUILD)/cnm_port/3_place.spef: $(LOOP_PORT_ODB)
	$(call phys_extract,$<,$@,$(@:.spef=.v))

$(LOOP_BUILD)/cnm/3_place.spef: $(LOOP_TOP_ODB)
	$(call phys_extract,$<,$@,$(@:.spef=.v))

$(LOOP_BUILD)/cnm_loop.sdc: constraints/cnm.sdc
	mkdir -p $(@D)
	sed 's/^set core_period 1219.5$$/set core_period $(LOOP_PERIOD)/' $< > $@
	grep -q '^set core_period $(LOOP_PERIOD)$$' $@

loop-placed: $(LOOP_BUILD)/cnm_port/3_place.spef $(LOOP_BUILD)/cnm/3_place.spef $(LOOP_BUILD)/cnm_loop.sdc
	@$(call phys_flat,slow,func,$(LOOP_BUILD)/slow-func,$(LOOP_FLAT) PHYS_LOOP_PIN=req_grant PHYS_VERDICT=loop)

# Room for B0: each routed A0 level timed at the B0 period on its own
# extraction, with the failing endpoints and the cells on their paths counted
# against the level's logic cells.
ROOM_BUILD ?= $(PHYS_BUILD)/b0-room
room_sdc = mkdir -p $(ROOM_BUILD)/$(2) && \
  sed 's/^set core_period 1219.5$$/set core_period $(LOOP_PERIOD)/' $(1) > $(ROOM_BUILD)/$(2)/b0.sdc && \
  grep -q '^set core_period $(LOOP_PERIOD)$$' $(ROOM_BUILD)/$(2)/b0.sdc
room = $(call room_sdc,$(4),$(1)) && \
  ROOM_LEVEL=$(1) ROOM_ODB=$(2) ROOM_SPEF=$(3) ROOM_SDC=$(ROOM_BUILD)/$(1)/b0.sdc ROOM_OUT=$(ROOM_BUILD)/$(1) \
  ROOM_LIBS="$(PHYS_LIBS_slow) $(5)" $(PHYS_OPENROAD) $(CURDIR)/scripts/b0_room.tcl > $(ROOM_BUILD)/$(1)/room.log 2>&1; \
  status=$$?; grep -E '^(FIGURE|b0-room)|Error' $(ROOM_BUILD)/$(1)/room.log; test $$status = 0

.PHONY: b0-room
b0-room: $(PHYS_PORT_SPEF) $(PHYS_TOP_SPEF)
	@$(call room,cnm_port,$(PHYS_PORT_ODB),$(PHYS_PORT_SPEF),$(PORT_SDC))
	@$(call room,cnm,$(PHYS_TOP_ODB),$(PHYS_TOP_SPEF),$(TOP_SDC),$(PORT_VIEWS)/cnm_port_slow.lib)
