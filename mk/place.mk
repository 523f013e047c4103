.PHONY: floorplan global place check-floorplan check-floorplan-selftest check-placed check-placed-selftest

floorplan: $(BBF_BUILD)/floorplan.odb

global: $(BBF_BUILD)/global.odb

place: $(BBF_BUILD)/place.odb

$(BBF_BUILD)/floorplan.odb: $(BBF_NETLIST) flow/bbf/floorplan.tcl $(FLOW_LIBRARY)
	@mkdir -p $(BBF_BUILD)
	$(OPENROAD) flow/bbf/floorplan.tcl > $(BBF_BUILD)/floorplan.log 2>&1 || { tail -n 30 $(BBF_BUILD)/floorplan.log; exit 1; }

# GLOBAL PLACEMENT
# Taps, scan replacement, ties, power grid, global placement and scan chains. CI stops here.
$(BBF_BUILD)/global.odb: $(BBF_BUILD)/floorplan.odb $(BBF_SDC) flow/bbf/global.tcl flow/bbf/pdn.tcl $(FLOW_LIBRARY)
	$(OPENROAD) flow/bbf/global.tcl > $(BBF_BUILD)/global.log 2>&1 || { tail -n 30 $(BBF_BUILD)/global.log; exit 1; }

# REPAIR AND DETAILED PLACEMENT
$(BBF_BUILD)/place.odb: $(BBF_BUILD)/global.odb $(BBF_SDC) flow/bbf/place.tcl $(FLOW_LIBRARY)
	$(OPENROAD) flow/bbf/place.tcl > $(BBF_BUILD)/place.log 2>&1 || { tail -n 30 $(BBF_BUILD)/place.log; exit 1; }

# CHECKS OF THE PLACED DESIGN
# CI checks the global placement. CHECK_STAGE=place checks the detailed placement.
CHECK_STAGE ?= global
PLACED_DB = $(BBF_BUILD)/$(CHECK_STAGE).odb
SELFTEST_DIR = $(BBF_BUILD)/selftest
CHECK_FLOORPLAN = CHECK_STAGE=$(CHECK_STAGE) $(OPENROAD) scripts/check_floorplan.tcl
CHECK_PLACED = CHECK_STAGE=$(CHECK_STAGE) $(OPENROAD) scripts/check_placed.tcl

# Floorplan and scan targets
check-floorplan: $(PLACED_DB)
	$(CHECK_FLOORPLAN)

# A copy of the placed DEF with its first bank mirrored must fail the check.
check-floorplan-selftest: $(PLACED_DB)
	mkdir -p $(SELFTEST_DIR)
	awk '!done && /sky130_sram_2kbyte_1rw1r_32x512_8/ && /\) N ;/ {sub(/\) N ;/, ") FS ;"); done = 1} {print}' \
	  $(BBF_BUILD)/$(CHECK_STAGE).def > $(SELFTEST_DIR)/flipped.def
	! cmp -s $(BBF_BUILD)/$(CHECK_STAGE).def $(SELFTEST_DIR)/flipped.def
	if CHECK_LAYOUT=$(SELFTEST_DIR)/flipped.def $(CHECK_FLOORPLAN) > $(SELFTEST_DIR)/flipped.log 2>&1; then \
	  cat $(SELFTEST_DIR)/flipped.log; echo "check_floorplan passed a mirrored bank"; exit 1; \
	fi
	grep MISS $(SELFTEST_DIR)/flipped.log
	grep -q "hold 3 R0 and 5 MX" $(SELFTEST_DIR)/flipped.log

# Constraints of both modes, macros and supplies
check-placed: $(PLACED_DB)
	BBF_SDC=constraints/bbf_func.sdc $(CHECK_PLACED)
	BBF_SDC=constraints/bbf_scan.sdc $(CHECK_PLACED)

# Each broken copy of the functional SDC must make the check fail: one names a port that
# does not exist, the other leaves the carrier B inputs without an input delay.
check-placed-selftest: $(PLACED_DB)
	mkdir -p $(SELFTEST_DIR)
	sed 's/get_ports {scan_mode scan_en}/get_ports {scan_mode scan_enable}/' constraints/bbf_func.sdc > $(SELFTEST_DIR)/unmatched.sdc
	sed '/set_input_delay.*carrier_b_inputs/d' constraints/bbf_func.sdc > $(SELFTEST_DIR)/undelayed.sdc
	for sdc in unmatched undelayed; do \
	  if BBF_SDC=$(SELFTEST_DIR)/$$sdc.sdc $(CHECK_PLACED) > $(SELFTEST_DIR)/$$sdc.log 2>&1; then \
	    echo "check_placed.tcl passed the broken SDC $$sdc.sdc"; exit 1; \
	  fi; \
	  grep -h "failures" $(SELFTEST_DIR)/$$sdc.log; \
	done
