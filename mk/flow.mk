SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CORE_PERIOD_PS := 13333

.PHONY: synth cell-count

# SYNTHESIS
synth: $(BBF_BUILD)/synth.v

$(BBF_BUILD)/synth.v: design.json $(DESIGN_FILES) flow/lib/synth.tcl
	mkdir -p $(@D)
	SYNTH_TOP=bbf SYNTH_FILES="$(DESIGN_FILES)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	SYNTH_MACROS="$(SRAMS)" SYNTH_PERIOD_PS=$(CORE_PERIOD_PS) \
	SYNTH_NETLIST=$@ SYNTH_STAT=$(@D)/synth_stat.txt \
	yosys -q -c flow/lib/synth.tcl -l $(@D)/synth.log

# CELL COUNT BY BEAMS
# Two extra runs at the ends of the accepted range give the growth per beam.
cell-count: $(BBF_BUILD)/synth.v
	$(MAKE) BBF_BUILD=$(BBF_BUILD)/beams12 SYNTH_PARAMETERS=NUM_BEAMS=12 synth
	$(MAKE) BBF_BUILD=$(BBF_BUILD)/beams24 SYNTH_PARAMETERS=NUM_BEAMS=24 synth
	@for run in $(BBF_BUILD) $(BBF_BUILD)/beams12 $(BBF_BUILD)/beams24; do \
	  printf '%-24s %s\n' $$run "$$(awk '/ cells$$/ {print $$1; exit}' $$run/synth_stat.txt)"; \
	done
