CI_THREADS ?= 15
BBF_BUILD ?= build/bbf
CHECK_STAGE ?= global
PLACED_DB = $(BBF_BUILD)/$(CHECK_STAGE).odb

.PHONY: ci check-placed check-placed-selftest

# CONTINUOUS INTEGRATION
# The flow ends at global placement, and every check after it runs on that database.
ci:
	signoff run signoff/bbf.toml -j $(CI_THREADS) --only lock,design,bench,mutants,coverage --out $(BBF_BUILD)/signoff_function
	$(MAKE) xcheck
	$(MAKE) BBF_THREADS=$(CI_THREADS) global
	$(MAKE) BBF_THREADS=$(CI_THREADS) check-placed
	signoff run signoff/bbf.toml -j $(CI_THREADS) -D build=$(BBF_BUILD) --early $(PLACED_DB)
	$(MAKE) BBF_THREADS=$(CI_THREADS) check-floorplan

# PLACED DESIGN AGAINST BOTH MODES
check-placed: $(PLACED_DB)
	CHECK_STAGE=$(CHECK_STAGE) BBF_SDC=constraints/bbf_func.sdc openroad -no_init -exit scripts/check_placed.tcl
	CHECK_STAGE=$(CHECK_STAGE) BBF_SDC=constraints/bbf_scan.sdc openroad -no_init -exit scripts/check_placed.tcl

# Each broken copy of the functional SDC must make the check fail: one names a port that
# does not exist, the other leaves the carrier B inputs without an input delay.
check-placed-selftest: $(PLACED_DB)
	mkdir -p $(BBF_BUILD)/selftest
	sed 's/get_ports {scan_mode scan_en}/get_ports {scan_mode scan_enable}/' constraints/bbf_func.sdc > $(BBF_BUILD)/selftest/unmatched.sdc
	sed '/set_input_delay.*carrier_b_inputs/d' constraints/bbf_func.sdc > $(BBF_BUILD)/selftest/undelayed.sdc
	for sdc in unmatched undelayed; do \
	  if CHECK_STAGE=$(CHECK_STAGE) BBF_SDC=$(BBF_BUILD)/selftest/$$sdc.sdc openroad -no_init -exit scripts/check_placed.tcl > $(BBF_BUILD)/selftest/$$sdc.log 2>&1; then \
	    echo "check_placed.tcl passed the broken SDC $$sdc.sdc"; exit 1; \
	  fi; \
	  grep -h "failures" $(BBF_BUILD)/selftest/$$sdc.log; \
	done
