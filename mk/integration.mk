INTEGRATION_THREADS := 4
INTEGRATION_SPEF ?= $(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef

.PHONY: integration-figures

# PORT REGISTER ARRIVALS AND BANK READ SLACK
# The figures of the integration notes that the sign-off report does not give, on its slow
# extraction
integration-figures: $(BBF_BUILD)/final.odb scripts/integration_figures.tcl $(CLOCK_SCRIPTS)
	CLOCK_DB=$< CLOCK_SPEF=$(INTEGRATION_SPEF) BBF_THREADS=$(INTEGRATION_THREADS) \
	  openroad -no_init -no_splash -exit scripts/integration_figures.tcl

.PHONY: clock-path

# LATEST CLOCK PATH BY STAGE
# CLOCK_PATH_DB and CLOCK_SPEF name the database and its extraction; without the SPEF the
# wires are estimated from placement, and CLOCK_PATH_SINK then names the sink to compare.
CLOCK_PATH_DB ?= $(BBF_BUILD)/route.odb
clock-path: scripts/clock_path.tcl $(CLOCK_SCRIPTS)
	CLOCK_DB=$(CLOCK_PATH_DB) CLOCK_SPEF=$(CLOCK_SPEF) BBF_THREADS=$(INTEGRATION_THREADS) \
	  openroad -no_init -no_splash -exit scripts/clock_path.tcl
