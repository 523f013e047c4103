SIGNOFF_OUT ?= $(BBF_BUILD)/signoff
# Cores for the command, and its figures written to runs/signoff.csv
SIGNOFF_FLAGS ?= -j 14 --record
SIGNOFF_DB = $(BBF_BUILD)/final.odb
OWN_CHECKS := scan_shift xcheck clock_targets

.PHONY: signoff own-scan_shift own-xcheck own-clock_targets

# SIGN-OFF
# The command judges the routed design, then the project's own scripts run on the same
# build. A miss of an own script passes only while signoff/pending lists it.
signoff: $(BBF_BUILD)/final.gds $(SIGNOFF_DB)
	status=0; \
	signoff run signoff/bbf.toml $(SIGNOFF_FLAGS) -D build=$(BBF_BUILD) --out $(SIGNOFF_OUT) || status=1; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory own-$$check; then \
	    echo "$$check passed"; \
	  elif grep -q "^$$check " signoff/pending; then \
	    echo "$$check missed, listed in signoff/pending"; \
	  else \
	    echo "$$check failed"; status=1; \
	  fi; \
	done; \
	exit $$status

# OWN CHECKS
# The inner make gets -o on the judged database, so that a flow file newer than the build,
# or one edited while the command runs, never rebuilds the database under the checks.
own-scan_shift:
	$(MAKE) -o $(SIGNOFF_DB) SCAN_DB=$(SIGNOFF_DB) SCAN_BUILD=$(BBF_BUILD)/scan_shift scan-shift

own-xcheck:
	$(MAKE) xcheck

own-clock_targets:
	$(MAKE) -o $(SIGNOFF_DB) CLOCK_SPEF=$(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef clock-targets
