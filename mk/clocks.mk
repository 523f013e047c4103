CLOCK_THREADS := 4
CLOCK_SPEF ?=
CLOCK_SELFTEST := $(BBF_BUILD)/clock_selftest
CLOCK_SCRIPTS := scripts/clock_targets.tcl scripts/clock_session.tcl
CLOCK_RUN = BBF_THREADS=$(CLOCK_THREADS) openroad -no_init -no_splash -exit scripts/clock_targets.tcl

.PHONY: clock-targets clock-targets-selftest

# INSERTION, SKEW AND UTILIZATION
# Without CLOCK_SPEF the parasitics are estimated from placement. Sign-off writes its slow
# extraction to build/bbf/signoff/parasitics/ss_100C_1v60.spef, which can be given instead.
clock-targets: $(BBF_BUILD)/final.odb $(CLOCK_SCRIPTS)
	CLOCK_DB=$< CLOCK_SPEF=$(CLOCK_SPEF) $(CLOCK_RUN)

# SELF-TEST
# $(1) is the case, $(2) its settings and $(3) a line that its report must hold.
define clock_expect_failure
if env $(2) CLOCK_REPORT=$(CLOCK_SELFTEST)/$(1)/clock_targets.rpt $(CLOCK_RUN) > $(CLOCK_SELFTEST)/$(1).log 2>&1; then \
  echo "clock_targets.tcl passed the $(1) case"; exit 1; \
fi
grep -q "$(3)" $(CLOCK_SELFTEST)/$(1)/clock_targets.rpt || { tail -n 20 $(CLOCK_SELFTEST)/$(1).log; exit 1; }
grep "$(3)" $(CLOCK_SELFTEST)/$(1)/clock_targets.rpt | cut -c 1-120 | sed "s/^/$(1): /"
endef

# Every case must fail: the placed design has no tree, the database and the SPEF are missing,
# and a copy of the functional SDC names the decoder clock decoder_clk.
clock-targets-selftest: $(BBF_BUILD)/place.odb $(CLOCK_SCRIPTS)
	mkdir -p $(CLOCK_SELFTEST)
	sed -e 's/\bdec_clk\b/decoder_clk/g' -e 's/get_ports decoder_clk/get_ports dec_clk/' \
	  constraints/bbf_func.sdc > $(CLOCK_SELFTEST)/renamed_clock.sdc
	! cmp -s constraints/bbf_func.sdc $(CLOCK_SELFTEST)/renamed_clock.sdc
	$(call clock_expect_failure,missing_database,CLOCK_DB=$(CLOCK_SELFTEST)/missing.odb,missing.odb not found)
	$(call clock_expect_failure,missing_spef,CLOCK_DB=$< CLOCK_SPEF=$(CLOCK_SELFTEST)/missing.spef,missing.spef not found)
	$(call clock_expect_failure,no_tree,CLOCK_DB=$<,ERROR no tree)
	$(call clock_expect_failure,renamed_clock,CLOCK_DB=$< CLOCK_SDC_FUNC=$(CLOCK_SELFTEST)/renamed_clock.sdc,dec_clk is not a clock)
