RC_FROM ?= $(BBF_BUILD)
RC_RUN ?= e6
RC_THREADS := 2

.PHONY: rc

# WIRE ESTIMATES
# RC_FROM holds the routed database (final.odb) and the sign-off extraction of run RC_RUN
# (signoff/parasitics). The fit writes flow/bbf/rc.tcl, which is committed.
rc:
	mkdir -p $(BBF_BUILD)/rc
	BBF_BUILD=$(BBF_BUILD)/rc BBF_THREADS=$(RC_THREADS) RC_FROM=$(RC_FROM) RC_RUN=$(RC_RUN) \
	  openroad -no_init -no_splash -exit scripts/derive_rc.tcl > $(BBF_BUILD)/rc/derive_rc.log 2>&1 || { tail -n 30 $(BBF_BUILD)/rc/derive_rc.log; exit 1; }
	grep -E "^(routed|detour|slow|fast|platform|new|extracted|Estimate|sign-off)" $(BBF_BUILD)/rc/derive_rc.log
