KLAYOUT ?= klayout -zz
STREAM_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  $(foreach sram,$(SRAMS),$(BBF_BUILD)/macros/$(sram).lef)
STREAM_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
  $(foreach sram,$(SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(sram).gds)

.PHONY: route eco final gds gds-selftest

route: $(BBF_BUILD)/route.odb

eco: $(BBF_BUILD)/eco2.odb

final: $(BBF_BUILD)/final.odb

gds: $(BBF_BUILD)/final.gds

# HOLD IN SHIFT
$(BBF_BUILD)/shift_hold.odb: $(BBF_BUILD)/clock.odb constraints/bbf_scan.sdc flow/bbf/shift_hold.tcl $(FLOW_LIBRARY)
	BBF_SDC=constraints/bbf_scan.sdc $(OPENROAD) flow/bbf/shift_hold.tcl > $(BBF_BUILD)/shift_hold.log 2>&1 || { tail -n 30 $(BBF_BUILD)/shift_hold.log; exit 1; }

# ROUTING
# Global route with its repairs and diodes, then the detailed route in a session of its own
$(BBF_BUILD)/groute.odb: $(BBF_BUILD)/shift_hold.odb $(BBF_SDC) flow/bbf/route.tcl $(FLOW_LIBRARY)
	$(OPENROAD) flow/bbf/route.tcl > $(BBF_BUILD)/route.log 2>&1 || { tail -n 30 $(BBF_BUILD)/route.log; exit 1; }

$(BBF_BUILD)/route.odb: $(BBF_BUILD)/groute.odb flow/bbf/droute.tcl $(FLOW_LIBRARY)
	$(OPENROAD) flow/bbf/droute.tcl > $(BBF_BUILD)/droute.log 2>&1 || { tail -n 30 $(BBF_BUILD)/droute.log; exit 1; }

# PARASITICS OF THE ROUTED DESIGN AND OF EACH ECO ROUND
$(BBF_BUILD)/route_%.spef: $(BBF_BUILD)/route.odb flow/bbf/extract.tcl $(FLOW_LIBRARY)
	BBF_EXTRACT_CORNER=$* $(OPENROAD) flow/bbf/extract.tcl > $(BBF_BUILD)/extract_$*.log 2>&1 || { tail -n 30 $(BBF_BUILD)/extract_$*.log; exit 1; }

# ECO
# Two rounds, each with shift-mode hold first and then the functional repairs, which route both
# sessions' changes; a detailed route that stops on a pin without an access point goes on in a
# session of its own (flow/bbf/eco_sessions.sh). The second round starts from the extraction
# of the first.
ECO_INPUTS = constraints/bbf_scan.sdc $(BBF_SDC) flow/bbf/eco.tcl flow/bbf/eco_route.tcl flow/bbf/eco_sessions.sh $(FLOW_LIBRARY)

define eco_round
$(BBF_BUILD)/$(1)_scan.odb: $(BBF_BUILD)/$(2).odb $(BBF_BUILD)/$(2)_slow.spef $(BBF_BUILD)/$(2)_fast.spef $(ECO_INPUTS)
	BBF_ECO_MODE=scan BBF_ECO_FROM=$(2) BBF_ECO_NAME=$(1) $(OPENROAD) flow/bbf/eco.tcl > $(BBF_BUILD)/$(1)_scan.log 2>&1 || { tail -n 30 $(BBF_BUILD)/$(1)_scan.log; exit 1; }

$(BBF_BUILD)/$(1).odb: $(BBF_BUILD)/$(1)_scan.odb
	BBF_ECO_FROM=$(2) BBF_ECO_NAME=$(1) flow/bbf/eco_sessions.sh $(BBF_BUILD)/$(1).log $(OPENROAD) || { tail -n 30 $(BBF_BUILD)/$(1).log; exit 1; }

$(BBF_BUILD)/$(1)_%.spef: $(BBF_BUILD)/$(1).odb flow/bbf/extract.tcl $(FLOW_LIBRARY)
	BBF_EXTRACT_STAGE=$(1) BBF_EXTRACT_CORNER=$$* $(OPENROAD) flow/bbf/extract.tcl > $(BBF_BUILD)/extract_$(1)_$$*.log 2>&1 || { tail -n 30 $(BBF_BUILD)/extract_$(1)_$$*.log; exit 1; }
endef

$(eval $(call eco_round,eco,route))
$(eval $(call eco_round,eco2,eco))

# FILL AND HAND-OFF FILES
# The fill starts from the second ECO round; BBF_FINISH_FROM=route or eco starts earlier.
BBF_FINISH_FROM ?= eco2
export BBF_FINISH_FROM

$(BBF_BUILD)/final.odb: $(BBF_BUILD)/$(BBF_FINISH_FROM).odb flow/bbf/finish.tcl $(FLOW_LIBRARY)
	$(OPENROAD) flow/bbf/finish.tcl > $(BBF_BUILD)/final.log 2>&1 || { tail -n 30 $(BBF_BUILD)/final.log; exit 1; }

# Written by the fill stage. The recipe makes make read their dates again once it has run:
# without one, a new fill left the old GDS in place (run f4).
$(BBF_BUILD)/final.def $(BBF_BUILD)/final.v $(BBF_BUILD)/final_physical.v $(BBF_BUILD)/final.sdc: $(BBF_BUILD)/final.odb
	@test -f $@

# GDS
# $(1) is the GDS file and $(2) the LEF files.
define stream_gds
$(KLAYOUT) -r scripts/stream_gds.py -rd top=bbf \
  -rd def_file=$(BBF_BUILD)/final.def -rd gds_file=$(1) \
  -rd tech_file=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
  -rd lef_files="$(2)" -rd cell_gds_files="$(STREAM_GDS)"
endef

$(BBF_BUILD)/final.gds: $(BBF_BUILD)/final.def scripts/stream_gds.py $(STREAM_GDS)
	$(call stream_gds,$@,$(STREAM_LEFS)) > $(BBF_BUILD)/gds.log 2>&1 || { tail -n 30 $(BBF_BUILD)/gds.log; exit 1; }
	grep -E "^(via|signal vias)" $(BBF_BUILD)/gds.log

# The stream without the technology LEF loses the vias that it defines and must fail.
gds-selftest: $(BBF_BUILD)/final.def
	mkdir -p $(BBF_BUILD)/selftest
	if $(call stream_gds,$(BBF_BUILD)/selftest/final.gds,$(filter-out %.tlef,$(STREAM_LEFS))) \
	  > $(BBF_BUILD)/selftest/gds.log 2>&1; then \
	  echo "stream_gds.py passed a DEF streamed without its technology LEF"; exit 1; \
	fi
	grep -c "^ERROR via" $(BBF_BUILD)/selftest/gds.log
