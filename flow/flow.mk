NUM_CORES = $(THREADS)
FLOW_WORK ?= build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/lunella_rsp/base
FLOW_STAMPS = $(FLOW_WORK)/stamps
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb
FLOW_HOME ?= /opt/orfs/flow

# The platform sets its own DONT_USE_CELLS after the design's, so the list goes on the
# command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" $(if $(FLOW_RTL),VERILOG_FILES="$(FLOW_RTL)")

FLOW_RTL_FILES = $(if $(FLOW_RTL),$(FLOW_RTL),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
FLOW_SDC_FILES = constraints/clocks.tcl constraints/ports.tcl constraints/func.sdc

# stage inputs
# A stage is redone when the content of one of its files, or of its sections of config.mk
# (paragraphs under a label), changes. Its time stamps are not looked at.
synth_files = $(FLOW_RTL_FILES) flow/synth.tcl flow/report_synth.tcl
synth_sections = design synthesis macros
floorplan_files = $(FLOW_RESULTS)/1_synth.odb $(FLOW_SDC_FILES) flow/floorplan.tcl \
  flow/scan_replace.tcl flow/io_pins.tcl flow/macro_place.tcl flow/pdn.tcl
floorplan_sections = design macros corners floorplan
place_files = $(FLOW_RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/place_repair.tcl flow/report_place.tcl \
  flow/connect_supplies.tcl
place_sections = design corners placement
cts_files = $(FLOW_RESULTS)/3_place.odb $(FLOW_SDC_FILES) constraints/shift.sdc flow/clock_tree.tcl flow/shift_hold.tcl \
  flow/hold_repair.tcl
cts_sections = design corners clock.tree
grt_files = $(FLOW_RESULTS)/4_cts.odb flow/pre_route.tcl flow/scan_enable_tree.tcl flow/route_hold.tcl flow/hold_repair.tcl
grt_sections = design corners clock.tree routing
route_files = $(FLOW_RESULTS)/5_1_grt.odb
route_sections = design corners routing
final_files = $(FLOW_RESULTS)/5_route.odb flow/final_rc.tcl
final_sections = design corners routing

.PHONY: synth floorplan place cts grt route final flow-force
flow-force:

$(FLOW_STAMPS)/%.sum: flow-force
	@mkdir -p $(@D)
	@{ sha256sum $($*_files); echo '$(FLOW_DONT_USE)'; \
	  for section in $($*_sections); do sed -n "/^# $$section\$$/,/^\$$/p" flow/config.mk; done; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $* changed"; fi

$(FLOW_STAMPS)/floorplan.sum: $(FLOW_RESULTS)/1_synth.odb
$(FLOW_STAMPS)/place.sum: $(FLOW_RESULTS)/2_floorplan.odb
$(FLOW_STAMPS)/cts.sum: $(FLOW_RESULTS)/3_place.odb
$(FLOW_STAMPS)/grt.sum: $(FLOW_RESULTS)/4_cts.odb
$(FLOW_STAMPS)/route.sum: $(FLOW_RESULTS)/5_1_grt.odb
$(FLOW_STAMPS)/final.sum: $(FLOW_RESULTS)/5_route.odb

synth: $(FLOW_RESULTS)/1_synth.odb
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.sum
	$(FLOW_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(FLOW_ORFS) run RUN_SCRIPT=flow/report_synth.tcl RUN_LOG_NAME_STEM=1_report

# The SDC is copied again, because floorplan reads the copy that synthesis left.
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sum
	cp constraints/func.sdc $(FLOW_RESULTS)/1_synth.sdc
	$(FLOW_ORFS) do-floorplan

place: $(FLOW_RESULTS)/3_place.odb
$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/place.sum
	$(FLOW_ORFS) do-place
	$(FLOW_ORFS) run RUN_SCRIPT=flow/report_place.tcl RUN_LOG_NAME_STEM=3_report

# The clock tree is the project's own script in place of the ORFS stage.
cts: $(FLOW_RESULTS)/4_cts.odb
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts.sum
	$(FLOW_ORFS) run RUN_SCRIPT=flow/clock_tree.tcl RUN_LOG_NAME_STEM=4_1_cts
	$(FLOW_ORFS) run RUN_SCRIPT=flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold

# Global routing is a stage of its own, so that its timing and congestion can be read
# before the detailed route starts.
grt: $(FLOW_RESULTS)/5_1_grt.odb
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/grt.sum
	$(FLOW_ORFS) do-grt

route: $(FLOW_RESULTS)/5_route.odb
$(FLOW_RESULTS)/5_route.odb: $(FLOW_STAMPS)/route.sum
	$(FLOW_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final: $(FLOW_RESULTS)/6_final.odb
$(FLOW_RESULTS)/6_final.odb: $(FLOW_STAMPS)/final.sum
	$(FLOW_ORFS) do-finish do-gds

# eco on the routed database
# Each eco_round of the list is one session that ends in a detailed route, on the database
# of the round before it. The last round's database becomes 6_1_fill.odb of the eco variant,
# which is the input of the ORFS final stage, so its final report and GDS follow as for the
# base flow. ECO_FROM is the folder of the routed database and SDC that the ECO starts from.
# ECO_SPEF can give that database's parasitics ("slow FILE fast FILE"), which the first round
# otherwise extracts.
ECO_FROM ?= $(FLOW_RESULTS)
ECO_SPEF ?=
ECO_LIST ?= flow/eco_list.tcl
ECO_RESULTS = $(FLOW_WORK)/results/asap7/lunella_rsp/eco
ECO_ORFS = ECO_FROM=$(ECO_FROM) ECO_SPEF="$(ECO_SPEF)" ECO_LIST=$(ECO_LIST) $(FLOW_ORFS) FLOW_VARIANT=eco
eco_files = $(ECO_FROM)/6_final.odb $(ECO_FROM)/6_final.sdc $(ECO_FROM)/6_final.spef $(filter-out slow fast,$(ECO_SPEF)) $(ECO_LIST) \
  flow/eco.tcl $(FLOW_SDC_FILES) constraints/shift.sdc
eco_sections = design corners routing

.PHONY: eco
$(FLOW_STAMPS)/eco.sum: $(ECO_FROM)/6_final.odb

eco: $(ECO_RESULTS)/6_final.odb
$(ECO_RESULTS)/6_final.odb: $(FLOW_STAMPS)/eco.sum
	rm -f $(ECO_RESULTS)/6_eco_*
	rounds=$$(grep -c '^eco_round ' $(ECO_LIST)); \
	for round in $$(seq $$rounds); do \
	  ECO_ROUND=$$round $(ECO_ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_eco_$$round || exit 1; \
	done; \
	cp $(ECO_RESULTS)/6_eco_$$rounds.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_FROM)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_FROM)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report do-gds
