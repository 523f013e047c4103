CLOCK_MAP_SELFTEST := $(BBF_BUILD)/clock_map_selftest
CLOCK_MAP_SCRIPTS := scripts/clock_map.tcl scripts/clock_session.tcl
CLOCK_MAP_RUN = BBF_THREADS=$(CLOCK_THREADS) openroad -no_init -no_splash -exit scripts/clock_map.tcl

.PHONY: clock-map clock-map-selftest

# CLOCK TABLE OF THE CLOCK AND RESET MAP
# Written to $(BBF_BUILD)/clock_map.rst, or CLOCK_MAP_REPORT, on the SPEF named by CLOCK_SPEF
# (sign-off's slow extraction) or else on placement estimates.
clock-map: $(BBF_BUILD)/final.odb $(CLOCK_MAP_SCRIPTS)
	CLOCK_DB=$< CLOCK_SPEF=$(CLOCK_SPEF) $(CLOCK_MAP_RUN)

# SELF-TEST
# $(1) is the case, $(2) its settings and $(3) a line that its report must hold.
define clock_map_expect_failure
if env $(2) CLOCK_MAP_REPORT=$(CLOCK_MAP_SELFTEST)/$(1)/clock_map.rst $(CLOCK_MAP_RUN) > $(CLOCK_MAP_SELFTEST)/$(1).log 2>&1; then \
  echo "clock_map.tcl passed the $(1) case"; exit 1; \
fi
grep -q "$(3)" $(CLOCK_MAP_SELFTEST)/$(1)/clock_map.rst || { tail -n 20 $(CLOCK_MAP_SELFTEST)/$(1).log; exit 1; }
grep "$(3)" $(CLOCK_MAP_SELFTEST)/$(1)/clock_map.rst | cut -c 1-120 | sed "s/^/$(1): /"
endef

# Every case must fail: the database and the SPEF are missing, the placed design has no tree,
# and a copy of the functional SDC puts moda_clk on the carrier A reset port.
clock-map-selftest: $(BBF_BUILD)/place.odb $(BBF_BUILD)/clock.odb $(CLOCK_MAP_SCRIPTS)
	mkdir -p $(CLOCK_MAP_SELFTEST)
	sed 's/create_clock -name moda_clk \(.*\) \[get_ports moda_clk\]/create_clock -name moda_clk \1 [get_ports moda_rst_n]/' \
	  constraints/bbf_func.sdc > $(CLOCK_MAP_SELFTEST)/reset_clock.sdc
	! cmp -s constraints/bbf_func.sdc $(CLOCK_MAP_SELFTEST)/reset_clock.sdc
	$(call clock_map_expect_failure,missing_database,CLOCK_DB=$(CLOCK_MAP_SELFTEST)/missing.odb,missing.odb not found)
	$(call clock_map_expect_failure,missing_spef,CLOCK_DB=$< CLOCK_SPEF=$(CLOCK_MAP_SELFTEST)/missing.spef,missing.spef not found)
	$(call clock_map_expect_failure,no_tree,CLOCK_DB=$<,no tree)
	$(call clock_map_expect_failure,reset_clock,CLOCK_DB=$(word 2,$^) CLOCK_SDC_FUNC=$(CLOCK_MAP_SELFTEST)/reset_clock.sdc,moda_clk reaches no register)
