SIGNOFF_CONFIG := signoff/snoop_filter.toml
JOBS ?= 8

.PHONY: ci ci-function ci-early model signoff signoff-run clean-signoff

# continuous integration
ci: ci-function ci-place ci-early ci-floorplan

ci-function:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

ci-early: ci-place
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --early $(PLACED_ODB) --out build/signoff/ci-early

# protocol and pipeline models, outside CI
model:
	$(MAKE) -C formal

# full sign-off from a clean checkout
signoff: final
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS)

-include flow/flow.mk

# project checks beside the sign-off command
ci-floorplan: ci-size

ci-size: ci-place
	scripts/check_size.sh $(PLACED_ODB)
