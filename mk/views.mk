VIEWS_DIR = $(BBF_BUILD)/views
VIEWS_RUN = $(BBF_BUILD)/views_run
VIEWS_SPEF_DIR = $(SIGNOFF_OUT)/parasitics
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_SOURCES = $(addprefix $(BBF_BUILD)/,final.odb final.gds final.v final_physical.v) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_SPEF_DIR)/$(corner).spef)
VIEWS = $(addprefix $(VIEWS_DIR)/,bbf.gds bbf.lef bbf_slow.lib bbf_fast.lib bbf.v bbf_physical.v \
  bbf_func.sdc bbf_scan.sdc bbf_func_fast.sdc bbf_scan_fast.sdc $(foreach corner,$(VIEW_CORNERS),bbf_$(corner).spef))
VIEWS_SESSION = BBF_SPEF_DIR=$(VIEWS_SPEF_DIR) $(OPENROAD) flow/bbf/views.tcl

.PHONY: views views-check views-check-selftest pin-order layout-png

# HAND-OFF VIEWS
# Every view comes from the final database as it stands and from the sign-off command's
# extraction of it, so make signoff must have run on the build.
views: $(VIEWS)

# The final files are no prerequisites, because their own rules would run the flow stages
# again. A list of their sizes and dates stands in for them, rewritten only when one changes.
$(VIEWS_RUN)/sources.txt: FORCE
	mkdir -p $(@D)
	ls -lL --time-style=full-iso $(VIEW_SOURCES) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

$(VIEWS_DIR)/bbf.lef: $(VIEWS_RUN)/sources.txt flow/bbf/views.tcl
	BBF_VIEW=lef $(VIEWS_SESSION) > $(VIEWS_RUN)/lef.log 2>&1 || { tail -n 30 $(VIEWS_RUN)/lef.log; exit 1; }

$(VIEWS_DIR)/bbf_%.lib: $(VIEWS_RUN)/sources.txt $(BBF_SDC) flow/bbf/views.tcl
	BBF_VIEW=$* $(VIEWS_SESSION) > $(VIEWS_RUN)/$*.log 2>&1 || { tail -n 30 $(VIEWS_RUN)/$*.log; exit 1; }

$(VIEWS_DIR)/bbf_%.sdc: $(VIEWS_RUN)/sources.txt constraints/bbf_%.sdc flow/bbf/views.tcl
	BBF_VIEW=$* $(VIEWS_SESSION) > $(VIEWS_RUN)/$*.log 2>&1 || { tail -n 30 $(VIEWS_RUN)/$*.log; exit 1; }

$(VIEWS_DIR)/bbf_%_fast.sdc: $(VIEWS_RUN)/sources.txt constraints/bbf_%.sdc flow/bbf/views.tcl
	BBF_VIEW=$*_fast $(VIEWS_SESSION) > $(VIEWS_RUN)/$*_fast.log 2>&1 || { tail -n 30 $(VIEWS_RUN)/$*_fast.log; exit 1; }

$(VIEWS_DIR)/bbf_%.spef: $(VIEWS_RUN)/sources.txt
	mkdir -p $(@D)
	cp $(VIEWS_SPEF_DIR)/$*.spef $@

$(VIEWS_DIR)/bbf.gds: $(VIEWS_RUN)/sources.txt
	mkdir -p $(@D)
	cp $(BBF_BUILD)/final.gds $@

$(VIEWS_DIR)/bbf.v: $(VIEWS_RUN)/sources.txt
	mkdir -p $(@D)
	cp $(BBF_BUILD)/final.v $@

$(VIEWS_DIR)/bbf_physical.v: $(VIEWS_RUN)/sources.txt
	mkdir -p $(@D)
	cp $(BBF_BUILD)/final_physical.v $@

# PIN ORDER
# PIN_ORDER_RUN names the run of the build, which the document quotes.
pin-order: $(VIEWS_DIR)/bbf_func.sdc $(VIEWS_DIR)/bbf_scan.sdc
	test -n "$(PIN_ORDER_RUN)" || { echo "PIN_ORDER_RUN must name the run of $(BBF_BUILD)"; exit 1; }
	PIN_ORDER_RUN=$(PIN_ORDER_RUN) BBF_THREADS=1 openroad -threads 1 -no_init -no_splash -exit scripts/pin_order.tcl

# READ-BACK
# openroad reads the abstract, the model of each corner and the GDS, and sta the netlists
# with their parasitics and constraints, as the top-level owner would.
VIEWS_CHECK = $(BBF_BUILD)/views_check
READ_VIEWS = scripts/read_views.tcl
VIEWS_OPENROAD = openroad -threads 1 -no_init -no_splash -exit $(READ_VIEWS)
VIEWS_STA = sta -threads 1 -no_init -no_splash -exit $(READ_VIEWS)

views-check: $(VIEWS)
	for corner in slow fast; do \
	  VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_CHECK) VIEWS_CORNER=$$corner $(VIEWS_OPENROAD) || exit 1; \
	  for mode in func scan; do \
	    VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_CHECK) VIEWS_CORNER=$$corner VIEWS_MODE=$$mode \
	      VIEWS_NETLIST=bbf.v $(VIEWS_STA) || exit 1; \
	  done; \
	done
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_CHECK) VIEWS_CORNER=slow VIEWS_NETLIST=bbf_physical.v $(VIEWS_STA)

# Each broken copy must fail: a slow model whose ing_valid setup and hold are 12 ns, and an
# abstract without its VDD pin. The other views of the copy are links to the built ones.
VIEWS_SELFTEST = $(BBF_BUILD)/views_selftest
BREAK_INGRESS = sed '/pin("ing_valid")/,/^    }/ s/values("[-0-9.]*")/values("12.00000")/'
BREAK_SUPPLY = sed '/^  PIN VDD/,/^  END VDD/d'

define views_expect_failure
rm -rf $(VIEWS_SELFTEST)/$(1)
mkdir -p $(VIEWS_SELFTEST)/$(1)
ln -s $(abspath $(VIEWS)) $(VIEWS_SELFTEST)/$(1)/
rm $(VIEWS_SELFTEST)/$(1)/$(2)
$(3) $(VIEWS_DIR)/$(2) > $(VIEWS_SELFTEST)/$(1)/$(2)
! cmp -s $(VIEWS_DIR)/$(2) $(VIEWS_SELFTEST)/$(1)/$(2)
if VIEWS_DIR=$(VIEWS_SELFTEST)/$(1) VIEWS_WORK=$(VIEWS_SELFTEST)/$(1)/work VIEWS_CORNER=slow \
  $(VIEWS_OPENROAD) > $(VIEWS_SELFTEST)/$(1).log 2>&1; then \
  echo "read_views.tcl passed the $(1) case"; exit 1; \
fi
grep "^FAIL" $(VIEWS_SELFTEST)/$(1).log | sed "s/^/$(1): /"
endef

views-check-selftest: $(VIEWS)
	$(call views_expect_failure,slow_ingress,bbf_slow.lib,$(BREAK_INGRESS))
	$(call views_expect_failure,no_supply,bbf.lef,$(BREAK_SUPPLY))

# LAYOUT PICTURE
# A small picture of the final GDS for the run records, drawn by a Python with the klayout
# module
PYTHON_EXE ?= python3
LAYOUT_PNG ?= $(BBF_BUILD)/final.png
layout-png:
	$(PYTHON_EXE) scripts/layout_png.py $(BBF_BUILD)/final.gds $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp $(LAYOUT_PNG) 900
