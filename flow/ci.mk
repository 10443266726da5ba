# Checks of every landing, included by the project Makefile

SIGNOFF    ?= signoff
CI_VIEWS    = $(CURDIR)/build/cnm_port/views
CI_PORT_GP  = $(WORK_HOME)/results/asap7/cnm_port/ci/3_3_place_gp.odb
CI_TOP_NET  = $(WORK_HOME)/results/asap7/cnm/ci/1_2_yosys.v
CI_LOGS     = $(CURDIR)/build/ci
CI_TOP_ARGS = FLOW_VARIANT=ci PORT_VIEW_SOURCE=$(CI_PORT_GP) PORT_VIEW_SPEF= PORT_VIEWS=$(CI_VIEWS)

# Cores of the two function runs, in proportion to their work: the top's
# takes about a quarter more CPU time than the partition's. Each run leaves
# its cores idle through its long single-file compiles, so together they ask
# for the whole machine of 15.
CI_TOP_CORES  ?= 8
CI_PORT_CORES ?= 7

# The layout side is one stage at a time on one or two cores, and it is the
# longest chain of CI. The function runs and the four-state checks therefore
# run at a lower priority and fill the cores that it leaves. At the same
# priority on a busy machine, the partition's synthesis got 45% of a core and
# took 11 minutes instead of 4.
CI_NICE ?= nice -n 5

.PHONY: ci ci-model ci-rtl ci-function ci-function-cnm_port ci-function-cnm ci-layout \
        ci-place ci-partition-checks ci-check-floorplan ci-check-floorplan-fails ci-top ci-top-synth \
        ci-early ci-early-cnm_port ci-early-cnm

# Make targets side by side, each with its own log, which is printed in full
# once all have ended. A line is printed as each ends, so a slow branch shows.
# $(call ci_together,TARGETS)
ci_together = mkdir -p $(CI_LOGS); \
  declare -A names; start=$$(date +%s); \
  for target in $(1); do \
    $(MAKE) --no-print-directory $$target > $(CI_LOGS)/$$target.log 2>&1 & names[$$!]=$$target; \
  done; \
  failed=; \
  while [ $${\#names[@]} -gt 0 ]; do \
    wait -n -p ended; status=$$?; \
    echo "$${names[$$ended]} ended after $$(( $$(date +%s) - start )) s with exit $$status"; \
    [ $$status = 0 ] || failed="$$failed $${names[$$ended]}"; \
    unset "names[$$ended]"; \
  done; \
  for target in $(1); do echo "==== $$target"; cat $(CI_LOGS)/$$target.log; done; \
  [ -z "$$failed" ] || { echo "failed:$$failed"; false; }

ci:
	@$(call ci_together,ci-layout ci-function-cnm ci-function-cnm_port ci-rtl)
	@echo "ci passed"

ci-model:
	python3 -m pytest -q model

ci-rtl: ci-model
	$(CI_NICE) $(MAKE) --no-print-directory xcheck
	$(CI_NICE) $(MAKE) --no-print-directory xcheck-fails

# Both levels one after the other, as when run alone
ci-function: ci-rtl
	$(MAKE) --no-print-directory ci-function-cnm_port
	$(MAKE) --no-print-directory ci-function-cnm

ci-function-cnm_port:
	$(CI_NICE) $(SIGNOFF) run signoff/cnm_port.toml --only lock,design,bench,coverage,mutants -j $(CI_PORT_CORES) \
	  --out build/signoff/ci-function-cnm_port

ci-function-cnm:
	$(CI_NICE) $(SIGNOFF) run signoff/cnm.toml --only lock,design,bench,coverage,mutants -j $(CI_TOP_CORES) \
	  --out build/signoff/ci-function-cnm

# The partition through global placement, then everything that reads the
# placed database at once: its checks, the floorplan check on a broken copy,
# its early sign-off and the top's chain.
ci-layout:
	$(MAKE) --no-print-directory ci-place
	@$(call ci_together,ci-top ci-early-cnm_port ci-partition-checks ci-check-floorplan ci-check-floorplan-fails)

ci-place:
	$(MAKE) --no-print-directory $(CI_ARGS) partition-global-place

ci-partition-checks:
	$(MAKE) --no-print-directory $(CI_ARGS) partition-checks

ci-check-floorplan:
	$(MAKE) --no-print-directory $(CI_ARGS) check-floorplan

ci-check-floorplan-fails:
	$(MAKE) --no-print-directory $(CI_ARGS) check-floorplan-fails

# The three corner views are written side by side, then the top is
# synthesized on them and its constraints are judged on its netlist.
ci-top:
	$(MAKE) --no-print-directory -j 3 $(CI_TOP_ARGS) partition-views
	$(MAKE) --no-print-directory ci-top-synth
	$(MAKE) --no-print-directory ci-early-cnm

ci-top-synth:
	$(MAKE) --no-print-directory $(CI_TOP_ARGS) top-synth

ci-early: ci-early-cnm_port ci-early-cnm

# An early run times each mode and corner as a job of its own, and on two
# cores the partition's took twice as long as on the whole machine.
ci-early-cnm_port:
	$(SIGNOFF) run signoff/cnm_port.toml --early $(CI_PORT_GP) -j 4 --out build/signoff/ci-early-cnm_port

ci-early-cnm:
	$(SIGNOFF) run signoff/cnm.toml --early $(CI_TOP_NET) -j 4 --out build/signoff/ci-early-cnm
