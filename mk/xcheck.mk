XCHECK_BUILD := build/xcheck
XCHECK_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
XCHECK_MODELS := tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
XCHECK_BENCH := tests/xcheck/bbf_xcheck_tb.sv
XCHECK_DESIGN := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XCHECK_TIMEOUT := 300

.PHONY: xcheck xcheck-selftest xcheck-models xcheck-models-selftest

# RTL COPIES
$(XCHECK_BUILD)/good/rtl/%.sv: rtl/%.sv
	mkdir -p $(@D)
	cp $< $@

$(XCHECK_BUILD)/broken/rtl/%.sv: $(XCHECK_BUILD)/good/rtl/%.sv
	mkdir -p $(@D)
	cp $< $@

# The broken copy leaves the carrier valid register without its reset value.
$(XCHECK_BUILD)/broken/rtl/bbf_carrier_side.sv: $(XCHECK_BUILD)/good/rtl/bbf_carrier_side.sv
	mkdir -p $(@D)
	sed "/^      valid_q <= 1'b0;$$/d" $< > $@
	if cmp -s $< $@; then echo "no reset line removed from $<"; exit 1; fi

# The unwritten copy drops the bank writes of lane 1, which carries the first data word of a PDU beside its
# descriptor, so that word is read from a row never written.
$(XCHECK_BUILD)/unwritten/rtl/%.sv: $(XCHECK_BUILD)/good/rtl/%.sv
	mkdir -p $(@D)
	cp $< $@

$(XCHECK_BUILD)/unwritten/rtl/bbf_banks.sv: $(XCHECK_BUILD)/good/rtl/bbf_banks.sv
	mkdir -p $(@D)
	sed "s/assign bank_wr_en = lane0_hit || lane1_hit;/assign bank_wr_en = lane0_hit;/" $< > $@
	if cmp -s $< $@; then echo "no write enable replaced in $<"; exit 1; fi

# BENCH
# The SRAM models return X wherever the macros leave their data undefined.
XCHECK_COMPILE = iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=\#1 -DSRAM_FOUR_STATE -s bbf_xcheck_tb -o $@ \
	$(XCHECK_CELLS)/primitives.v $(XCHECK_CELLS)/sky130_fd_sc_hd.v $^ \
	> $(@D)/compile.log 2>&1 || { grep -v "sorry: constant selects" $(@D)/compile.log; exit 1; }

define xcheck_bench
$(XCHECK_BUILD)/$(1)/bbf_xcheck.vvp: $(XCHECK_MODELS) $(addprefix $(XCHECK_BUILD)/$(1)/,$(XCHECK_DESIGN)) $(XCHECK_BENCH)
	$$(XCHECK_COMPILE)
endef

$(foreach copy,good broken unwritten,$(eval $(call xcheck_bench,$(copy))))

# SRAM MODELS
# The bench has its own timescale and goes first, since the models have none.
XCHECK_MODEL_BENCH := tests/xcheck/bbf_sram_model_tb.sv

$(XCHECK_BUILD)/models/four_state.vvp: $(XCHECK_MODEL_BENCH) $(XCHECK_MODELS)
	mkdir -p $(@D)
	iverilog -g2012 -DSRAM_FOUR_STATE -s bbf_sram_model_tb -o $@ $^

$(XCHECK_BUILD)/models/two_state.vvp: $(XCHECK_MODEL_BENCH) $(XCHECK_MODELS)
	mkdir -p $(@D)
	iverilog -g2012 -s bbf_sram_model_tb -o $@ $^

# RUNS
# $(1) is the simulation and $(2) its log. A run passes with every check passed.
define xcheck_pass
timeout $(XCHECK_TIMEOUT) vvp -n $(1) > $(2) 2>&1; \
status=$$?; \
grep -v "finish called" $(2); \
test $$status -eq 0 && grep -q "^[0-9]* passed, 0 failed$$" $(2)
endef

# $(1) is the simulation, $(2) its log, $(3) what was broken and $(4) the lines to show
# beside the count.
define xcheck_fail
if timeout $(XCHECK_TIMEOUT) vvp -n $(1) > $(2) 2>&1; then \
  cat $(2); \
  echo "$(3)"; \
  exit 1; \
fi
grep -E "$(4)|passed, [1-9][0-9]* failed" $(2)
endef

xcheck-models: $(XCHECK_BUILD)/models/four_state.vvp
	$(call xcheck_pass,$<,$(XCHECK_BUILD)/models/four_state.log)

# The two-state models return the fixed pattern, which the model bench must refuse.
xcheck-models-selftest: $(XCHECK_BUILD)/models/two_state.vvp
	$(call xcheck_fail,$<,$(XCHECK_BUILD)/models/two_state.log,model bench passed the two-state models,^FAIL)
	grep -q "^FAIL read colliding with a write: bank beefbeef" $(XCHECK_BUILD)/models/two_state.log
	grep -q "^FAIL output without a read: bank beefbeef" $(XCHECK_BUILD)/models/two_state.log

# FOUR-STATE RESET SIMULATION
xcheck: $(XCHECK_BUILD)/good/bbf_xcheck.vvp xcheck-models
	$(call xcheck_pass,$<,$(XCHECK_BUILD)/good/xcheck.log)

# The bench must fail on the broken copy and name the carrier valid outputs, and on the unwritten copy and
# name its unknown frame words.
xcheck-selftest: $(XCHECK_BUILD)/broken/bbf_xcheck.vvp $(XCHECK_BUILD)/unwritten/bbf_xcheck.vvp xcheck-models-selftest
	$(call xcheck_fail,$<,$(XCHECK_BUILD)/broken/xcheck.log,bench passed the copy without the carrier valid reset,cara_valid is|carb_valid is)
	grep -q "^[0-9]* passed, [1-9][0-9]* failed$$" $(XCHECK_BUILD)/broken/xcheck.log
	grep -q "cara_valid is x after release of every reset" $(XCHECK_BUILD)/broken/xcheck.log
	grep -q "carb_valid is x after release of every reset" $(XCHECK_BUILD)/broken/xcheck.log
	$(call xcheck_fail,$(XCHECK_BUILD)/unwritten/bbf_xcheck.vvp,$(XCHECK_BUILD)/unwritten/xcheck.log,bench passed the copy without the lane 1 writes,frame word|unknown A)
	grep -q "carrier A frame word" $(XCHECK_BUILD)/unwritten/xcheck.log
	grep -q "unknown A [1-9][0-9]*, B [1-9][0-9]*," $(XCHECK_BUILD)/unwritten/xcheck.log
