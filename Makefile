SIGNOFF_CONFIG := signoff/snoop_filter.toml
JOBS ?= 8

.PHONY: ci ci-function ci-900-lock signoff-900 ci-early model signoff signoff-run clean-signoff lookup-read-bad handoff-readback handoff-readback-bad

# continuous integration
ci: ci-function ci-900-lock ci-place ci-early ci-floorplan

ci-function:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# the 900 MHz grade's limits against the lock, and its design description, so that the run judges something
# where the checkout has no lock beside it
ci-900-lock:
	signoff run $(F900_CONFIG) --only lock,design --out build/signoff/ci-900-lock

ci-early: ci-place
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --early $(PLACED_ODB) --out build/signoff/ci-early

# protocol and pipeline models, outside CI
model:
	$(MAKE) -C formal

# full sign-off from a clean checkout: the flow, the hand-off views, the sign-off command and the project's own
# checks, every one of them run even when an earlier one fails
signoff: final handoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) -D variant=$(PNR_VARIANT) --record || status=1; \
	SCAN_RESULTS=$(PNR_RESULTS) SCAN_ODB=$(PNR_RESULTS)/6_final.odb scripts/scan_shift.sh || status=1; \
	scripts/xcheck.sh || status=1; \
	scripts/check_size.sh $(PNR_RESULTS)/6_final.odb || status=1; \
	scripts/lookup_read.sh $(PNR_RESULTS)/6_final.odb $(PNR_RESULTS)/6_final.spef || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	exit $$status

-include flow/flow.mk

# release 1.2: the 900 MHz grade, the flow of flow/config_900.mk with its own constraints
F900_CONFIG := signoff/snoop_filter_900.toml
# a trial of the grade can run in a folder of its own, as F900_VARIANT=name
F900_VARIANT ?= f900
F900_RESULTS = $(PNR_DIR)/results/asap7/snoop_filter/$(F900_VARIANT)
# The grade's runs are on eight threads, and the flow repeats a run exactly only at the same count.
# Its in-place repair on the routed block left 8 pins of one 107 um net over the slew limit in run 33, which no
# threshold-voltage twin mends, so a second repair with new cells follows it (ECO_SECOND_REPAIR).
F900 = $(MAKE) --no-print-directory PNR_VARIANT=$(F900_VARIANT) PNR_CONFIG=$(CURDIR)/flow/config_900.mk PNR_LATE_SETTINGS=flow/cts_900.mk PNR_THREADS=8 \
	PNR_CONSTRAINTS=constraints/snoop_filter_900 ECO_SECOND_REPAIR=2 ECO_LOCAL=0

# any flow target for the grade, such as f900-global-route or f900-handoff
f900-%:
	$(F900) $*

# the grade from a clean checkout, its sign-off and the own checks, every one of them run even when one fails;
# release 1.0's floorplan is the start of the grade's frozen comparison, and the read-back builds the views
signoff-900: floorplan
	$(F900) final
	status=0; \
	$(F900) handoff-readback || status=1; \
	signoff run $(F900_CONFIG) -j $(JOBS) -D variant=$(F900_VARIANT) --out build/signoff/$(F900_VARIANT) --record || status=1; \
	SCAN_RESULTS=$(F900_RESULTS) SCAN_ODB=$(F900_RESULTS)/6_final.odb SCAN_OUT=build/f900/scan scripts/scan_shift.sh || status=1; \
	XCHECK_OUT=build/f900/xcheck scripts/xcheck.sh || status=1; \
	scripts/check_size.sh $(F900_RESULTS)/6_final.odb || status=1; \
	LOOKUP_SDC=constraints/snoop_filter_900.func.sdc LOOKUP_OUT=build/f900/lookup \
	  scripts/lookup_read.sh $(F900_RESULTS)/6_final.odb $(F900_RESULTS)/6_final.spef || status=1; \
	$(F900) check-floorplan CHECK_SETTINGS="flow/config.mk flow/floorplan.mk flow/place.mk flow/config_900.mk flow/cts_900.mk" || status=1; \
	exit $$status

# each hand-off view read once by the tool that takes it, for the run record
handoff-readback: handoff
	READBACK_CONSTRAINTS=$(PNR_CONSTRAINTS) scripts/handoff_readback.sh $(HANDOFF_DIR) $(PNR_RESULTS)/6_final.odb

# the read-back must fail on nominal models in place of the corrected ones, and say so for each corner: by default
# the writer's own, or any others named by BAD_MODELS with % for the corner; it reads the views of the last make handoff
READBACK_BAD := $(CURDIR)/build/handoff_readback/bad
BAD_MODELS ?= $(PNR_RESULTS)/handoff_nominal_%.lib
handoff-readback-bad:
	rm -rf $(READBACK_BAD) && mkdir -p $(READBACK_BAD)/$(PNR_VARIANT)
	for view in $(HANDOFF_DIR)/*; do ln -s $$view $(READBACK_BAD)/$(PNR_VARIANT)/; done
	for corner in slow fast; do for end in late early; do \
	  rm $(READBACK_BAD)/$(PNR_VARIANT)/snoop_filter_$${corner}_$$end.lib; \
	  cp $(subst %,$$corner,$(BAD_MODELS)) $(READBACK_BAD)/$(PNR_VARIANT)/snoop_filter_$${corner}_$$end.lib; \
	done; done
	! READBACK_ONLY=models READBACK_OUT=$(READBACK_BAD)/readback scripts/handoff_readback.sh $(READBACK_BAD)/$(PNR_VARIANT) $(PNR_RESULTS)/6_final.odb \
		> $(READBACK_BAD)/check.log 2>&1
	grep -E '^(ports|readback)' $(READBACK_BAD)/check.log
	while read -r expected; do grep -qF -- "$$expected" $(READBACK_BAD)/check.log || { echo "not caught: $$expected"; exit 1; }; done < tests/cases/handoff/expected.txt

# project checks beside the sign-off command
ci-floorplan: ci-size

ci-size: ci-place
	scripts/check_size.sh $(PLACED_ODB)

# the read check must fail on a block whose bank 1 hit registers have lost their inputs, and say so
LOOKUP_BAD := $(PNR_DIR)/bad_lookup
lookup-read-bad: $(PNR_RESULTS)/6_final.gds
	rm -rf $(LOOKUP_BAD) && mkdir -p $(LOOKUP_BAD)
	LOOKUP_RESULTS=$(PNR_RESULTS) LOOKUP_BAD=$(LOOKUP_BAD)/6_final.odb openroad -exit -no_init tests/cases/lookup/cut_bank.tcl > $(LOOKUP_BAD)/build.log 2>&1
	! LOOKUP_OUT=$(LOOKUP_BAD) scripts/lookup_read.sh $(LOOKUP_BAD)/6_final.odb $(PNR_RESULTS)/6_final.spef > $(LOOKUP_BAD)/check.log 2>&1
	grep '^LOOKUP' $(LOOKUP_BAD)/check.log
	while read -r expected; do grep -qF -- "$$expected" $(LOOKUP_BAD)/check.log || { echo "not caught: $$expected"; exit 1; }; done < tests/cases/lookup/expected.txt
