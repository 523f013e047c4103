VIEWS = $(BBF_BUILD)/views/bbf.lef $(BBF_BUILD)/views/bbf_slow.lib $(BBF_BUILD)/views/bbf_fast.lib

.PHONY: views

# HAND-OFF VIEWS
# The SPEF of the hand-off is the one that sign-off extracts.
views: $(VIEWS) $(BBF_BUILD)/final.gds $(BBF_BUILD)/final.v $(BBF_BUILD)/final.sdc

$(BBF_BUILD)/views/bbf.lef: $(BBF_BUILD)/final.odb flow/bbf/views.tcl
	mkdir -p $(@D)
	BBF_VIEW=lef $(OPENROAD) flow/bbf/views.tcl > $(@D)/lef.log 2>&1 || { tail -n 30 $(@D)/lef.log; exit 1; }

$(BBF_BUILD)/views/bbf_%.lib: $(BBF_BUILD)/final.odb $(BBF_SDC) flow/bbf/views.tcl
	mkdir -p $(@D)
	BBF_VIEW=$* $(OPENROAD) flow/bbf/views.tcl > $(@D)/$*.log 2>&1 || { tail -n 30 $(@D)/$*.log; exit 1; }
