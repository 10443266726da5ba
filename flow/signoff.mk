# Sign-off of both levels and both revisions from a clean checkout, included by the project Makefile
#
# A0 is built to GDS with its ECOs, the partition first, since the top reads
# its views. The B0 rounds then start from copies of the final A0 databases,
# again the partition first. The sign-off command judges each level of each
# revision, the partition ahead of the top, whose level check reads the
# partition's verdict. The project's own checks run on the final databases.
# A failed verdict or check fails the target at the end, after everything has
# run.

SIGNOFF_JOBS ?= 6
OWN_CHECKS   ?= xcheck scan-shift-port scan-shift-top phys-checks b0-checks
POWER_TOML    = signoff/cnm_power.toml

.PHONY: signoff signoff-build signoff-build-b0 signoff-port signoff-top signoff-port-b0 signoff-top-b0 \
        own-checks power-sources

signoff:
	$(MAKE) --no-print-directory signoff-build
	@status=0; \
	$(MAKE) --no-print-directory signoff-port || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory signoff-port-b0 || status=1; \
	$(MAKE) --no-print-directory signoff-top-b0 || status=1; \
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
	$(MAKE) --no-print-directory signoff-build-b0

# B0 rounds on the A0 ECO databases (flow/b0.mk)
signoff-build-b0:
	$(MAKE) --no-print-directory b0-partition
	$(MAKE) --no-print-directory b0-views
	$(MAKE) --no-print-directory b0-top

# Each configuration reports to build/signoff/NAME and records under its own
# name. The B0 top's level check reads build/signoff/cnm_port_b0.
signoff-port:
	$(SIGNOFF) run signoff/cnm_port.toml -j $(SIGNOFF_JOBS) --record

signoff-top:
	$(SIGNOFF) run signoff/cnm.toml -j $(SIGNOFF_JOBS) --record

signoff-port-b0:
	$(SIGNOFF) run signoff/cnm_port_b0.toml -j $(SIGNOFF_JOBS) --record

signoff-top-b0:
	$(SIGNOFF) run signoff/cnm_b0.toml -j $(SIGNOFF_JOBS) --record

# Feed points of the top grid, from its routed database
power-sources:
	printf '%s\n' 'source $(CURDIR)/scripts/power_sources.tcl' | \
	  CNM_POWER_ODB=$(TOP_FINAL)/6_final.odb CNM_POWER_TOML=$(POWER_TOML) $(OPENROAD) -no_init -no_splash -exit

own-checks: $(OWN_CHECKS)
