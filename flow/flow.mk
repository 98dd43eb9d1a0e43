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
cts_files = $(FLOW_RESULTS)/3_place.odb $(FLOW_SDC_FILES) flow/pre_cts.tcl flow/post_cts.tcl
cts_sections = design corners clock.tree
route_files = $(FLOW_RESULTS)/4_cts.odb flow/pre_route.tcl flow/scan_enable_tree.tcl
route_sections = design corners clock.tree routing
final_files = $(FLOW_RESULTS)/5_route.odb flow/final_rc.tcl
final_sections = design corners routing

.PHONY: synth floorplan place cts route final flow-force
flow-force:

$(FLOW_STAMPS)/%.sum: flow-force
	@mkdir -p $(@D)
	@{ sha256sum $($*_files); echo '$(FLOW_DONT_USE)'; \
	  for section in $($*_sections); do sed -n "/^# $$section\$$/,/^\$$/p" flow/config.mk; done; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $* changed"; fi

$(FLOW_STAMPS)/floorplan.sum: $(FLOW_RESULTS)/1_synth.odb
$(FLOW_STAMPS)/place.sum: $(FLOW_RESULTS)/2_floorplan.odb
$(FLOW_STAMPS)/cts.sum: $(FLOW_RESULTS)/3_place.odb
$(FLOW_STAMPS)/route.sum: $(FLOW_RESULTS)/4_cts.odb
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

cts: $(FLOW_RESULTS)/4_cts.odb
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts.sum
	$(FLOW_ORFS) do-cts

route: $(FLOW_RESULTS)/5_route.odb
$(FLOW_RESULTS)/5_route.odb: $(FLOW_STAMPS)/route.sum
	$(FLOW_ORFS) do-route

final: $(FLOW_RESULTS)/6_final.odb
$(FLOW_RESULTS)/6_final.odb: $(FLOW_STAMPS)/final.sum
	$(FLOW_ORFS) do-finish do-gds
