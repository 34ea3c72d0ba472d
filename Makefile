FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
WORK ?= build/flow
OPENROAD_PYTHON = openroad -python -exit -no_splash

# revisions
# the final revision is the base's sources with the patches in eco/final applied, in a folder
# of its own under build; both revisions share the flow, its outline, pins, macros and grid
VARIANT ?= base
FINAL_SOURCES = build/final/src
ifeq ($(VARIANT),final)
SOURCES = $(FINAL_SOURCES)/.patched
SIGNOFF_CONFIG = signoff/history_unit_final.toml
DESIGN_JSON = eco/final/design.json
VARIANT_ARGS = FLOW_VARIANT=final VERILOG_FILES="$$(echo $(CURDIR)/$(FINAL_SOURCES)/rtl/*.sv)"
EXCERPTS = doc/signoff/final
PICTURE = doc/layout_final.png
else ifeq ($(VARIANT),base)
SOURCES =
SIGNOFF_CONFIG = signoff/history_unit.toml
DESIGN_JSON = design.json
VARIANT_ARGS =
EXCERPTS = doc/signoff
PICTURE = doc/layout.png
else
$(error VARIANT is base or final)
endif
RESULTS = $(WORK)/results/asap7/history_unit/$(VARIANT)
LOGS = $(WORK)/logs/asap7/history_unit/$(VARIANT)
SIGNOFF = signoff run $(SIGNOFF_CONFIG)

# the flow runs from the project's root, where the constraints find each other
FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(WORK) NUM_CORES=$(NUM_CORES) $(VARIANT_ARGS) $(FLOW_ARGS)

$(FINAL_SOURCES)/.patched: $(wildcard eco/final/*.patch rtl/*.sv tb/*.sv tb/models/*.sv model/*.sv)
	rm -rf $(FINAL_SOURCES)
	mkdir -p $(FINAL_SOURCES)
	cp -r rtl tb model $(FINAL_SOURCES)
	for patch in eco/final/*.patch; do \
		patch -s -p1 -d $(FINAL_SOURCES) < $$patch || exit 1; \
	done
	touch $@

final_sources: $(FINAL_SOURCES)/.patched

.PHONY: final_sources synth floorplan global_place place cts grt route final views signoff ci check check_bad_input pin_order pin_order_file pin_order_bad_input utilization utilization_bad_input frozen_floorplan frozen_floorplan_bad_input timing targets targets_bad_input targets_leaf_bad_input revisions image picture excerpts eco clean

# flow stages
synth: $(SOURCES)
	$(FLOW) synth

floorplan: $(SOURCES)
	$(FLOW) floorplan

global_place: $(SOURCES)
	$(FLOW) 3_3_place_gp

place: $(SOURCES)
	$(FLOW) place

cts: $(SOURCES)
	$(FLOW) cts

# the global-routing stage, then one more setup and hold repair whose legaliser moves only new
# and resized cells (flow/grt_locked_repair.tcl): it keeps the stage's result as
# 5_1_grt_stage.odb and writes 5_1_grt.odb, which the detailed route takes
# (5_1_grt_locked.done stands for the step, so that it runs once for each stage result)
grt: $(SOURCES)
	$(FLOW) grt
	$(MAKE) $(RESULTS)/5_1_grt_locked.done

$(RESULTS)/5_1_grt_locked.done: $(RESULTS)/4_cts.odb
	$(FLOW) grt
	cp $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt_stage.odb
	cp $(RESULTS)/5_1_grt.sdc $(RESULTS)/5_1_grt_stage.sdc
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/grt_locked_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_locked
	touch $@

route: grt
	$(FLOW) route

# ECO on the routed database, in two steps, each over the parasitics extracted in a session of
# its own (flow/eco_extract.tcl) from the database it edits:
# - the router's check of the routed original (flow/eco_route_check.tcl), which lists the nets
#   of the end-of-line spacing markers between nets in 5_4_eco_reroute.txt;
# - useful skew, slew, capacitance and hold (flow/eco_slew.tcl): a delay buffer on the clock pin of
#   registers that end setup misses where they allow it (flow/eco_skew.tcl), buffers on the nets
#   whose routed wires are too slow, and hold buffers where an endpoint misses hold, with a new
#   route of the changed nets and
#   of the listed ones only; it reads 5_route_pre_eco.odb, a copy of the routed original, and
#   writes 5_4_eco_slew.odb; where the new route stops on pins without an access point
#   (DRT-1231), the session lists their nets in 5_4_eco_access.new and runs again with them
#   (5_4_eco_access.txt), up to three attempts;
# - setup (flow/eco_vt.tcl): threshold-voltage swaps only, which change no wire; it writes
#   5_route.odb, which the final stage then takes
# (5_4_eco.done stands for the stage, so that it runs once for each routed database)
eco: route
	$(MAKE) $(RESULTS)/5_4_eco.done

$(RESULTS)/5_4_eco.done: $(RESULTS)/5_3_fillcell.odb
	rm -f $(RESULTS)/5_route_pre_eco.odb $(RESULTS)/5_route_pre_eco.sdc
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_route_check.tcl RUN_LOG_NAME_STEM=5_4_eco_route_check
	rm -f $(RESULTS)/5_4_eco_access.txt $(RESULTS)/5_4_eco_access.new
	for attempt in 1 2 3; do \
		if $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_slew.tcl RUN_LOG_NAME_STEM=5_4_eco_slew; then break; fi; \
		test $$attempt -lt 3 -a -s $(RESULTS)/5_4_eco_access.new || exit 1; \
		cat $(RESULTS)/5_4_eco_access.new >> $(RESULTS)/5_4_eco_access.txt; \
		rm $(RESULTS)/5_4_eco_access.new; \
	done
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_slew_extract \
		ECO_EXTRACT_STEM=5_4_eco_slew
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_eco
	touch $(RESULTS)/5_route.sdc $@

final: eco
	$(FLOW) finish

# hand-off views, each timing view written in a session of its own corner
VIEWS = build/views/$(VARIANT)
views: final
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/timing_view.tcl RUN_LOG_NAME_STEM=timing_view_slow CORNERS=slow
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/timing_view.tcl RUN_LOG_NAME_STEM=timing_view_fast CORNERS=fast
	mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds $(RESULTS)/6_final.v $(RESULTS)/6_final.spef \
		$(RESULTS)/history_unit.lef $(RESULTS)/history_unit_slow.lib $(RESULTS)/history_unit_fast.lib $(VIEWS)
	for mode in func shift; do \
		$(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/write_mode_sdc.tcl RUN_LOG_NAME_STEM=view_sdc_$$mode \
			MODE_SDC=flow/constraints/$$mode.sdc MODE_SDC_VIEW=$(CURDIR)/$(VIEWS)/history_unit_$$mode.sdc || exit 1; \
	done

# floorplan targets on the placed database
check: place
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --scan $(RESULTS)/3_place.odb

# the check must fail on a copy with one pin moved to the wrong edge
check_bad_input: place
	mkdir -p $(WORK)/tests
	$(OPENROAD_PYTHON) tests/cases/floorplan/move_pin.py $(RESULTS)/3_place.odb $(WORK)/tests/moved_pin.odb
	if $(OPENROAD_PYTHON) scripts/check_floorplan.py --scan $(WORK)/tests/moved_pin.odb > $(WORK)/tests/moved_pin.log 2>&1; then \
		echo "check_floorplan passed a moved pin"; exit 1; fi
	grep -q "FAIL  port operand_data\[0\] on the west edge" $(WORK)/tests/moved_pin.log

# pin order: each pin's edge, order, layer and position, from the placed pins
# doc/pin_order.csv is the committed file that the neighbouring blocks agree to; every
# revision's placed pins must match it exactly
PIN_ORDER = doc/pin_order.csv
PIN_ORDER_DATABASE ?= $(RESULTS)/3_place.odb
pin_order: place
	mkdir -p $(WORK)/tests
	$(OPENROAD_PYTHON) scripts/pin_order.py write $(PIN_ORDER_DATABASE) $(WORK)/pin_order.csv
	python3 scripts/pin_order.py compare $(PIN_ORDER) $(WORK)/pin_order.csv

pin_order_file: place
	$(OPENROAD_PYTHON) scripts/pin_order.py write $(PIN_ORDER_DATABASE) $(PIN_ORDER)

# the comparison must fail on a copy with one pin moved to the wrong edge
pin_order_bad_input: place
	mkdir -p $(WORK)/tests
	$(OPENROAD_PYTHON) tests/cases/floorplan/move_pin.py $(PIN_ORDER_DATABASE) $(WORK)/tests/moved_pin.odb
	$(OPENROAD_PYTHON) scripts/pin_order.py write $(WORK)/tests/moved_pin.odb $(WORK)/tests/moved_pin_order.csv
	if python3 scripts/pin_order.py compare $(PIN_ORDER) $(WORK)/tests/moved_pin_order.csv > $(WORK)/tests/moved_pin_order.log 2>&1; then \
		echo "pin order comparison passed a moved pin"; exit 1; fi
	grep -q "FAIL  operand_data\[0\]: edge east -> west" $(WORK)/tests/moved_pin_order.log

# starting utilization of the synthesized netlist, at most 48% for either revision
utilization: synth
	$(OPENROAD_PYTHON) scripts/starting_utilization.py $(RESULTS)/1_synth.odb --max 0.48 > $(LOGS)/utilization.log 2>&1; \
		status=$$?; cat $(LOGS)/utilization.log; exit $$status

# the check must fail on a copy of the netlist with ten more macros
utilization_bad_input: synth
	mkdir -p $(WORK)/tests
	$(OPENROAD_PYTHON) tests/cases/floorplan/extra_macros.py $(RESULTS)/1_synth.odb $(WORK)/tests/extra_macros.odb
	if $(OPENROAD_PYTHON) scripts/starting_utilization.py $(WORK)/tests/extra_macros.odb --max 0.48 \
		> $(WORK)/tests/extra_macros.log 2>&1; then \
		echo "starting utilization passed a netlist with ten more macros"; exit 1; fi
	grep -q "FAIL  starting utilization" $(WORK)/tests/extra_macros.log

# the final revision's macro placement and grid against the base's, on the placed databases
BASE_PLACED = $(WORK)/results/asap7/history_unit/base/3_place.odb
frozen_floorplan: place
	$(OPENROAD_PYTHON) scripts/compare_floorplan.py $(BASE_PLACED) $(RESULTS)/3_place.odb

# the comparison must fail on a copy with one macro moved
frozen_floorplan_bad_input: place
	mkdir -p $(WORK)/tests
	$(OPENROAD_PYTHON) tests/cases/floorplan/move_macro.py $(RESULTS)/3_place.odb $(WORK)/tests/moved_macro.odb
	if $(OPENROAD_PYTHON) scripts/compare_floorplan.py $(BASE_PLACED) $(WORK)/tests/moved_macro.odb \
		> $(WORK)/tests/moved_macro.log 2>&1; then \
		echo "floorplan comparison passed a moved macro"; exit 1; fi
	grep -q "FAIL  macro" $(WORK)/tests/moved_macro.log

# slow-corner timing of a stage's database in the functional mode
TIMING_DATABASE ?= 3_place.odb
timing:
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/report_timing.tcl TIMING_DATABASE=$(TIMING_DATABASE) \
		RUN_LOG_NAME_STEM=timing_$(basename $(TIMING_DATABASE))

# targets of the specification that signoff doesn't measure, on a stage's database
# the session runs from the project's root and keeps its log under build/targets, away from the flow's folders
TARGETS_WORK = build/targets
TARGETS_DATABASE ?= $(RESULTS)/6_final.odb
TARGETS_SPEF ?= $(wildcard $(basename $(TARGETS_DATABASE)).spef)
TARGETS_SESSION = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(TARGETS_WORK) NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(VARIANT) run
# the final revision's register-file clock leaves are compared with the base's report
TARGETS_LOGS = $(TARGETS_WORK)/logs/asap7/history_unit
ifeq ($(VARIANT),final)
TARGETS_BASE_LOG ?= $(TARGETS_LOGS)/base/targets.log
else
TARGETS_BASE_LOG ?=
endif
# the bad-input tests write their reports under names of their own, so that targets.log stays
# the report of the real database, which the final revision's comparison reads
TARGETS_LOG_STEM ?= targets
targets:
	$(TARGETS_SESSION) RUN_SCRIPT=$(CURDIR)/scripts/check_targets.tcl RUN_LOG_NAME_STEM=$(TARGETS_LOG_STEM) \
		TARGETS_DATABASE=$(TARGETS_DATABASE) TARGETS_SPEF=$(TARGETS_SPEF) TARGETS_BASE_LOG=$(TARGETS_BASE_LOG)

# the check must fail on a copy with the worst operand read cell swapped for a slow one
targets_bad_input:
	$(TARGETS_SESSION) RUN_SCRIPT=$(CURDIR)/tests/cases/targets/slow_operand_cell.tcl RUN_LOG_NAME_STEM=slow_operand_cell \
		TARGETS_DATABASE=$(TARGETS_DATABASE) SLOW_CELL_DATABASE=$(TARGETS_WORK)/slow_operand_cell.odb
	if $(MAKE) targets TARGETS_DATABASE=$(TARGETS_WORK)/slow_operand_cell.odb TARGETS_SPEF= TARGETS_LOG_STEM=slow_operand_cell_targets \
		> $(TARGETS_WORK)/slow_operand_cell_targets.log 2>&1; then \
		echo "check_targets passed a slow operand read cell"; exit 1; fi
	grep -q "^FAIL    operand read margin" $(TARGETS_WORK)/slow_operand_cell_targets.log

# the leaf comparison must fail against a base report whose storage clocks are 100 ps earlier
targets_leaf_bad_input:
	mkdir -p $(TARGETS_WORK)
	python3 tests/cases/targets/early_base_leaves.py $(TARGETS_LOGS)/base/targets.log $(TARGETS_WORK)/early_base_targets.log
	if $(MAKE) targets VARIANT=final TARGETS_BASE_LOG=$(CURDIR)/$(TARGETS_WORK)/early_base_targets.log TARGETS_LOG_STEM=early_base_targets \
		> $(TARGETS_WORK)/early_base_leaves.log 2>&1; then \
		echo "check_targets passed final leaves 100 ps later than the base's"; exit 1; fi
	grep -q "^FAIL    register-file clock leaves" $(TARGETS_WORK)/early_base_leaves.log

# layout picture of a stage's database
IMAGE_DATABASE ?= 3_place.odb
image:
	IMAGE_DATABASE=$(RESULTS)/$(IMAGE_DATABASE) IMAGE_FILE=$(WORK)/$(basename $(IMAGE_DATABASE)).png \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_image.tcl

# the README's picture, halved to keep the repository small
PICTURE_DATABASE ?= 3_place.odb
picture:
	$(MAKE) image IMAGE_DATABASE=$(PICTURE_DATABASE)
	python3 scripts/shrink_png.py $(WORK)/$(basename $(PICTURE_DATABASE)).png $(PICTURE)

# continuous integration
# the bench, its coverage and mutants run beside the flow, and a failure of either stops CI
ci:
	mkdir -p $(WORK)
	$(SIGNOFF) --only lock,design,bench,coverage,mutants > $(WORK)/bench.log 2>&1 & bench=$$!; \
	$(MAKE) check check_bad_input pin_order pin_order_bad_input utilization utilization_bad_input; flow=$$?; \
	wait $$bench; passed=$$?; cat $(WORK)/bench.log; \
	test $$flow -eq 0 && test $$passed -eq 0
	$(MAKE) final_sources VARIANT=final
	signoff run signoff/history_unit_final.toml --only lock,design,bench,coverage,mutants > $(WORK)/final_bench.log 2>&1 & bench=$$!; \
	$(MAKE) utilization utilization_bad_input VARIANT=final; flow=$$?; \
	wait $$bench; passed=$$?; cat $(WORK)/final_bench.log; \
	test $$flow -eq 0 && test $$passed -eq 0
	scripts/check_four_state.sh
	scripts/check_scan_shift.sh $(RESULTS)/3_place.odb
	$(SIGNOFF) --early $(RESULTS)/3_place.odb

# sign-off from a clean checkout
# the project's own checks run after the command, and any failure fails the target
signoff: clean
	$(MAKE) views
	status=0; \
	$(SIGNOFF) || status=1; \
	DESIGN_JSON=$(DESIGN_JSON) VARIANT=$(VARIANT) scripts/check_four_state.sh || status=1; \
	scripts/check_scan_shift.sh $(RESULTS)/6_final.odb || status=1; \
	$(if $(filter final,$(VARIANT)),scripts/check_scan_shift.sh --after-reset $(RESULTS)/6_final.odb || status=1;) \
	$(MAKE) utilization || status=1; \
	$(MAKE) targets || status=1; \
	$(MAKE) targets_bad_input || status=1; \
	$(if $(filter final,$(VARIANT)),$(MAKE) targets_leaf_bad_input || status=1;) \
	$(MAKE) excerpts picture PICTURE_DATABASE=6_final.odb || status=1; \
	exit $$status

# the final revision's figures against the base's, from both revisions' sign-off runs in this
# checkout, for the final revision's closure record (BASE_RUN and FINAL_RUN name the runs)
REVISIONS_TABLE = doc/closure/final_against_base.rst
revisions:
	python3 scripts/compare_revisions.py \
		--base build/signoff/history_unit-base/report.json $(TARGETS_LOGS)/base/targets.log \
			$(WORK)/logs/asap7/history_unit/base/utilization.log \
		--final build/signoff/history_unit-final/report.json $(TARGETS_LOGS)/final/targets.log \
			$(WORK)/logs/asap7/history_unit/final/utilization.log \
		--base-run "$(BASE_RUN)" --final-run "$(FINAL_RUN)" $(REVISIONS_TABLE)

# short excerpts of the last sign-off run and of routing, committed under doc/signoff
SIGNOFF_OUT = build/signoff/history_unit-$(VARIANT)
excerpts:
	python3 scripts/report_excerpts.py $(SIGNOFF_OUT) $(LOGS) $(EXCERPTS)

# a revision's own stages only, so that the other revision's databases stay
clean:
	rm -rf $(foreach folder,results logs objects reports,$(WORK)/$(folder)/asap7/history_unit/$(VARIANT))
