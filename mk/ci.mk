CI_THREADS ?= 15

.PHONY: ci

# CONTINUOUS INTEGRATION
# The flow ends at global placement, and every check after it runs on that database.
ci:
	signoff run signoff/bbf.toml -j $(CI_THREADS) --only lock,design,bench,mutants,coverage --out $(BBF_BUILD)/signoff_function
	$(MAKE) xcheck
	$(MAKE) BBF_THREADS=$(CI_THREADS) global
	$(MAKE) BBF_THREADS=$(CI_THREADS) check-placed
	signoff run signoff/bbf.toml -j $(CI_THREADS) -D build=$(BBF_BUILD) --early $(PLACED_DB)
	$(MAKE) BBF_THREADS=$(CI_THREADS) check-floorplan
