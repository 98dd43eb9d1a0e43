# hand-off views of the routed macro

VIEWS_DIR ?= build/views
VIEWS_FROM ?= build/flow/results/asap7/lunella_rsp/base
VIEWS_ODB := $(VIEWS_FROM)/6_final.odb
VIEWS_NAME := lunella_rsp
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_CORNERS := ss tt ff
VIEWS_MODES := func shift
VIEWS_CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/ports.tcl constraints/clocks.tcl

VIEWS_LIBERTY := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(VIEWS_NAME)_$(corner).lib)
VIEWS_SPEF := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(VIEWS_NAME)_$(corner).spef)
VIEWS_SDC := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(VIEWS_NAME)_$(mode)_$(corner).sdc))

VIEWS_OPENROAD = VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) VIEWS_NAME=$(VIEWS_NAME) \
	FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit

.PHONY: views views-sums
views: $(VIEWS_DIR)/$(VIEWS_NAME).gds $(VIEWS_DIR)/$(VIEWS_NAME).lef $(VIEWS_DIR)/$(VIEWS_NAME).v \
	$(VIEWS_LIBERTY) $(VIEWS_SPEF) $(VIEWS_SDC)
	@ls -l $^

# sizes and checksums of the views that are not rebuilt byte for byte
views-sums: $(VIEWS_DIR)/$(VIEWS_NAME).gds $(VIEWS_SPEF)
	@printf '%s\n' '==================== =========== ================================================================' \
		'file                 bytes       sha256' \
		'==================== =========== ================================================================'
	@for file in $^; do \
		printf '%-20s %-11s %s\n' $$(basename $$file) $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); \
	done
	@printf '%s\n' '==================== =========== ================================================================'

$(VIEWS_DIR)/$(VIEWS_NAME).gds: $(VIEWS_FROM)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# kit libraries of one corner
# The files are named as in the platform's configuration. A glob would read the FF
# SIMPLE_RVT library twice, because the kit ships it under two dates.
define VIEWS_LIBS_TCL
set lib_dir $$::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [string toupper $$::env(VIEWS_CORNER)]
source $$::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  read_liberty $$lib_dir/asap7sc7p5t_AO_$${vt}_$${process}_nldm_211120.lib.gz
  read_liberty $$lib_dir/asap7sc7p5t_INVBUF_$${vt}_$${process}_nldm_220122.lib.gz
  read_liberty $$lib_dir/asap7sc7p5t_OA_$${vt}_$${process}_nldm_211120.lib.gz
  read_liberty $$lib_dir/asap7sc7p5t_SEQ_$${vt}_$${process}_nldm_220123.lib
  read_liberty $$lib_dir/asap7sc7p5t_SIMPLE_$${vt}_$${process}_nldm_211120.lib.gz
}
read_db $$::env(VIEWS_ODB)

# The SRAM views are typical only, so every corner reads the same file.
foreach lib [[ord::get_db] getLibs] {
  foreach master [$$lib getMasters] {
    if {[$$master isBlock]} { read_liberty $$lib_dir/[$$master getName].lib }
  }
}
endef
export VIEWS_LIBS_TCL

$(VIEWS_WORK)/libs.tcl: flow/views.mk
	mkdir -p $(@D)
	printf '%s\n' "$$VIEWS_LIBS_TCL" > $@

# abstract and netlist
# Fill, tap and decap cells have no signal pins and are left out of the netlist, as in the
# flow's own 6_final.v.
define VIEWS_ABSTRACT_TCL
read_db $$::env(VIEWS_ODB)
write_abstract_lef -bloat_occupied_layers $$::env(VIEWS_DIR)/$$::env(VIEWS_NAME).lef

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$$lib getMasters] {
    set signal_pins 0
    foreach mterm [$$master getMTerms] {
      if {[$$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
    }
    if {!$$signal_pins} { lappend physical_only [$$master getName] }
  }
}
write_verilog -remove_cells $$physical_only $$::env(VIEWS_DIR)/$$::env(VIEWS_NAME).v
endef
export VIEWS_ABSTRACT_TCL

$(VIEWS_DIR)/$(VIEWS_NAME).lef $(VIEWS_DIR)/$(VIEWS_NAME).v &: $(VIEWS_ODB)
	mkdir -p $(VIEWS_WORK)
	printf '%s\n' "$$VIEWS_ABSTRACT_TCL" > $(VIEWS_WORK)/abstract.tcl
	$(VIEWS_OPENROAD) $(VIEWS_WORK)/abstract.tcl > $(VIEWS_WORK)/abstract.log 2>&1 \
		|| { tail -20 $(VIEWS_WORK)/abstract.log; exit 1; }

# timing model constraints
# write_timing_model counts the driving cell of the clock port into every arc, so the model
# is written from a copy of the functional constraints without it.
$(VIEWS_WORK)/model.sdc: constraints/func.sdc constraints/ports.tcl constraints/clocks.tcl
	mkdir -p $(@D)
	sed '/set_driving_cell/d' constraints/ports.tcl > $(VIEWS_WORK)/model_ports.tcl
	sed -e '/set_driving_cell/d' -e 's|constraints/ports.tcl|$(VIEWS_WORK)/model_ports.tcl|' constraints/func.sdc > $@
	grep -q '$(VIEWS_WORK)/model_ports.tcl' $@
	! grep -q set_driving_cell $@ $(VIEWS_WORK)/model_ports.tcl

# parasitics and timing model, one session a corner
# With several corners loaded, every view gets the slow clock-to-output. ASAP7 has one set of
# extraction rules, so the three SPEF files are extracted alike.
define VIEWS_CORNER_TCL
source $$::env(VIEWS_WORK)/libs.tcl
set spef $$::env(VIEWS_DIR)/$$::env(VIEWS_NAME)_$$::env(VIEWS_CORNER).spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $$::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $$spef

# The SPEF is read again after the SDC, which sets the output loads.
read_spef $$spef
set ::clock_tree_built 1
read_sdc $$::env(VIEWS_WORK)/model.sdc
read_spef $$spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $$::env(VIEWS_NAME)_$$::env(VIEWS_CORNER) \
  $$::env(VIEWS_DIR)/$$::env(VIEWS_NAME)_$$::env(VIEWS_CORNER).lib
endef
export VIEWS_CORNER_TCL

$(VIEWS_DIR)/$(VIEWS_NAME)_%.lib $(VIEWS_DIR)/$(VIEWS_NAME)_%.spef &: $(VIEWS_ODB) $(VIEWS_WORK)/model.sdc $(VIEWS_WORK)/libs.tcl
	printf '%s\n' "$$VIEWS_CORNER_TCL" > $(VIEWS_WORK)/corner_$*.tcl
	VIEWS_CORNER=$* $(VIEWS_OPENROAD) $(VIEWS_WORK)/corner_$*.tcl > $(VIEWS_WORK)/corner_$*.log 2>&1 \
		|| { tail -20 $(VIEWS_WORK)/corner_$*.log; exit 1; }
	test -s $(VIEWS_DIR)/$(VIEWS_NAME)_$*.lib
	test -s $(VIEWS_DIR)/$(VIEWS_NAME)_$*.spef

# constraints as delivered, one file a mode and corner
# The project's port delays count from a register at the mean clock arrival, named by
# -reference_pin. The delivered files give each delay as a number instead, the budget plus
# that corner's mean arrival for an input and minus it for an output, so that they read
# without the sign-off helper and without this layout's register names.
define VIEWS_SDC_TCL
source $$::env(VIEWS_WORK)/libs.tcl
set spef $$::env(VIEWS_DIR)/$$::env(VIEWS_NAME)_$$::env(VIEWS_CORNER).spef
read_spef $$spef
set ::clock_tree_built 1
read_sdc constraints/$$::env(VIEWS_MODE).sdc
read_spef $$spef

set mean {}
foreach clock [all_clocks] {
  dict set mean [get_name $$clock] [mean_clock_arrival [get_name $$clock]]
}
set written $$::env(VIEWS_WORK)/$$::env(VIEWS_MODE)_$$::env(VIEWS_CORNER).sdc
write_sdc -no_timestamp $$written

set source [open $$written]
set delivered [open $$::env(VIEWS_SDC).new w]
while {[gets $$source line] >= 0} {
  set port_delay {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{([^\}]+)\}\] (.*)-reference_pin \[get_pins \{[^\}]+\}\] (.*)$$}
  if {[regexp $$port_delay $$line -> command delay clock options ports]} {
    set sign [expr {$$command eq "set_input_delay" ? 1 : -1}]
    set delay [expr {$$delay + $$sign * [dict get $$mean $$clock]}]
    set line [format {%s %.4f -clock [get_clocks {%s}] %s%s} $$command $$delay $$clock $$options $$ports]
  }
  if {[regexp {reference_pin|^\s*source\s|/opt/signoff} $$line]} { error "not resolved: $$line" }
  puts $$delivered $$line
  if {[string match "current_design *" $$line]} {
    dict for {clock time} $$mean {
      puts $$delivered [format {# %s port delays include its mean arrival at the registers, %.4f ps} $$clock $$time]
    }
  }
}
close $$source
close $$delivered
file rename -force $$::env(VIEWS_SDC).new $$::env(VIEWS_SDC)
endef
export VIEWS_SDC_TCL

$(VIEWS_DIR)/$(VIEWS_NAME)_func_%.sdc: VIEWS_MODE := func
$(VIEWS_DIR)/$(VIEWS_NAME)_shift_%.sdc: VIEWS_MODE := shift

define views_sdc
printf '%s\n' "$$VIEWS_SDC_TCL" > $(VIEWS_WORK)/sdc_$(VIEWS_MODE)_$*.tcl
VIEWS_CORNER=$* VIEWS_MODE=$(VIEWS_MODE) VIEWS_SDC=$@ $(VIEWS_OPENROAD) $(VIEWS_WORK)/sdc_$(VIEWS_MODE)_$*.tcl \
	> $(VIEWS_WORK)/sdc_$(VIEWS_MODE)_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/sdc_$(VIEWS_MODE)_$*.log; exit 1; }
endef

$(VIEWS_DIR)/$(VIEWS_NAME)_func_%.sdc: $(VIEWS_DIR)/$(VIEWS_NAME)_%.spef $(VIEWS_WORK)/libs.tcl $(VIEWS_CONSTRAINTS)
	$(views_sdc)

$(VIEWS_DIR)/$(VIEWS_NAME)_shift_%.sdc: $(VIEWS_DIR)/$(VIEWS_NAME)_%.spef $(VIEWS_WORK)/libs.tcl $(VIEWS_CONSTRAINTS)
	$(views_sdc)
