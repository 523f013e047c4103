MODEL_BUILD := build/model
RUMUR_FLAGS := --deadlock-detection stuck --scalarset-schedules off --threads 4
MODEL_CFLAGS := -O2 -mcx16
MODEL_TIMEOUT := 300

.PHONY: model model-test model-faults

model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

# MODEL SIZES
# The protocol model runs at its own size without the progress check, then at two
# smaller sizes with it: two PDUs without stops or resets, and one PDU with two of them.
$(MODEL_BUILD)/carrier_protocol.m: model/murphi/carrier_protocol.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/carrier_protocol_traffic.m: model/murphi/carrier_protocol.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  DISTURBANCES: 1;/  DISTURBANCES: 0;/' -e 's/^  PROGRESS: 0;/  PROGRESS: 1;/' $< > $@

$(MODEL_BUILD)/carrier_protocol_restart.m: model/murphi/carrier_protocol.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  PDUS: 2;/  PDUS: 1;/' -e 's/^  DISTURBANCES: 1;/  DISTURBANCES: 2;/' -e 's/^  PROGRESS: 0;/  PROGRESS: 1;/' $< > $@

$(MODEL_BUILD)/staging_pipeline.m: model/murphi/staging_pipeline.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

MODEL_RUNS := carrier_protocol carrier_protocol_traffic carrier_protocol_restart staging_pipeline

model: $(foreach run,$(MODEL_RUNS),$(MODEL_BUILD)/$(run).verifier)
	for run in $(MODEL_RUNS); do \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$run.verifier > $(MODEL_BUILD)/$$run.log 2>&1 || { tail -40 $(MODEL_BUILD)/$$run.log; exit 1; }; \
	  grep -E "states, .* rules fired" $(MODEL_BUILD)/$$run.log | sed "s/^/$$run: /"; \
	done
	$(MAKE) model-faults

# FAULT RUNS
# Each reviewed fault switched back on must give an error trace, which shows that the checks can fail.
# The stop during a drain needs a reset and a stop, so fault 5 runs at the restart size.
model-faults: $(foreach run,$(MODEL_RUNS),$(MODEL_BUILD)/$(run).m)
	mkdir -p $(MODEL_BUILD)/faults
	for fault in carrier_protocol:1 carrier_protocol:2 carrier_protocol:3 carrier_protocol:4 \
	             carrier_protocol_restart:5 staging_pipeline:1 staging_pipeline:2 staging_pipeline:3; do \
	  name=$${fault%:*}; \
	  number=$${fault#*:}; \
	  base=$(MODEL_BUILD)/faults/$$name.$$number; \
	  sed "s/^  FAULT: 0;/  FAULT: $$number;/" $(MODEL_BUILD)/$$name.m > $$base.m; \
	  rumur $(RUMUR_FLAGS) --output $$base.c $$base.m; \
	  cc $(MODEL_CFLAGS) -o $$base.verifier $$base.c -lpthread; \
	  if timeout $(MODEL_TIMEOUT) $$base.verifier > $$base.log 2>&1; then \
	    echo "$$name fault $$number was not found"; \
	    exit 1; \
	  fi; \
	  grep -q "error trace" $$base.log || { echo "$$name fault $$number gave no trace"; exit 1; }; \
	  echo "$$name fault $$number: $$(sed -n '/error trace for/{n;n;p}' $$base.log | sed 's/^\s*//')"; \
	done
