# Hand-off views of both revisions, included by the project Makefile

HANDOFF_HOME ?= $(CURDIR)/build/handoff

# Inputs of each revision
# A0 is the routed databases after the A0 ECO, B0 the last round of its timing
# ECO. The SDC files of each mode are those that sign-off reads, from the
# [[mode]] tables of the configurations named here.
HANDOFF_A0_PORT      ?= $(PORT_FINAL)
HANDOFF_A0_TOP       ?= $(TOP_FINAL)
HANDOFF_A0_PORT_SDC  ?= $(PORT_SDC)
HANDOFF_A0_TOP_SDC   ?= $(TOP_SDC)
HANDOFF_A0_PORT_TOML ?= signoff/cnm_port.toml
HANDOFF_A0_TOP_TOML  ?= signoff/cnm.toml

HANDOFF_B0_PORT      ?= $(B0_PORT_FINAL)
HANDOFF_B0_TOP       ?= $(B0_TOP_FINAL)
HANDOFF_B0_PORT_SDC  ?= $(B0_PORT_SDC)
HANDOFF_B0_TOP_SDC   ?= $(B0_TOP_SDC)
HANDOFF_B0_PORT_TOML ?= signoff/cnm_port_b0.toml
HANDOFF_B0_TOP_TOML  ?= signoff/cnm_b0.toml

# Scan chains in the order that the flow stitched them, which no ECO changes
HANDOFF_PORT_CHAINS ?= $(WORK_HOME)/reports/asap7/cnm_port/base/scan_chains.txt
HANDOFF_TOP_CHAINS  ?= $(WORK_HOME)/reports/asap7/cnm/base/scan_chains.txt

HANDOFF_MODES = python3 $(CURDIR)/scripts/handoff_modes.py

.PHONY: handoff handoff-a0 handoff-b0 handoff-a0-partition handoff-a0-top handoff-b0-partition handoff-b0-top

handoff:
	$(MAKE) --no-print-directory handoff-a0
	$(MAKE) --no-print-directory handoff-b0

handoff-a0:
	$(MAKE) --no-print-directory handoff-a0-partition
	$(MAKE) --no-print-directory handoff-a0-top

handoff-b0:
	$(MAKE) --no-print-directory handoff-b0-partition
	$(MAKE) --no-print-directory handoff-b0-top

# Input check: $(call handoff_check,WHAT,FILES,TOML)
# Every input is looked for before anything is written, so that a missing
# database or constraint stops the target with no folder left behind. A
# session that fails later takes the level's unfinished folder with it.
define handoff_check
	@modes=$$($(HANDOFF_MODES) $(3)) || exit 1; \
	missing=""; \
	for file in $(2) $$(echo "$$modes" | cut -d' ' -f2-); do \
	  [ -s "$$file" ] || missing="$$missing $$file"; \
	done; \
	if [ -n "$$missing" ]; then \
	  echo "handoff $(1): missing input:" >&2; \
	  for file in $$missing; do echo "  $$file" >&2; done; \
	  exit 1; \
	fi
endef

# Session logs of a level: $(call handoff_log,DESIGN,REVISION)
handoff_log = $(WORK_HOME)/logs/asap7/$(1)/handoff-$(2)

# A failed session: $(call handoff_fail,LOG,UNFINISHED_FOLDER)
handoff_fail = { tail -n 3 $(1) >&2; rm -rf $(2); exit 1; }

# Routed database, layout, netlist, extraction, scan chains, constraints of
# each mode and checksums:
# $(call handoff_level,REVISION,DESIGN,RESULTS,TOML,ORFS_CALL,CHAINS)
# Each mode is written from the routed database in a session of its own, with
# the mode set as sign-off sets it.
define handoff_level
	cp $(3)/6_final.odb $(HANDOFF_HOME)/$(1)/$(2).partial/$(2).odb
	cp $(3)/6_final.gds $(HANDOFF_HOME)/$(1)/$(2).partial/$(2).gds
	cp $(3)/6_final.v $(HANDOFF_HOME)/$(1)/$(2).partial/$(2).v
	cp $(3)/6_final.spef $(HANDOFF_HOME)/$(1)/$(2).partial/$(2).spef
	cp $(6) $(HANDOFF_HOME)/$(1)/$(2).partial/$(2)_scan_chains.txt
	$(HANDOFF_MODES) $(4) | while read mode files; do \
	  $(call $(5),run RUN_SCRIPT=$(CURDIR)/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$$mode \
	    HANDOFF_ODB=$(3)/6_final.odb HANDOFF_SPEF=$(3)/6_final.spef HANDOFF_MODE=$$mode "HANDOFF_SDC_FILES=$$files" \
	    HANDOFF_OUT=$(HANDOFF_HOME)/$(1)/$(2).partial/$(2)_$$mode.sdc,$(1)) > /dev/null || \
	    $(call handoff_fail,$(call handoff_log,$(2),$(1))/handoff_sdc_$$mode.log,$(HANDOFF_HOME)/$(1)/$(2).partial); \
	done
	cd $(HANDOFF_HOME)/$(1)/$(2).partial && \
	  printf '%s\n' "checkout $$(git -C $(CURDIR) describe --always --dirty)" "database $(3)" > sources.txt && \
	  sha256sum $(2).* $(2)_*.* > SHA256SUMS
	rm -rf $(HANDOFF_HOME)/$(1)/$(2)
	mv $(HANDOFF_HOME)/$(1)/$(2).partial $(HANDOFF_HOME)/$(1)/$(2)
	@echo "handoff $(1) $(2): $(HANDOFF_HOME)/$(1)/$(2)"
	@ls -l $(HANDOFF_HOME)/$(1)/$(2)
endef

# Partition
# Its LEF and Liberty come from the rule that writes the views for the top
# (flow/cnm/cnm.mk), pointed at the hand-off folder.
# $(call handoff_partition,REVISION,RESULTS,VIEW_SDC,TOML)
define handoff_partition
	$(call handoff_check,$(1) cnm_port,$(2)/6_final.gds $(2)/6_final.odb $(2)/6_final.v $(2)/6_final.spef $(3) \
	  $(HANDOFF_PORT_CHAINS),$(4))
	rm -rf $(HANDOFF_HOME)/$(1)/cnm_port.partial
	mkdir -p $(HANDOFF_HOME)/$(1)/cnm_port.partial
	$(MAKE) --no-print-directory partition-views FLOW_VARIANT=handoff-$(1) \
	  PORT_VIEWS=$(HANDOFF_HOME)/$(1)/cnm_port.partial PORT_SDC=$(3) \
	  PORT_VIEW_SOURCE=$(2)/6_final.odb PORT_VIEW_SPEF=$(2)/6_final.spef > /dev/null || \
	  $(call handoff_fail,$$(ls -t $(call handoff_log,cnm_port,$(1))/views_*.log | head -1),$(HANDOFF_HOME)/$(1)/cnm_port.partial)
	$(call handoff_level,$(1),cnm_port,$(2),$(4),handoff_port_orfs,$(HANDOFF_PORT_CHAINS))
endef
handoff_port_orfs = $(call orfs,$(PORT_CONFIG),FLOW_VARIANT=handoff-$(2) $(1))

# Top
# Its views are written by the partition's view script too, on the partition
# views of the same revision's hand-off folder, which must come from the
# partition database that the top was built on.
# $(call handoff_top,REVISION,RESULTS,VIEW_SDC,TOML,PARTITION_RESULTS)
handoff_port_views = $(HANDOFF_HOME)/$(1)/cnm_port
HANDOFF_PORT_VIEW_FILES = cnm_port.lef cnm_port_slow.lib cnm_port_fast.lib cnm_port_typical.lib
define handoff_top
	$(call handoff_check,$(1) cnm,$(2)/6_final.gds $(2)/6_final.odb $(2)/6_final.v $(2)/6_final.spef $(3) \
	  $(HANDOFF_TOP_CHAINS) $(addprefix $(call handoff_port_views,$(1))/,$(HANDOFF_PORT_VIEW_FILES)),$(4))
	@cmp -s $(call handoff_port_views,$(1))/cnm_port.gds $(5)/6_final.gds || \
	  { echo "handoff $(1) cnm: $(call handoff_port_views,$(1)) is not from $(5)" >&2; \
	    echo "  make handoff-$(subst A,a,$(subst B,b,$(1)))-partition first" >&2; exit 1; }
	rm -rf $(HANDOFF_HOME)/$(1)/cnm.partial
	mkdir -p $(HANDOFF_HOME)/$(1)/cnm.partial
	for corner in slow fast typical; do \
	  $(call handoff_top_orfs,run RUN_SCRIPT=$(CURDIR)/scripts/handoff_views.tcl \
	    RUN_LOG_NAME_STEM=handoff_views_$$corner CORNERS=$$corner \
	    'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(call handoff_port_views,$(1))/cnm_port_typical.lib' \
	    HANDOFF_VIEW_SCRIPT=$(CURDIR)/flow/cnm/partition_views.tcl HANDOFF_VIEWS=$(HANDOFF_HOME)/$(1)/cnm.partial \
	    'CNM_VIEW_INPUT_SLEWS=$(PORT_VIEW_INPUT_SLEWS)' CNM_VIEW_DERATE_CHECKS=1 \
	    CNM_VIEW_SOURCE=$(2)/6_final.odb CNM_VIEW_SPEF=$(2)/6_final.spef CNM_PORT_SDC=$(3),$(1)) > /dev/null || \
	    $(call handoff_fail,$(call handoff_log,cnm,$(1))/handoff_views_$$corner.log,$(HANDOFF_HOME)/$(1)/cnm.partial); \
	done
	$(call handoff_level,$(1),cnm,$(2),$(4),handoff_top_orfs,$(HANDOFF_TOP_CHAINS))
endef
handoff_top_orfs = $(call orfs,$(TOP_CONFIG),FLOW_VARIANT=handoff-$(2) CNM_PORT_VIEWS=$(call handoff_port_views,$(2)) $(1))

# Revisions
# The B0 constraints are patched copies, made here if they are missing.
handoff-a0-partition:
	$(call handoff_partition,A0,$(HANDOFF_A0_PORT),$(HANDOFF_A0_PORT_SDC),$(HANDOFF_A0_PORT_TOML))

handoff-a0-top:
	$(call handoff_top,A0,$(HANDOFF_A0_TOP),$(HANDOFF_A0_TOP_SDC),$(HANDOFF_A0_TOP_TOML),$(HANDOFF_A0_PORT))

handoff-b0-partition: $(HANDOFF_B0_PORT_SDC)
	$(call handoff_partition,B0,$(HANDOFF_B0_PORT),$(HANDOFF_B0_PORT_SDC),$(HANDOFF_B0_PORT_TOML))

handoff-b0-top: $(HANDOFF_B0_TOP_SDC)
	$(call handoff_top,B0,$(HANDOFF_B0_TOP),$(HANDOFF_B0_TOP_SDC),$(HANDOFF_B0_TOP_TOML),$(HANDOFF_B0_PORT))
