FLOW_HOME ?= /opt/orfs/flow
PNR_DIR := $(CURDIR)/build/pnr
PNR_CONFIG := $(CURDIR)/flow/config.mk
PNR_VARIANT ?= base
PNR_RESULTS := $(PNR_DIR)/results/asap7/snoop_filter/$(PNR_VARIANT)
PNR_LOGS := $(PNR_DIR)/logs/asap7/snoop_filter/$(PNR_VARIANT)
PNR_REPORTS := $(PNR_DIR)/reports/asap7/snoop_filter/$(PNR_VARIANT)
PNR_STAMPS := $(PNR_DIR)/stamps/$(PNR_VARIANT)
PNR_PLATFORM := $(PNR_DIR)/platform/asap7
PNR_THREADS ?= 12

# the platform sets DONT_USE_CELLS itself, so the block's list goes on the command line
PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PNR_CONFIG) WORK_HOME=$(PNR_DIR) PNR_DIR=$(PNR_DIR) FLOW_VARIANT=$(PNR_VARIANT) \
	DESIGN_JSON=$(abspath $(PNR_DESIGN_JSON)) NUM_CORES=$(PNR_THREADS) DONT_USE_CELLS="$(PNR_DONT_USE)" $(PNR_OVERRIDES)

PNR_DESIGN_JSON ?= design.json
# constraints of the speed grade, NAME.func.sdc and NAME.shift.sdc
PNR_CONSTRAINTS ?= constraints/snoop_filter
PNR_RTL = $(shell python3 flow/design_files.py $(PNR_DESIGN_JSON) 2>/dev/null)
PNR_SYNTH_INPUTS = $(PNR_CONFIG) flow/synth.mk flow/design_files.py $(PNR_RTL)
PNR_FLOORPLAN_INPUTS = $(PNR_CONFIG) flow/floorplan.mk $(PNR_CONSTRAINTS).func.sdc constraints/snoop_filter.flow.sdc flow/pin_order.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/pdn.tcl flow/layer_rc.tcl
PNR_PLACE_INPUTS = $(PNR_CONFIG) flow/place.mk flow/post_global_place.tcl flow/ring_columns.tcl flow/scan_stitch.tcl flow/scan_port_buffers.tcl flow/supply_connect.tcl flow/layer_rc.tcl
# settings of the tree stage and later that a variant keeps apart from its configuration
PNR_LATE_SETTINGS ?=
PNR_CTS_INPUTS = $(PNR_CONFIG) $(PNR_LATE_SETTINGS) flow/cts.mk flow/pre_cts.tcl flow/post_cts.tcl $(PNR_CONSTRAINTS).func.sdc constraints/snoop_filter.flow.sdc flow/layer_rc.tcl
PNR_ROUTE_INPUTS = $(PNR_CONFIG) $(PNR_LATE_SETTINGS) flow/route.mk flow/pre_global_route.tcl flow/ring_out_chains.tcl flow/clock_leaf_split.tcl flow/post_global_route.tcl flow/layer_rc.tcl
PNR_ECO_INPUTS = $(PNR_CONFIG) $(PNR_LATE_SETTINGS) flow/eco.mk flow/eco.tcl flow/eco_local.tcl flow/route_local.tcl flow/wires.tcl flow/extract.tcl flow/net_names.tcl $(PNR_CONSTRAINTS).func.sdc constraints/snoop_filter.flow.sdc flow/layer_rc.tcl
PNR_FINAL_INPUTS = $(PNR_CONFIG) $(PNR_LATE_SETTINGS) flow/route.mk flow/layer_rc.tcl

.PHONY: setup synth floorplan place global-place cts global-route route eco eco-local final handoff ci-place ci-floorplan ci-check-func ci-check-shift ci-check-grid ci-check-floorplan check-floorplan check-floorplan-bad grade-paths trial-route placement-image floorplan-image layout-image pnr-clean FORCE

# a stage reruns only when the checksum of its inputs changes, because the stamp is rewritten only then
# (contents only, so that a checkout in another folder reuses the results)
define pnr_stamp
$(PNR_STAMPS)/$(1).sum: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) | cut -d' ' -f1; echo '$(PNR_RTL) $(PNR_DONT_USE) $(PNR_OVERRIDES)$(if $(3), $(3))'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# kit copy
setup: $(PNR_PLATFORM)/config.mk

$(PNR_PLATFORM)/config.mk:
	rm -rf $(PNR_PLATFORM)
	mkdir -p $(dir $(PNR_PLATFORM))
	cp -a $(FLOW_HOME)/platforms/asap7 $(PNR_PLATFORM)
	find $(PNR_PLATFORM) -name '*fakeram7_256x256*' -print -delete
	! grep -rIl fakeram7_256x256 $(PNR_PLATFORM)

# synthesis
$(eval $(call pnr_stamp,synth,$(PNR_SYNTH_INPUTS)))

synth: $(PNR_RESULTS)/1_synth.odb

$(PNR_RESULTS)/1_synth.odb: $(PNR_STAMPS)/synth.sum | $(PNR_PLATFORM)/config.mk
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

# floorplan, macros, taps, power grid, pins and scan flops
$(eval $(call pnr_stamp,floorplan,$(PNR_FLOORPLAN_INPUTS) $(PNR_RESULTS)/1_2_yosys.v))

floorplan: $(PNR_RESULTS)/2_floorplan.odb

$(PNR_STAMPS)/floorplan.sum: $(PNR_RESULTS)/1_synth.odb

$(PNR_RESULTS)/2_floorplan.odb: $(PNR_STAMPS)/floorplan.sum
	cat $(PNR_CONSTRAINTS).func.sdc constraints/snoop_filter.flow.sdc > $(PNR_RESULTS)/flow.sdc
	cp $(PNR_RESULTS)/flow.sdc $(PNR_RESULTS)/1_synth.sdc
	$(ORFS) do-floorplan
	touch $@

# global placement with scan stitching, repair and legalization
$(eval $(call pnr_stamp,place,$(PNR_PLACE_INPUTS) $(PNR_RESULTS)/2_floorplan.odb))

place: $(PNR_RESULTS)/3_place.odb

$(PNR_STAMPS)/place.sum: $(PNR_RESULTS)/2_floorplan.odb

$(PNR_RESULTS)/3_place.odb: $(PNR_STAMPS)/place.sum
	$(ORFS) do-place
	touch $@

# global placement alone, with scan stitching, for CI
$(eval $(call pnr_stamp,global_place,$(PNR_PLACE_INPUTS) $(PNR_RESULTS)/2_floorplan.odb))

global-place: $(PNR_RESULTS)/3_3_place_gp.odb

$(PNR_STAMPS)/global_place.sum: $(PNR_RESULTS)/2_floorplan.odb

# every pin is placed by pin_order.tcl, so the two steps before global placement would only copy the floorplan
$(PNR_RESULTS)/3_3_place_gp.odb: $(PNR_STAMPS)/global_place.sum
	cp $(PNR_RESULTS)/2_floorplan.odb $(PNR_RESULTS)/3_2_place_iop.odb
	$(ORFS) do-3_3_place_gp
	touch $@

# clock tree with setup and hold repair
$(eval $(call pnr_stamp,cts,$(PNR_CTS_INPUTS) $(PNR_RESULTS)/3_place.odb))

cts: $(PNR_RESULTS)/4_cts.odb

$(PNR_STAMPS)/cts.sum: $(PNR_RESULTS)/3_place.odb

$(PNR_RESULTS)/4_cts.odb: $(PNR_STAMPS)/cts.sum
	$(ORFS) do-cts
	touch $@

# global route, detailed route and filler cells
$(eval $(call pnr_stamp,route,$(PNR_ROUTE_INPUTS) $(PNR_RESULTS)/4_cts.odb))

route: $(PNR_RESULTS)/5_route.odb

$(PNR_STAMPS)/route.sum: $(PNR_RESULTS)/4_cts.odb

# the global route and its repair alone, to judge a run before the detailed route
global-route: $(PNR_RESULTS)/5_1_grt.odb

$(PNR_RESULTS)/5_1_grt.odb: $(PNR_STAMPS)/route.sum
	$(ORFS) do-grt
	touch $@

$(PNR_RESULTS)/5_route.odb: $(PNR_RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# timing repair on the extracted routed block, in place by default (flow/eco.mk), with an extraction after it
ECO_REPAIR ?= 1
export ECO_SRAM_NETS_REROUTE ?= 0
# a second repair on the first one's extracted result, by the mode given (2 inserts cells and routes what they touch)
ECO_SECOND_REPAIR ?= 0
# the local repair with new cells and windowed routes (flow/eco_local.tcl), 0 to leave it out
ECO_LOCAL ?= 1
$(eval $(call pnr_stamp,eco,$(PNR_ECO_INPUTS) $(PNR_RESULTS)/5_route.odb,ECO_REPAIR=$(ECO_REPAIR) ECO_SRAM_NETS_REROUTE=$(ECO_SRAM_NETS_REROUTE)$(if $(filter-out 0,$(ECO_SECOND_REPAIR)), ECO_SECOND_REPAIR=$(ECO_SECOND_REPAIR)) ECO_LOCAL=$(ECO_LOCAL)))

eco: $(PNR_RESULTS)/5_4_eco.odb

$(PNR_STAMPS)/eco.sum: $(PNR_RESULTS)/5_route.odb

$(PNR_RESULTS)/5_4_eco.odb: $(PNR_STAMPS)/eco.sum
	$(call PNR_RUN,flow/extract.tcl,5_4_extract_before) EXTRACT_ODB=5_route.odb EXTRACT_NAME=5_4_eco_before
	$(call PNR_RUN,flow/eco.tcl,5_4_eco)
	if [ "$(ECO_REPAIR)" != 0 ]; then $(call PNR_RUN,flow/extract.tcl,5_4_extract_after) EXTRACT_ODB=5_4_eco.odb EXTRACT_NAME=5_4_eco_after; fi
	if [ "$(ECO_SECOND_REPAIR)" != 0 ]; then \
	  $(call PNR_RUN,flow/eco.tcl,5_4_eco_second) ECO_REPAIR=$(ECO_SECOND_REPAIR) ECO_FROM=5_4_eco ECO_SPEF=5_4_eco_after.spef && \
	  $(call PNR_RUN,flow/extract.tcl,5_4_extract_second) EXTRACT_ODB=5_4_eco.odb EXTRACT_NAME=5_4_eco_second; \
	fi
	if [ "$(ECO_LOCAL)" != 0 ]; then $(MAKE) --no-print-directory eco-local; fi
	touch $@

# the local repair on the in-place repair's result: new and resized cells, each group of their nets routed in a
# window of its own on the routed block, and an extraction of the result
eco-local:
	$(call PNR_RUN,flow/eco_local.tcl,5_4_eco_local) ECO_FROM=5_4_eco ECO_SPEF=5_4_eco_after.spef
	from=$(PNR_RESULTS)/5_4_eco_local_placed.odb; index=0; \
	for list in $$(cat $(PNR_RESULTS)/5_4_eco_local.lists); do \
	  index=$$((index + 1)); \
	  $(call PNR_RUN,flow/route_local.tcl,5_4_eco_local_route_$$index) ECO_DB=$$from ECO_LIST=$$list \
	    ECO_RESULT=$(PNR_RESULTS)/5_4_eco_local_route_$$index.odb || exit 1; \
	  from=$(PNR_RESULTS)/5_4_eco_local_route_$$index.odb; \
	done; \
	cp $$from $(PNR_RESULTS)/5_4_eco.odb
	$(call PNR_RUN,flow/extract.tcl,5_4_extract_local) EXTRACT_ODB=5_4_eco.odb EXTRACT_NAME=5_4_eco_local

# extraction, final report and GDS of the repaired block
$(eval $(call pnr_stamp,final,$(PNR_FINAL_INPUTS) $(PNR_RESULTS)/5_4_eco.odb))

final: $(PNR_RESULTS)/6_final.gds

$(PNR_STAMPS)/final.sum: $(PNR_RESULTS)/5_4_eco.odb

$(PNR_RESULTS)/6_final.gds: $(PNR_STAMPS)/final.sum
	cp $(PNR_RESULTS)/5_4_eco.odb $(PNR_RESULTS)/6_1_fill.odb
	cp $(PNR_RESULTS)/5_4_eco.sdc $(PNR_RESULTS)/6_1_fill.sdc
	$(ORFS) do-6_final.sdc do-6_report do-gds
	touch $@ $(PNR_RESULTS)/6_final.odb

# hand-off views: GDS, abstract, late and early Liberty for each corner, netlist, parasitics, constraints for each
# mode and corner, pin order and chains
HANDOFF_DIR := $(PNR_DIR)/handoff/$(PNR_VARIANT)
HANDOFF_SRAM_LIB := $(PNR_PLATFORM)/lib/NLDM/fakeram_256x128.lib
HANDOFF_LIBERTY := $(PNR_RESULTS)/handoff_liberty
# the output load of constraints/snoop_filter.func.sdc, and a heavier one for the growth of the output delays
HANDOFF_LOAD := 4
HANDOFF_SLOPE_LOAD := 24

# The kit's clock gates pass their clock only under 'when ENA or SE', which OpenSTA reads as no edge at all while
# scan_en holds SE at 1, so shift would lose the gated registers from the mean clock arrival. The copies drop
# that condition from the clock arcs alone, ten in each file.
ICG_ARC_CONDITION := awk '/timing_type : combinational/ { typed = 1; print; next } \
	typed && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { typed = 0; dropped++; next } { typed = 0; print } \
	END { if (dropped != 10) { print "handoff: " dropped " clock gate arcs found, not 10" > "/dev/stderr"; exit 1 } }'

# The ECO's final database is made by eco/eco.mk, which names itself no database to build from here.
HANDOFF_FROM ?= $(PNR_RESULTS)/6_final.gds

handoff: $(HANDOFF_FROM)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR) $(PNR_LOGS)
	rm -rf $(HANDOFF_LIBERTY) && mkdir -p $(HANDOFF_LIBERTY)
	for library in $(PNR_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_*_nldm_220123.lib; do \
	  $(ICG_ARC_CONDITION) $$library > $(HANDOFF_LIBERTY)/$$(basename $$library) || exit 1; \
	done
	for corner in slow fast; do \
	  $(call PNR_RUN,flow/handoff.tcl,handoff_$$corner) CORNERS=$$corner HANDOFF_DIR=$(HANDOFF_DIR) \
	    HANDOFF_SDC=$(CURDIR)/$(PNR_CONSTRAINTS).func.sdc HANDOFF_SLOPE_LOAD=$(HANDOFF_SLOPE_LOAD) || exit 1; \
	  HANDOFF_MODEL=$(PNR_RESULTS)/handoff_nominal_$$corner.lib HANDOFF_SRAM_LIB=$(HANDOFF_SRAM_LIB) \
	    HANDOFF_TOP=$(PNR_RESULTS)/handoff_top.v HANDOFF_SDC=$(CURDIR)/$(PNR_CONSTRAINTS).func.sdc \
	    HANDOFF_PORTS=$(PNR_RESULTS)/handoff_ports.txt HANDOFF_FIGURES=$(PNR_RESULTS)/handoff_model_$$corner.txt \
	    HANDOFF_SLOPE_LOAD=$(HANDOFF_SLOPE_LOAD) HANDOFF_SLOPE_FIGURES=$(PNR_RESULTS)/handoff_model_$${corner}_slope.txt \
	    sta -no_init -no_splash -exit flow/handoff_model.tcl > $(PNR_LOGS)/handoff_model_$$corner.log 2>&1 || \
	    { tail -20 $(PNR_LOGS)/handoff_model_$$corner.log; exit 1; }; \
	  grep '^handoff' $(PNR_LOGS)/handoff_model_$$corner.log; \
	  tclsh flow/handoff_correct.tcl $$corner $(PNR_RESULTS)/handoff_nominal_$$corner.lib \
	    $(PNR_RESULTS)/handoff_block_$$corner.txt $(PNR_RESULTS)/handoff_model_$$corner.txt \
	    $(HANDOFF_DIR)/snoop_filter_$${corner}_late.lib $(HANDOFF_DIR)/snoop_filter_$${corner}_early.lib \
	    $(PNR_RESULTS)/handoff_corrections_$$corner.txt $(HANDOFF_LOAD) \
	    $(PNR_RESULTS)/handoff_block_$${corner}_slope.txt $(PNR_RESULTS)/handoff_model_$${corner}_slope.txt || exit 1; \
	  for mode in func shift; do \
	    $(call PNR_RUN,flow/handoff_sdc.tcl,handoff_sdc_$${mode}_$$corner) CORNERS=$$corner HANDOFF_MODE=$$mode \
	      HANDOFF_SOURCE=$(CURDIR)/$(PNR_CONSTRAINTS).$$mode.sdc HANDOFF_DIR=$(HANDOFF_DIR) \
	      HANDOFF_LIBERTY=$(HANDOFF_LIBERTY) || exit 1; \
	  done; \
	done
	cp $(PNR_RESULTS)/6_final.gds $(HANDOFF_DIR)/snoop_filter.gds
	cp $(PNR_RESULTS)/6_final.v $(HANDOFF_DIR)/snoop_filter.v
	cp $(PNR_RESULTS)/6_final.spef $(HANDOFF_DIR)/snoop_filter.spef
	cp $(PNR_RESULTS)/pin_order.txt $(PNR_RESULTS)/scan_chains.txt $(HANDOFF_DIR)/
	ls -l $(HANDOFF_DIR)

pnr-clean:
	rm -rf $(PNR_RESULTS) $(PNR_LOGS) $(PNR_REPORTS) $(PNR_DIR)/objects/asap7/snoop_filter/$(PNR_VARIANT) $(PNR_STAMPS)

# checks of the placed block
PNR_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2)

check-floorplan: $(PNR_RESULTS)/3_place.odb
	$(call PNR_RUN,scripts/check_floorplan.tcl,check_floorplan) CHECK_RESULTS=$(PNR_RESULTS)

# the check must fail on a database and netlist with known faults, and name each of them
PNR_BAD := $(PNR_DIR)/bad_floorplan
check-floorplan-bad: $(PNR_RESULTS)/3_place.odb
	rm -rf $(PNR_BAD) && mkdir -p $(PNR_BAD)
	ln -s $(PNR_RESULTS)/2_floorplan.odb $(PNR_BAD)/2_floorplan.odb
	cp tests/cases/floorplan/withdrawn.v $(PNR_BAD)/
	$(call PNR_RUN,tests/cases/floorplan/bad_floorplan.tcl,bad_floorplan) CHECK_RESULTS=$(PNR_RESULTS) CHECK_BAD=$(PNR_BAD)/3_place.odb
	! $(call PNR_RUN,scripts/check_floorplan.tcl,check_floorplan_bad) CHECK_RESULTS=$(PNR_BAD) \
		CHECK_SETTINGS="flow/config.mk flow/floorplan.mk flow/place.mk tests/cases/floorplan/settings.mk" > $(PNR_BAD)/check.log 2>&1
	grep '^MISS' $(PNR_BAD)/check.log
	while read -r expected; do grep -qF -- "$$expected" $(PNR_BAD)/check.log || { echo "not caught: $$expected"; exit 1; }; done < tests/cases/floorplan/expected.txt
	! $(call PNR_RUN,flow/ci_checks.tcl,ci_func_bad) RESULTS_DIR=$(PNR_BAD) CI_MODE=func CI_DATABASE=3_place.odb \
		CI_SDC=$(CURDIR)/constraints/snoop_filter.func.sdc > $(PNR_BAD)/ci_func.log 2>&1
	grep -F 'FAIL macro' $(PNR_BAD)/ci_func.log

# CI: the flow through global placement, on a variant of its own and eight threads.
# Its checks read constraints, macros and supplies rather than slack, so the placer's timing and routability passes are left out.
CI_VARIANT := ci
CI_FLOW = $(MAKE) --no-print-directory PNR_VARIANT=$(CI_VARIANT) PNR_THREADS=8 \
	PNR_OVERRIDES="GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0"

# the database that the early sign-off reads
PLACED_ODB := $(PNR_DIR)/results/asap7/snoop_filter/$(CI_VARIANT)/3_3_place_gp.odb

ci-place:
	$(CI_FLOW) global-place
	$(CI_FLOW) -j3 ci-check-func ci-check-shift ci-check-grid

ci-check-func ci-check-shift: ci-check-%: $(PNR_RESULTS)/3_3_place_gp.odb
	$(call PNR_RUN,flow/ci_checks.tcl,ci_$*) CI_MODE=$* CI_DATABASE=3_3_place_gp.odb CI_SDC=$(CURDIR)/$(PNR_CONSTRAINTS).$*.sdc

ci-check-grid: $(PNR_RESULTS)/3_3_place_gp.odb
	$(call PNR_RUN,flow/ci_grid.tcl,ci_grid)

ci-floorplan: ci-place
	$(CI_FLOW) ci-check-floorplan

ci-check-floorplan: $(PNR_RESULTS)/3_3_place_gp.odb
	$(call PNR_RUN,scripts/check_floorplan.tcl,check_floorplan) CHECK_RESULTS=$(PNR_RESULTS) CHECK_PLACED=$< CHECK_GLOBAL_PLACEMENT=1

# worst setup paths by group under the grade's constraints, on GRADE_ODB with GRADE_SPEF or else its global route
grade-paths:
	$(call PNR_RUN,flow/grade_paths.tcl,grade_paths) CORNERS=slow GRADE_SDC=$(CURDIR)/$(PNR_CONSTRAINTS).func.sdc \
	  GRADE_REPORT=$(PNR_REPORTS)/grade_paths.rpt

# global route of the placed block, for its congestion map only
trial-route: $(PNR_RESULTS)/3_place.odb
	$(call PNR_RUN,flow/trial_route.tcl,trial_route)

# picture of the routed block from its GDS, for the run records and the README
layout-image: $(PNR_RESULTS)/6_final.gds
	IMAGE_GDS=$< IMAGE_PNG=$(PNR_REPORTS)/layout.png klayout -zz -r flow/layout_image.py

# picture of the placed block, flops coloured by unit, for the run records
placement-image: $(PNR_RESULTS)/3_place.odb
	$(call PNR_RUN,flow/placement_dump.tcl,placement_dump) IMAGE_DB=$(PNR_RESULTS)/3_place.odb IMAGE_DUMP=$(PNR_REPORTS)/placement.txt
	IMAGE_DUMP=$(PNR_REPORTS)/placement.txt IMAGE_PNG=$(PNR_REPORTS)/placement.png klayout -zz -r flow/placement_image.py

# the README's floorplan picture: SRAMs named, the plan's regions labelled, registers by unit, no wiring
floorplan-image: placement-image
	IMAGE_DUMP=$(PNR_REPORTS)/placement.txt IMAGE_PNG=$(PNR_REPORTS)/floorplan.png klayout -zz -r flow/floorplan_image.py
