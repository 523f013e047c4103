.PHONY: floorplan global place check-floorplan check-floorplan-selftest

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

# FLOORPLAN AND SCAN TARGETS
# CI holds the global placement to them. CHECK_STAGE=place checks the detailed placement.
CHECK_STAGE ?= global

check-floorplan: $(BBF_BUILD)/$(CHECK_STAGE).odb
	CHECK_STAGE=$(CHECK_STAGE) $(OPENROAD) scripts/check_floorplan.tcl

# A copy of the placed DEF with its first bank mirrored must fail the check.
check-floorplan-selftest: $(BBF_BUILD)/$(CHECK_STAGE).odb
	awk '!done && /sky130_sram_2kbyte_1rw1r_32x512_8/ && /\) N ;/ {sub(/\) N ;/, ") FS ;"); done = 1} {print}' \
	  $(BBF_BUILD)/$(CHECK_STAGE).def > $(BBF_BUILD)/selftest_flipped.def
	! cmp -s $(BBF_BUILD)/$(CHECK_STAGE).def $(BBF_BUILD)/selftest_flipped.def
	if CHECK_STAGE=$(CHECK_STAGE) CHECK_LAYOUT=$(BBF_BUILD)/selftest_flipped.def $(OPENROAD) scripts/check_floorplan.tcl > $(BBF_BUILD)/selftest.log 2>&1; then \
	  cat $(BBF_BUILD)/selftest.log; echo "check_floorplan passed a mirrored bank"; exit 1; \
	fi
	grep MISS $(BBF_BUILD)/selftest.log
	grep -q "hold 3 R0 and 5 MX" $(BBF_BUILD)/selftest.log
