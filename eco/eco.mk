# release 1.1 stage on release 1.0's final database: the patched RTL synthesized as the flow does, the changed
# registers and their cones, the patch of a copy of the database, its checks, and the local route of the changed
# nets; the results go to the variant folder eco, which signoff/snoop_filter_eco.toml reads
ECO_WORK := $(CURDIR)/build/eco/work
ECO_PNR := $(CURDIR)/build/eco/pnr
ECO_SYNTH := $(ECO_PNR)/results/asap7/snoop_filter/base
ECO_RELEASE := $(PNR_DIR)/results/asap7/snoop_filter/base
ECO_RESULTS := $(PNR_DIR)/results/asap7/snoop_filter/eco
ECO_THREADS ?= 4
ECO_CONES = python3 eco/cones.py --platform $(ECO_PNR)/platform/asap7
ECO_OPENROAD = openroad -exit -no_init -threads $(ECO_THREADS)
ECO_HCLK_CHAIN := $(shell sed -n 's/^export SCAN_HCLK_CHAIN *= *//p' flow/place.mk)

.PHONY: eco-synth eco-patch eco-check eco-check-bad eco-route eco-final

# synthesis of the patched copy, also the netlist that the ECO's equivalence check compares with
# The flow's own rules alone synthesize it, since this file's rule for the same database would call itself. The
# synthesis stamp reruns it only when the patched sources change, and the database keeps its date otherwise.
eco-synth: $(ECO_SYNTH)/1_synth.odb

$(ECO_SYNTH)/1_synth.odb: FORCE | eco-source
	$(MAKE) --no-print-directory -f flow/flow.mk synth PNR_DIR=$(ECO_PNR) PNR_DESIGN_JSON=build/eco/design.json PNR_THREADS=$(ECO_THREADS)
	mkdir -p build/eco/synth
	cp -p $(ECO_SYNTH)/1_2_yosys.v build/eco/synth/1_2_yosys.v

# connections of release 1.0's synthesized and final databases and of the patched synthesis
$(ECO_WORK)/dump/release_synth.txt: $(ECO_RELEASE)/1_synth.odb
$(ECO_WORK)/dump/release_final.txt: $(ECO_RELEASE)/6_final.odb $(ECO_RELEASE)/6_final.gds
$(ECO_WORK)/dump/eco_synth.txt: $(ECO_SYNTH)/1_synth.odb
$(ECO_WORK)/dump/patched.txt: $(ECO_WORK)/patched/6_final.odb
$(ECO_WORK)/dump/%.txt: eco/dump.tcl
	mkdir -p $(@D)
	DUMP_ODB=$(filter %.odb,$^) DUMP_FILE=$@ $(ECO_OPENROAD) eco/dump.tcl > $(@:.txt=.log) 2>&1

# registers whose next state changed, proved against release 1.0's synthesis
$(ECO_WORK)/cones/changes.txt: $(ECO_WORK)/dump/release_synth.txt $(ECO_WORK)/dump/eco_synth.txt eco/cones.py
	mkdir -p $(@D)
	$(ECO_CONES) changed $(ECO_WORK)/dump/release_synth.txt $(ECO_WORK)/dump/eco_synth.txt $@ | tee $(@D)/changes.log

# their cones, cut where the database already has a net proved equal
$(ECO_WORK)/cones/plan.txt: $(ECO_WORK)/dump/eco_synth.txt $(ECO_WORK)/dump/release_final.txt $(ECO_WORK)/cones/changes.txt
	$(ECO_CONES) plan $^ $@ | tee $(@D)/plan.log

# the patch, on a copy of release 1.0's final database
eco-patch: $(ECO_WORK)/patched/6_final.odb

$(ECO_WORK)/patched/6_final.odb: $(ECO_WORK)/cones/plan.txt eco/patch.tcl
	mkdir -p $(@D)
	cp $(ECO_RELEASE)/6_final.odb $(@D)/release_6_final.odb
	ECO_BASE_ODB=$(@D)/release_6_final.odb ECO_PLAN=$< ECO_ODB=$@ ECO_VERILOG=$(@D)/6_final.v \
	ECO_REMOVED=$(@D)/removed.txt ECO_PLACED=$(@D)/placed.txt ECO_ROOM_UM=1.0 ECO_MAX_DISPLACEMENT_UM=20 \
	ECO_SCAN_CHAINS_IN=$(ECO_RELEASE)/scan_chains.txt ECO_SCAN_CHAINS=$(@D)/scan_chains.txt \
	SCAN_HCLK_CHAIN=$(ECO_HCLK_CHAIN) $(ECO_OPENROAD) eco/patch.tcl > $(@D)/patch.log 2>&1 || { tail -30 $(@D)/patch.log; exit 1; }
	grep '^patch' $(@D)/patch.log

# the patched logic against the patched synthesis, the cell functions that the proofs rest on, what the patch
# changed in the database, and a shift through every chain
eco-check: $(ECO_WORK)/patched/nets.txt $(ECO_WORK)/dump/patched.txt $(ECO_WORK)/dump/eco_synth.txt $(ECO_WORK)/dump/release_final.txt $(ECO_WORK)/dump/release_synth.txt
	$(ECO_CONES) prove $(ECO_WORK)/dump/eco_synth.txt $(ECO_WORK)/dump/patched.txt $(ECO_WORK)/cones/changes.txt $(ECO_WORK)/patched/equivalence | tee $(ECO_WORK)/patched/equivalence.log
	$(ECO_CONES) cells $(ECO_WORK)/patched/cells $(ECO_WORK)/dump/release_synth.txt $(ECO_WORK)/dump/eco_synth.txt $(ECO_WORK)/dump/patched.txt
	cat $(ECO_WORK)/patched/compare.log
	SCAN_RESULTS=$(ECO_WORK)/patched SCAN_ODB=$(ECO_WORK)/patched/6_final.odb SCAN_OUT=$(ECO_WORK)/scan scripts/scan_shift.sh

# the proof on known faults: one input moved in a copy of the patched database, in the cone of a parity register
# (tests/cases/eco/parity) and of an SRAM write-data bit (tests/cases/eco/write_data), two of the points that the
# sign-off check leaves undecided, and release 1.0's database, on which the proof must name exactly the registers
# of the change list. The target has no prerequisites, so that it reads the ECO's databases and dumps as they are
# and never starts a stage of the ECO again.
ECO_BAD := $(ECO_WORK)/bad
ECO_BAD_INPUTS := $(ECO_WORK)/patched/6_final.odb $(ECO_WORK)/dump/eco_synth.txt $(ECO_WORK)/dump/release_final.txt \
	$(ECO_WORK)/cones/changes.txt $(ECO_PNR)/platform/asap7

# a copy of the patched database with the case's pin moved, and its dump
define eco_bad_database
	mkdir -p $(ECO_BAD)/$(1)
	ECO_PATCHED=$(ECO_WORK)/patched/6_final.odb ECO_BAD_ODB=$(ECO_BAD)/$(1)/6_final.odb \
	  $(ECO_OPENROAD) tests/cases/eco/$(1)/move_pin.tcl > $(ECO_BAD)/$(1)/move_pin.log 2>&1 || { tail -5 $(ECO_BAD)/$(1)/move_pin.log; exit 1; }
	grep '^move_pin' $(ECO_BAD)/$(1)/move_pin.log
	DUMP_ODB=$(ECO_BAD)/$(1)/6_final.odb DUMP_FILE=$(ECO_BAD)/$(1)/dump.txt $(ECO_OPENROAD) eco/dump.tcl > $(ECO_BAD)/$(1)/dump.log 2>&1
endef

# The proof must fail, print only lines of its own forms, and report the expected lines and no others.
define eco_bad_proof
	if $(ECO_CONES) prove $(2) $(3) $(ECO_WORK)/cones/changes.txt $(ECO_BAD)/$(1)/equivalence > $(ECO_BAD)/$(1)/check.log 2>&1; then \
	  cat $(ECO_BAD)/$(1)/check.log; echo "not caught: the proof passed"; exit 1; fi
	if grep -vE '^(prove: (miter of |fraig leaves |[0-9]+ of [0-9]+ endpoints equal$$|.* only in )|  differs: )' $(ECO_BAD)/$(1)/check.log; then \
	  echo "not read: the lines above of $(ECO_BAD)/$(1)/check.log"; exit 1; fi
	sed -n 's/^ *//; /^prove: [0-9]* of [0-9]* endpoints equal$$/p; /^differs: /p; / only in /p' $(ECO_BAD)/$(1)/check.log > $(ECO_BAD)/$(1)/report.txt
	cat $(ECO_BAD)/$(1)/report.txt
	while read -r expected; do grep -qxF -- "$$expected" $(ECO_BAD)/$(1)/report.txt || { echo "not caught: $$expected"; exit 1; }; done < $(4)
	grep -E '^differs: | only in ' $(ECO_BAD)/$(1)/report.txt | \
	  while read -r reported; do grep -qxF -- "$$reported" $(4) || { echo "not expected: $$reported"; exit 1; }; done
endef

eco-check-bad:
	for input in $(ECO_BAD_INPUTS); do [ -e $$input ] || { echo "eco-check-bad: $$input is missing"; exit 1; }; done
	rm -rf $(ECO_BAD)
	$(call eco_bad_database,parity)
	$(call eco_bad_proof,parity,$(ECO_WORK)/dump/eco_synth.txt,$(ECO_BAD)/parity/dump.txt,tests/cases/eco/parity/expected.txt)
	$(call eco_bad_database,write_data)
	$(call eco_bad_proof,write_data,$(ECO_WORK)/dump/eco_synth.txt,$(ECO_BAD)/write_data/dump.txt,tests/cases/eco/write_data/expected.txt)
	mkdir -p $(ECO_BAD)/release
	sed -n -e 's|^changed \(.*\)|differs: \1|p' -e 's|^new \(.*\)|prove: \1 only in $(ECO_WORK)/dump/eco_synth.txt|p' \
	  -e 's|^removed \(.*\)|prove: \1 only in $(ECO_WORK)/dump/release_final.txt|p' $(ECO_WORK)/cones/changes.txt > $(ECO_BAD)/release/expected.txt
	[ -s $(ECO_BAD)/release/expected.txt ]
	$(call eco_bad_proof,release,$(ECO_WORK)/dump/eco_synth.txt,$(ECO_WORK)/dump/release_final.txt,$(ECO_BAD)/release/expected.txt)

# what the patch changed in the database, and the nets that the route takes
$(ECO_WORK)/patched/nets.txt: $(ECO_WORK)/dump/release_final.txt $(ECO_WORK)/dump/patched.txt eco/cones.py
	$(ECO_CONES) compare $(ECO_WORK)/dump/release_final.txt $(ECO_WORK)/dump/patched.txt $@ | tee $(@D)/compare.log

# the new and changed nets, routed in a window around each group of new cells and written back, every other
# wire kept; the cells of the 0.9 ps hold path at FF (eco/hold_path_cells.txt) are kept clear. The register block
# and u_update1 are routed from the patched block side by side, u_update0 on the register block's result, and
# the wires that u_update1's window rerouted are copied in last.
eco-route: $(ECO_WORK)/routed/rerouted.odb

ECO_ROUTE = ECO_LEGALIZE=0 ECO_KEEP_CLEAR=eco/hold_path_cells.txt ECO_KEEP_CLEAR_UM=1 $(ECO_OPENROAD) flow/route_local.tcl
ECO_ROUTE_SCRIPTS := eco/route_lists.tcl flow/route_local.tcl flow/wires.tcl eco/merge_wires.tcl

$(ECO_WORK)/routed/update1.odb: $(ECO_WORK)/patched/6_final.odb $(ECO_WORK)/patched/nets.txt $(ECO_ROUTE_SCRIPTS)
	mkdir -p $(@D) $(ECO_WORK)/route_lists
	ECO_DB=$< ECO_PLACED=$(ECO_WORK)/patched/placed.txt ECO_NETS=$(ECO_WORK)/patched/nets.txt ECO_LISTS=$(ECO_WORK)/route_lists \
	  $(ECO_OPENROAD) eco/route_lists.tcl
	{ ECO_DB=$< ECO_LIST=$(ECO_WORK)/route_lists/update1.txt ECO_RESULT=$(@D)/update1_alone.odb \
	    ECO_REROUTED=$(@D)/update1_nets.txt $(ECO_ROUTE) > $(@D)/update1_alone.log 2>&1; echo $$? > $(@D)/update1_alone.status; } & \
	ECO_DB=$< ECO_LIST=$(ECO_WORK)/route_lists/regs.txt ECO_RESULT=$(@D)/regs.odb $(ECO_ROUTE) > $(@D)/regs.log 2>&1 || \
	  { tail -20 $(@D)/regs.log; wait; exit 1; }; \
	ECO_DB=$(@D)/regs.odb ECO_LIST=$(ECO_WORK)/route_lists/update0.txt ECO_RESULT=$(@D)/update0.odb $(ECO_ROUTE) > $(@D)/update0.log 2>&1 || \
	  { tail -20 $(@D)/update0.log; wait; exit 1; }; \
	wait; \
	[ "$$(cat $(@D)/update1_alone.status)" = 0 ] || { tail -20 $(@D)/update1_alone.log; exit 1; }
	grep -h '^route_local' $(@D)/regs.log $(@D)/update1_alone.log $(@D)/update0.log | grep -v '^route_local: new '
	ECO_DB=$(@D)/update0.odb ECO_FROM=$(@D)/update1_alone.odb ECO_NETS=$(@D)/update1_nets.txt ECO_RESULT=$@ \
	  $(ECO_OPENROAD) eco/merge_wires.tcl > $(@D)/update1.log 2>&1 || { tail -20 $(@D)/update1.log; exit 1; }
	grep '^merge_wires' $(@D)/update1.log

# The window routes end without a violation by the router's count, but run 22's sign-off found one corner
# spacing on M2 between a moved net and a held one beside the same cell's pins. The nets of
# eco/reroute_nets.txt are routed again together in a window of their own.
$(ECO_WORK)/routed/rerouted.odb: $(ECO_WORK)/routed/update1.odb eco/reroute_nets.txt $(ECO_ROUTE_SCRIPTS)
	sed 's/^/net /' eco/reroute_nets.txt > $(@D)/reroute.txt
	ECO_DB=$< ECO_LIST=$(@D)/reroute.txt ECO_RESULT=$@ $(ECO_ROUTE) > $(@D)/rerouted.log 2>&1 || \
	  { tail -20 $(@D)/rerouted.log; exit 1; }
	grep '^route_local' $(@D)/rerouted.log

# release 1.0's in-place repair and its extraction on the routed ECO, then its final report and GDS
# Release 1.0's repair stage stops on a clock buffer that is already at the end of the threshold order, which the
# ECO's block reaches and release 1.0's did not, so the ECO runs a copy of it with eco/repair.patch applied.
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PNR_CONFIG) WORK_HOME=$(PNR_DIR) PNR_DIR=$(PNR_DIR) \
	FLOW_VARIANT=eco DESIGN_JSON=$(abspath $(PNR_DESIGN_JSON)) NUM_CORES=$(ECO_THREADS) DONT_USE_CELLS="$(PNR_DONT_USE)"

eco-final: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(ECO_WORK)/routed/rerouted.odb eco/repair.patch
	mkdir -p $(ECO_RESULTS) $(PNR_DIR)/logs/asap7/snoop_filter/eco $(PNR_DIR)/reports/asap7/snoop_filter/eco
	cp $< $(ECO_RESULTS)/5_route.odb
	cp $(ECO_RELEASE)/5_route.sdc $(ECO_RELEASE)/flow.sdc $(ECO_RESULTS)/
	cp $(ECO_RELEASE)/pin_order.txt $(ECO_RESULTS)/pin_order.txt
	cp $(ECO_WORK)/patched/scan_chains.txt $(ECO_RESULTS)/scan_chains.txt
	cp flow/eco.tcl $(ECO_WORK)/repair.tcl
	cp flow/net_names.tcl $(ECO_WORK)/net_names.tcl
	patch -s --no-backup-if-mismatch $(ECO_WORK)/repair.tcl < eco/repair.patch
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_4_extract_before EXTRACT_ODB=5_route.odb EXTRACT_NAME=5_4_eco_before
	$(ECO_ORFS) run RUN_SCRIPT=$(ECO_WORK)/repair.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_4_extract_after EXTRACT_ODB=5_4_eco.odb EXTRACT_NAME=5_4_eco_after
	cp $(ECO_RESULTS)/5_4_eco.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/5_4_eco.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_ORFS) do-6_final.sdc do-6_report do-gds
	touch $@ $(ECO_RESULTS)/6_final.odb
