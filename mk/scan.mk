SCAN_DB ?= $(BBF_BUILD)/place.odb
SCAN_BUILD ?= build/scan_shift
SCAN_TIMEOUT ?= 1800
SCAN_CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SCAN_SOURCES = $(SCAN_CELL_MODELS)/primitives.v $(SCAN_CELL_MODELS)/sky130_fd_sc_hd.v \
  tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
  tests/scan_shift_tb.sv

.PHONY: scan-netlist scan-shift scan-shift-selftest

# NETLIST AND TRACED CHAIN LENGTHS
scan-netlist: $(SCAN_DB)
	mkdir -p $(SCAN_BUILD)
	SCAN_DB=$(SCAN_DB) SCAN_BUILD=$(SCAN_BUILD) openroad -no_init -no_splash -exit scripts/scan_shift.tcl \
	  > $(SCAN_BUILD)/netlist.log 2>&1 || { tail -n 30 $(SCAN_BUILD)/netlist.log; exit 1; }
	grep "flops traced" $(SCAN_BUILD)/netlist.log

# SHIFT SIMULATION
# $(1) is the netlist and $(2) the name of the run.
define scan_simulate
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -o $(SCAN_BUILD)/$(2).vvp $(SCAN_SOURCES) $(1) \
  > $(SCAN_BUILD)/$(2)_compile.log 2>&1 || { tail -n 30 $(SCAN_BUILD)/$(2)_compile.log; exit 1; }
timeout $(SCAN_TIMEOUT) vvp -n $(SCAN_BUILD)/$(2).vvp +lengths=$(SCAN_BUILD)/chain_lengths.memh \
  > $(SCAN_BUILD)/$(2).log 2>&1; echo "exit status $$?" >> $(SCAN_BUILD)/$(2).log
grep -E "^chain|passed|exit status" $(SCAN_BUILD)/$(2).log
endef

scan-shift: scan-netlist
	$(call scan_simulate,$(SCAN_BUILD)/bbf_scan.v,shift)
	grep -qx "exit status 0" $(SCAN_BUILD)/shift.log
	grep -qx "16 passed, 0 failed" $(SCAN_BUILD)/shift.log

# A copy of the netlist with one SCD pin tied low must fail on exactly one chain. Any pin
# will do.
SCAN_TIED_PIN := 5000

scan-shift-selftest: scan-netlist
	awk '/\.SCD\(/ && ++count == $(SCAN_TIED_PIN) {sub(/\.SCD\([^)]*\)/, ".SCD(1\047b0)")} {print}' \
	  $(SCAN_BUILD)/bbf_scan.v > $(SCAN_BUILD)/bbf_scan_broken.v
	! cmp -s $(SCAN_BUILD)/bbf_scan.v $(SCAN_BUILD)/bbf_scan_broken.v
	$(call scan_simulate,$(SCAN_BUILD)/bbf_scan_broken.v,selftest)
	if grep -qx "exit status 0" $(SCAN_BUILD)/selftest.log; then \
	  echo "scan shift passed a netlist with a tied SCD pin"; exit 1; \
	fi
	grep -qx "15 passed, 1 failed" $(SCAN_BUILD)/selftest.log
