# Checks of every landing, included by the project Makefile

SIGNOFF    ?= signoff
CI_VIEWS    = $(CURDIR)/build/cnm_port/views
CI_PORT_GP  = $(WORK_HOME)/results/asap7/cnm_port/ci/3_3_place_gp.odb
CI_TOP_NET  = $(WORK_HOME)/results/asap7/cnm/ci/1_2_yosys.v

.PHONY: ci ci-model ci-function ci-function-cnm_port ci-function-cnm ci-layout ci-top-synth ci-early

# Function and layout run side by side, 6 threads for the mutants and 4 for the
# flow. They are two separate makes, since ORFS does not build in parallel jobs.
ci:
	@mkdir -p build
	@( $(MAKE) --no-print-directory ci-function > build/ci-function.log 2>&1; echo $$? > build/ci-function.status ) & \
	$(MAKE) --no-print-directory ci-layout; layout=$$?; \
	wait; \
	echo "==== function checks"; cat build/ci-function.log; \
	function=$$(cat build/ci-function.status); \
	echo "function checks exit $$function, layout checks exit $$layout"; \
	test "$$function" = 0 && test "$$layout" = 0
	@echo "ci passed"

ci-model:
	python3 -m pytest -q model

ci-function: ci-model
	$(MAKE) --no-print-directory xcheck
	$(MAKE) --no-print-directory xcheck-fails
	$(MAKE) --no-print-directory ci-function-cnm_port
	$(MAKE) --no-print-directory ci-function-cnm

ci-function-cnm_port:
	$(SIGNOFF) run signoff/cnm_port.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci-function-cnm_port

ci-function-cnm:
	$(SIGNOFF) run signoff/cnm.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci-function-cnm

# The partition through global placement with its checks, the floorplan check
# on a broken copy, then the top's synthesis on the partition's views
ci-layout:
	$(MAKE) --no-print-directory ci-partition
	$(MAKE) --no-print-directory $(CI_ARGS) check-floorplan-fails
	$(MAKE) --no-print-directory ci-top-synth
	$(MAKE) --no-print-directory ci-early

ci-top-synth:
	$(MAKE) --no-print-directory FLOW_VARIANT=ci PORT_VIEW_SOURCE=$(CI_PORT_GP) PORT_VIEW_SPEF= PORT_VIEWS=$(CI_VIEWS) top-synth

ci-early:
	$(SIGNOFF) run signoff/cnm_port.toml --early $(CI_PORT_GP) --out build/signoff/ci-early-cnm_port
	$(SIGNOFF) run signoff/cnm.toml --early $(CI_TOP_NET) --out build/signoff/ci-early-cnm
