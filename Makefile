SHELL := /bin/bash
PYTHON ?= python3
# Thread count of every run: placement repeats exactly only at one count, so CI, the
# recorded sign-off run and the release run all use this one.
THREADS := 12
SIGNOFF_CONFIG := signoff/lunella_rsp.toml

include flow/flow.mk
include flow/eco_checks.mk

# The release is the ECO stage's database: the base flow with the rounds of flow/eco_list.tcl.
VIEWS_FROM := $(ECO_RESULTS)
include flow/views.mk
include tb/tb.mk

.PHONY: ci cases model-test model function early check-floorplan check-cells-place \
  own-checks signoff check-views picture hold-classes

# reference model and its vectors
cases:
	$(PYTHON) model/make_cases.py

model-test:
	$(PYTHON) -m pytest -q model
	$(PYTHON) model/make_cases.py --check

# murphi models, outside CI
model:
	$(MAKE) -C formal model

# sign-off checks on the sources
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/function

# constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) -j $(THREADS) --out build/signoff/early

check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py $(PLACED_ODB)

check-cells-place: place
	$(PYTHON) scripts/check_cells.py --until-place

ci: model-test function early check-floorplan

# hand-off views against the routed database
check-views: views
	$(PYTHON) scripts/check_views.py --views $(VIEWS_DIR) --odb $(VIEWS_ODB) --show fault

# project checks that sign-off does not make
# The ECO keeps the base flow's placement, tree and scan chains, so the floorplan check reads
# the placed database and the rest read the ECO's.
own-checks: eco
	$(PYTHON) scripts/fourstate.py
	$(PYTHON) scripts/fourstate.py --netlist $(ECO_RESULTS)/6_final.v
	$(PYTHON) scripts/scan_shift.py --netlist $(ECO_RESULTS)/6_final.v
	$(PYTHON) scripts/check_floorplan.py $(PLACED_ODB)
	$(PYTHON) scripts/check_cells.py --final $(ECO_RESULTS)/6_final.odb
	CLOCK_REPORT_ODB=$(ECO_RESULTS)/6_final.odb openroad -no_init -no_splash -exit scripts/clock_report.tcl

# the release run: every check, with the release bars (nothing may be open)
signoff: eco views
	signoff run $(SIGNOFF_CONFIG) --release -j $(THREADS) --out build/signoff/release
	$(MAKE) check-views
	$(MAKE) own-checks

# hold endpoints by class: the flow's estimates against the recorded sign-off run's
# extraction (doc/plan.rst, Hold margin by path class)
hold-classes: final
	scripts/hold_classes.sh $(FLOW_RESULTS) build/signoff/record/parasitics build/hold_classes release 1

# layout picture of the README, from the released database
LAYOUT_WORK := build/layout_picture
picture: eco
	mkdir -p $(LAYOUT_WORK)
	LAYOUT_ODB=$(ECO_RESULTS)/6_final.odb LAYOUT_DATA=$(LAYOUT_WORK)/cells.txt \
		openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(LAYOUT_WORK)/cells.log
	$(PYTHON) scripts/layout_picture.py $(LAYOUT_WORK)/cells.txt runs/layout.png
