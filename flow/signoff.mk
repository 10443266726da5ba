# Sign-off of both levels from a clean checkout, included by the project Makefile
#
# Each level is built to GDS, the partition first, since the top reads its
# views. The sign-off command then judges each level, and the project's own
# checks run on the final databases. A failed verdict or check fails the
# target at the end, after everything has run.

SIGNOFF_JOBS ?= 6
OWN_CHECKS   ?= xcheck scan-shift-port scan-shift-top phys-checks
POWER_TOML    = signoff/cnm_power.toml

.PHONY: signoff signoff-build signoff-port signoff-top own-checks power-sources

signoff:
	$(MAKE) --no-print-directory signoff-build
	@status=0; \
	$(MAKE) --no-print-directory signoff-port || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	echo "signoff: sign-off runs and own checks exit $$status"; \
	exit $$status

signoff-build:
	$(MAKE) --no-print-directory partition-final
	$(MAKE) --no-print-directory partition-eco
	$(MAKE) --no-print-directory partition-views
	$(MAKE) --no-print-directory top-final
	$(MAKE) --no-print-directory top-eco
	$(MAKE) --no-print-directory power-sources

signoff-port:
	$(SIGNOFF) run signoff/cnm_port.toml -j $(SIGNOFF_JOBS) --record

signoff-top:
	$(SIGNOFF) run signoff/cnm.toml -j $(SIGNOFF_JOBS) --record

# Feed points of the top grid, from its routed database
power-sources:
	printf '%s\n' 'source $(CURDIR)/scripts/power_sources.tcl' | \
	  CNM_POWER_ODB=$(TOP_FINAL)/6_final.odb CNM_POWER_TOML=$(POWER_TOML) $(OPENROAD) -no_init -no_splash -exit

own-checks: $(OWN_CHECKS)
