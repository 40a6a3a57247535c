# ----------------------------------------------------------------------------
# Makefile  Build, test and sign-off targets of tilemem
# ----------------------------------------------------------------------------

SHELL    := /bin/bash
PYTHON   ?= python3
CONFIG   := signoff/tilemem.toml
JOBS     ?= 8

include flow/flow.mk

.PHONY: scan-flush all test test-model test-bench test-lanes fourstate save-pace test-route-check test-output-arcs test-correlation cases check-cases model tech early ci signoff help

all: place

help:
	@echo "test        reference model tests, bench and design checks (CI)"
	@echo "test-lanes  the bench at LANES = 3 and 4"
	@echo "fourstate   four-state reset simulation in Icarus"
	@echo "cases       regenerate tests/cases from the reference model"
	@echo "model       Murphi protocol models and their broken variants (not in CI)"
	@echo "tech        technology set-up into build/tech"
	@echo "synth floorplan place   implementation stages"
	@echo "cts route final         clock tree, routing, fill and GDS"
	@echo "scan-flush  scan chain trace and flush simulation on the final netlist"
	@echo "unit-cells  synthesized cells and flops per unit"
	@echo "cell-split  cells of each stage by origin (3_place, 6_final)"
	@echo "path-record worst path of each path group and failing endpoints, final database"
	@echo "pictures    layout and clock tree pictures of the final database"
	@echo "record      path record and pictures copied to runs/RUN"
	@echo "early       sign-off constraint and tap check on the placed database"
	@echo "handoff     hand-off views of the final database into build/handoff"
	@echo "handoff-check    each hand-off view read back and compared (HANDOFF_SELF_TEST=1: on broken copies)"
	@echo "integration-doc  figures of doc/integration.rst from one run (DOC_RUN=NAME)"
	@echo "flow-setup-doc   figures of doc/flow_setup.rst (RECORD=runs/NAME)"
	@echo "ci          what CI runs"
	@echo "signoff     the whole sign-off run"
	@echo "signoff-record  runs/signoff.csv from the last sign-off report (SIGNOFF_REPORT)"

# ----------------------------------------------------------------------------
# Reference model and test cases
# ----------------------------------------------------------------------------

test-model:
	$(PYTHON) -B -m unittest discover -s model

cases:
	$(PYTHON) model/gen_cases.py

# The committed cases must equal what the generator writes now; tests/cases/model
# (broken protocol models), tests/cases/eco (route logs of runs) and
# tests/cases/handoff (a cut-down timing model and its tables) are written by
# hand, not by the generator
check-cases:
	rm -rf build/cases && mkdir -p build/cases
	$(PYTHON) model/gen_cases.py build/cases
	diff -r -x '.*' -x model -x eco -x handoff tests/cases build/cases

# ----------------------------------------------------------------------------
# Protocol models
# ----------------------------------------------------------------------------

MODELS      = msgs pipe
MODEL_CASES = $(wildcard tests/cases/model/*.patch)

# Not part of ci or test. Each model must end without error within five
# minutes, and each broken variant in tests/cases/model must be reported as a
# violation of the property that its patch names.
model:
	@command -v rumur > /dev/null || apt-get install -y rumur || { apt-get update && apt-get install -y rumur; }
	@[ -n "$(MODEL_CASES)" ] || { echo "model: no broken variants in tests/cases/model"; exit 1; }
	@status=0; \
	for name in $(MODELS); do \
	  $(PYTHON) scripts/model_check.py model/murphi/tilemem_$$name.m --work build/model/run || status=1; \
	done; \
	for patch in $(MODEL_CASES); do \
	  case=$$(basename $$patch .patch); \
	  $(PYTHON) scripts/model_check.py model/murphi/tilemem_$${case%%_*}.m --work build/model/cases \
	    --patch $$patch || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

test-bench:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/bench

BENCH_RUNS = $(shell $(PYTHON) -c "import json; print(' '.join(r.replace(' ', ',') for r in json.load(open('design.json'))['bench']['plusargs']))")

# Each lane count builds its own simulator; the runs and their pass rule are the sign-off bench's
test-lanes:
	@for lanes in 3 4; do \
	  dir=build/bench_lanes$$lanes; mkdir -p $$dir; \
	  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module tilemem_tb \
	    -DTM_LANES=$$lanes -Irtl -Itb --Mdir $$dir/obj rtl/*.sv tb/models/*.sv tb/*.sv -o sim > $$dir/build.log 2>&1 \
	    || { echo "LANES=$$lanes: build failed, see $$dir/build.log"; exit 1; }; \
	  for run in $(BENCH_RUNS); do \
	    $$dir/obj/sim $${run//,/ } +period_ns=0.943 > $$dir/$$run.log 2>&1; \
	    last=$$(grep -E '^BENCH (PASS|FAIL)' $$dir/$$run.log | tail -n 1); \
	    echo "LANES=$$lanes $$run: $${last:-no verdict}"; \
	    [ "$$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$dir/$$run.log || exit 1; \
	  done; \
	done

# ----------------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------------

# Icarus starts every flop and macro word at x. The bench comes first on the
# line so that its timescale applies to every unit after it.
fourstate:
	@mkdir -p build/fourstate
	@iverilog -g2012 -o build/fourstate/sim -s tilemem_x_tb tests/fourstate/tilemem_x_tb.sv rtl/*.sv \
	  tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/ICGx4_ASAP7_75t_R.sv \
	  > build/fourstate/build.log 2>&1 \
	  || { echo "fourstate: build failed, see build/fourstate/build.log"; exit 1; }
	@vvp -n build/fourstate/sim > build/fourstate/sim.log 2>&1; \
	  last=$$(grep -E '^FOURSTATE (PASS|FAIL)' build/fourstate/sim.log | tail -n 1); \
	  echo "fourstate: $${last:-no verdict}"; \
	  [ "$$last" = "FOURSTATE PASS" ] || { grep '^ERROR' build/fourstate/sim.log | head -n 20; exit 1; }

# Save time of tiles whose blocks share one code width, and of an
# uncompressed tile, at each lane count with AXI4 always ready: cycles from
# the later of preempt_req and the last retire to the last B response
SAVE_PACE_LANES = 2 3 4

save-pace:
	@mkdir -p build/save_pace && rm -f build/save_pace/save_pace.txt
	@status=0; \
	for lanes in $(SAVE_PACE_LANES); do \
	  dir=build/save_pace/lanes$$lanes; mkdir -p $$dir; \
	  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module save_pace_tb \
	    -DTM_LANES=$$lanes -Irtl -Itb --Mdir $$dir/obj tests/pace/save_pace_tb.sv rtl/*.sv \
	    tb/axi_memory_model.sv tb/models/*.sv -o sim > $$dir/build.log 2>&1 \
	    || { echo "save-pace: LANES=$$lanes build failed, see $$dir/build.log"; exit 1; }; \
	  $$dir/obj/sim > $$dir/sim.log 2>&1; \
	  grep '^PACE ' $$dir/sim.log >> build/save_pace/save_pace.txt; \
	  last=$$(grep -E '^PACE (PASS|FAIL)' $$dir/sim.log | tail -n 1); \
	  echo "save-pace: LANES=$$lanes $${last:-no verdict}"; \
	  [ "$$last" = "PACE PASS" ] && ! grep -q '^PACE FAIL' $$dir/sim.log || status=1; \
	done; \
	cat build/save_pace/save_pace.txt; \
	exit $$status

# The hold ECO stage's route check on logs of runs r1e (clean) and c1e2
# (49 violations), and on a log cut before its count
test-route-check:
	tclsh tests/eco/route_check_test.tcl

# The hand-off model's output tables from the block's timing, on a cut-down
# model of run r5: values worked out by hand, and a table timed without
# reading the SPEF again and one with a load missing refused
test-output-arcs:
	$(PYTHON) tests/handoff/output_arcs_test.py

# The correlation record's verdicts on stage files written by the test: one
# set within every margin, and one optimistic at a single placement endpoint
test-correlation:
	$(PYTHON) tests/correlation/correlation_test.py

test: test-model check-cases test-bench test-lanes fourstate save-pace test-route-check test-output-arcs test-correlation

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chain trace and flush simulation on the final netlist; sign-off does not
# trace chains
scan-flush: final
	$(PYTHON) scripts/scan_flush.py $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/scan_chains.txt build/scan/$(FLOW_VARIANT)

# ----------------------------------------------------------------------------
# Technology set-up
# ----------------------------------------------------------------------------

tech:
	$(PYTHON) flow/tech/gen_tech.py --out build/tech

# ----------------------------------------------------------------------------
# Clock measurement
# ----------------------------------------------------------------------------

# Clock tree of the final layout with extracted parasitics: trunk, insertion
# and skew by branch, macro clock offsets, gated flops and clock slew, both
# modes at both corners
CLOCK_DATABASE ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_SPEF     ?= $(or $(MEASURE_SPEF),$(FLOW_RESULTS)/6_final.spef)

.PHONY: clock-measure

clock-measure: final
	@mkdir -p $(FLOW_REPORTS)
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/clock_measure.tcl RUN_LOG_NAME_STEM=measure_clock \
	  MEASURE_DATABASE=$(CLOCK_DATABASE) MEASURE_SPEF=$(CLOCK_SPEF) \
	  MEASURE_REPORT=$(FLOW_REPORTS)/measure_clock.txt

# ----------------------------------------------------------------------------
# Final power
# ----------------------------------------------------------------------------

# Idle against sustained-save standard-cell power at SS on the final netlist
# with extracted parasitics, from the bench's workload run on that netlist
# ----------------------------------------------------------------------------
# Idle against sustained-save power
# ----------------------------------------------------------------------------

# The bench's workload run on the final netlist, simulated without delays,
# gives the activity of every cell pin in the save and idle windows that the
# run prints; the timer reads it with the extracted parasitics at SS
POWER_NETLIST  ?= $(FLOW_RESULTS)/6_final.v
POWER_DATABASE ?= $(FLOW_RESULTS)/6_final.odb
POWER_SPEF     ?= $(FLOW_RESULTS)/6_final.spef
POWER_WORK     ?= build/power/$(FLOW_VARIANT)
POWER_RUN       = +test=workload +seed=11 +period_ns=0.943
POWER_LIBS      = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*)

.PHONY: power-final

power-final: final
	@for file in $(POWER_NETLIST) $(POWER_DATABASE) $(POWER_SPEF); do \
	  [ -f $$file ] || { echo "power-final: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(POWER_WORK) $(FLOW_REPORTS)
	$(PYTHON) scripts/power_final_cells.py --out $(POWER_WORK)/cells/cells.v $(POWER_LIBS)
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --trace-vcd --trace-underscore -j 4 \
	  --top-module power_final_trace -Itb --Mdir $(POWER_WORK)/obj -o sim \
	  scripts/power_final_trace.sv $(POWER_WORK)/cells/cells.v $(POWER_NETLIST) \
	  tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/axi_memory_model.sv tb/tilemem_tb.sv \
	  > $(POWER_WORK)/build.log 2>&1 \
	  || { echo "power-final: build failed, see $(POWER_WORK)/build.log"; exit 1; }
	@$(POWER_WORK)/obj/sim $(POWER_RUN) +dump_file=$(POWER_WORK)/workload.vcd > $(POWER_WORK)/workload.log 2>&1; \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $(POWER_WORK)/workload.log | tail -n 1); \
	  echo "power-final: workload on $(notdir $(POWER_NETLIST)): $${last:-no verdict}"; \
	  [ "$$last" = "BENCH PASS" ] || exit 1
	@figure() { sed -n "s/^FIGURE $$1 //p" $(POWER_WORK)/workload.log | tail -n 1; }; \
	  $(PYTHON) scripts/power_final_window.py --vcd $(POWER_WORK)/workload.vcd \
	    --window save:$$(figure save_start_ns):$$(figure save_end_ns):$(POWER_WORK)/save.vcd \
	    --window idle:$$(figure idle_start_ns):$$(figure idle_end_ns):$(POWER_WORK)/idle.vcd
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/power_final.tcl RUN_LOG_NAME_STEM=power_final \
	  POWER_DATABASE=$(abspath $(POWER_DATABASE)) POWER_SPEF=$(abspath $(POWER_SPEF)) \
	  POWER_BENCH_LOG=$(abspath $(POWER_WORK)/workload.log) \
	  POWER_VCD_SAVE=$(abspath $(POWER_WORK)/save.vcd) POWER_VCD_IDLE=$(abspath $(POWER_WORK)/idle.vcd) \
	  MEASURE_REPORT=$(FLOW_REPORTS)/measure_power_final.txt

# ----------------------------------------------------------------------------
# Correlation
# ----------------------------------------------------------------------------

# The routed, extracted database is timed first; its 200 worst paths and
# their endpoints are then timed on each earlier stage. RUN_NAME names the
# run in the record and in the margins fitted from it, which are written to
# the work folder; installing them is a copy to flow/tech/margins_fitted.tcl
# and a commit.
CORRELATION_WORK = $(FLOW_REPORTS)/correlation
CORRELATION_RUN  = $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/correlation/stage_timing.tcl \
                     CORRELATION_WORK=$(CORRELATION_WORK)
RUN_NAME ?=

.PHONY: correlation rc-fit

correlation: final
	@mkdir -p $(CORRELATION_WORK)
	$(CORRELATION_RUN) RUN_LOG_NAME_STEM=correlation_6_final CORRELATION_STAGE=6_final
	$(CORRELATION_RUN) RUN_LOG_NAME_STEM=correlation_5_1_grt CORRELATION_STAGE=5_1_grt \
	  CORRELATION_PATHS=$(CORRELATION_WORK)/paths.tcl CORRELATION_TIME_PATHS=1
	$(CORRELATION_RUN) RUN_LOG_NAME_STEM=correlation_4_cts CORRELATION_STAGE=4_cts \
	  CORRELATION_PATHS=$(CORRELATION_WORK)/paths.tcl
	$(CORRELATION_RUN) RUN_LOG_NAME_STEM=correlation_3_place CORRELATION_STAGE=3_place \
	  CORRELATION_PATHS=$(CORRELATION_WORK)/paths.tcl
	$(PYTHON) scripts/correlation/correlation.py --work $(CORRELATION_WORK) --run $(or $(RUN_NAME),unnamed) \
	  --margins $(FLOW_TECH)/margins.tcl --out $(FLOW_REPORTS)/correlation.txt \
	  --fitted-margins $(CORRELATION_WORK)/margins_fitted.tcl

# Wire and via RC fitted to the final extraction into flow/tech/setrc_fitted.tcl,
# which the technology set-up installs; RUN_NAME names the run fitted
rc-fit: final
	@[ -n "$(RUN_NAME)" ] || { echo "rc-fit: set RUN_NAME to the name of the run fitted"; exit 1; }
	@mkdir -p $(CORRELATION_WORK)
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/correlation/wire_lengths.tcl \
	  RUN_LOG_NAME_STEM=rc_fit_wires CORRELATION_WORK=$(CORRELATION_WORK)
	$(PYTHON) scripts/correlation/fit_rc.py --wires $(CORRELATION_WORK)/wires.tsv \
	  --spef $(FLOW_RESULTS)/6_final.spef --run $(RUN_NAME) \
	  --out flow/tech/setrc_fitted.tcl --check $(FLOW_REPORTS)/rc_fit.txt
	$(PYTHON) flow/tech/gen_tech.py --out $(FLOW_TECH)

# ----------------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------------

# Synthesized cells and flops per unit, and each stage's cells by origin;
# they read existing databases and run no flow stage
UNIT_DATABASE ?= $(FLOW_RESULTS)/1_synth.odb
SPLIT_STAGES  ?= 3_place 6_final
CELL_REPORTS  ?= $(FLOW_REPORTS)
OPENROAD_PY    = openroad -python -exit -no_splash -threads 1

.PHONY: unit-cells cell-split

unit-cells:
	@mkdir -p $(CELL_REPORTS)
	$(OPENROAD_PY) scripts/unit_cells.py $(UNIT_DATABASE) $(CELL_REPORTS)/unit_cells.txt

cell-split:
	@mkdir -p $(CELL_REPORTS)
	@for stage in $(SPLIT_STAGES); do \
	  $(OPENROAD_PY) scripts/cell_split.py $(FLOW_RESULTS)/$$stage.odb $(CELL_REPORTS)/cell_split_$$stage.txt || exit 1; \
	done

# ----------------------------------------------------------------------------
# Path record
# ----------------------------------------------------------------------------

# Worst path of each path group (register to register, into and out of the
# macros, from inputs, to outputs, into clock gates) for setup at SS and
# hold at FF and TT in both modes, and every failing endpoint, on the final
# database with its extraction; one session for each corner and mode
PATH_DATABASE ?= $(FLOW_RESULTS)/6_final.odb
PATH_SPEF     ?= $(FLOW_RESULTS)/6_final.spef
PATH_OUT      ?= $(FLOW_REPORTS)/paths

.PHONY: path-record

path-record:
	PATH_DATABASE=$(PATH_DATABASE) PATH_SPEF=$(PATH_SPEF) PATH_OUT=$(PATH_OUT) FLOW_HOME=$(FLOW_HOME) \
	  NUM_CORES=$(NUM_CORES) openroad -exit -no_init -no_splash -threads 1 scripts/path_groups.tcl

# ----------------------------------------------------------------------------
# Pictures and run record
# ----------------------------------------------------------------------------

# Layout picture without supply nets or wires, and the clock tree coloured by
# branch, drawn offscreen from the final database
PICTURE_DATABASE ?= $(FLOW_RESULTS)/6_final.odb
PICTURE_OUT      ?= $(FLOW_REPORTS)/pictures

.PHONY: pictures record

pictures:
	QT_QPA_PLATFORM=offscreen PICTURE_DATABASE=$(PICTURE_DATABASE) PICTURE_OUT=$(PICTURE_OUT) \
	  openroad -no_init -no_splash -exit -threads 1 scripts/pictures.tcl

# The path record and the pictures of a run, copied into its folder under
# runs/: make record RUN=f01_route
RUN ?=

record: path-record pictures
	@[ -n "$(RUN)" ] || { echo "record: name the run folder, RUN=NAME"; exit 1; }
	@mkdir -p runs/$(RUN)
	cp $(PATH_OUT)/path_groups.txt $(PATH_OUT)/worst_setup_paths.txt $(PATH_OUT)/worst_hold_paths.txt runs/$(RUN)/
	cp $(PICTURE_OUT)/layout.png $(PICTURE_OUT)/clock_tree.png runs/$(RUN)/

# Hand-off views
# ----------------------------------------------------------------------------

# Views for chip integration from the final database: GDS, abstract LEF,
# Liberty at each corner, netlists, SPEF and the SDC of each mode, in
# build/handoff. The results folder is a variable so that any run's final
# database can be handed off: make -o final handoff HANDOFF_RESULTS=DIR
HANDOFF_RESULTS ?= $(FLOW_RESULTS)
HANDOFF_DIR     ?= $(abspath build/handoff)
HANDOFF_CORNERS  = SS TT FF
HANDOFF_MODES    = func shift
HANDOFF_WORK     = $(HANDOFF_DIR)/work
HANDOFF_RUN      = $(ORFS) run HANDOFF_DATABASE=$(HANDOFF_RESULTS)/6_final.odb

# The kit has one OpenRCX rule set, so one extraction serves every corner
HANDOFF_RC_CORNERS = nominal

# Loads outside the block (fF) at which each output's clock-to-output is
# taken from the block's own timing for the model's output tables, which
# reach 92 fF: write_timing_model leaves out each output wire's resistance
HANDOFF_OUTPUT_LOADS = 0 5 20 80

.PHONY: handoff handoff-check

handoff: final
	@for file in 6_final.odb 6_final.gds 6_final.spef; do \
	  [ -f $(HANDOFF_RESULTS)/$$file ] || { echo "handoff: $(HANDOFF_RESULTS)/$$file is missing"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_WORK)
	@for mode in $(HANDOFF_MODES); do \
	  $(HANDOFF_RUN) RUN_SCRIPT=$(FLOW_ROOT)/scripts/handoff/mode_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$$mode \
	    HANDOFF_MODE=$$mode HANDOFF_SDC=$(HANDOFF_DIR)/sdc/tilemem_$$mode.sdc \
	    $$( [ $$mode = func ] && echo HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/model_func.sdc ) || exit 1; \
	done
	@for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_RUN) RUN_SCRIPT=$(FLOW_ROOT)/scripts/handoff/timing_model.tcl RUN_LOG_NAME_STEM=handoff_lib_$$corner \
	    HANDOFF_CORNER=$$corner HANDOFF_SPEF=$(HANDOFF_RESULTS)/6_final.spef \
	    HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/model_func.sdc \
	    HANDOFF_LIBERTY=$(HANDOFF_DIR)/lib/tilemem_$$corner.lib || exit 1; \
	done
	@for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_RUN) RUN_SCRIPT=$(FLOW_ROOT)/scripts/handoff/check_timing.tcl RUN_LOG_NAME_STEM=handoff_boundary_$$corner \
	    HANDOFF_CHECK_ROLE=block HANDOFF_CORNER=$$corner HANDOFF_SDC=$(HANDOFF_DIR)/sdc/tilemem_func.sdc \
	    HANDOFF_SPEF=$(HANDOFF_RESULTS)/6_final.spef HANDOFF_CHECK_LOAD_FF=5 \
	    HANDOFF_CHECK_TABLE=$(HANDOFF_WORK)/boundary_$$corner.tsv \
	    HANDOFF_OUTPUT_LOADS="$(HANDOFF_OUTPUT_LOADS)" HANDOFF_OUTPUT_TABLE=$(HANDOFF_WORK)/outputs_$$corner.tsv || exit 1; \
	  $(PYTHON) scripts/handoff/output_arcs.py --liberty $(HANDOFF_DIR)/lib/tilemem_$$corner.lib \
	    --table $(HANDOFF_WORK)/outputs_$$corner.tsv --corner $$corner || exit 1; \
	  $(PYTHON) scripts/handoff/early_model.py --liberty $(HANDOFF_DIR)/lib/tilemem_$$corner.lib \
	    --table $(HANDOFF_WORK)/boundary_$$corner.tsv --corner $$corner \
	    --out $(HANDOFF_DIR)/lib/tilemem_$${corner}_early.lib || exit 1; \
	done
	$(HANDOFF_RUN) RUN_SCRIPT=$(FLOW_ROOT)/scripts/handoff/layout_views.tcl RUN_LOG_NAME_STEM=handoff_layout \
	  HANDOFF_LEF=$(HANDOFF_DIR)/lef/tilemem.lef \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/netlist/tilemem.v HANDOFF_PG_NETLIST=$(HANDOFF_DIR)/netlist/tilemem_pg.v
	@mkdir -p $(HANDOFF_DIR)/gds $(HANDOFF_DIR)/spef
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_DIR)/gds/tilemem.gds
	@for rc in $(HANDOFF_RC_CORNERS); do \
	  cp $(HANDOFF_RESULTS)/6_final.spef $(HANDOFF_DIR)/spef/tilemem_$$rc.spef || exit 1; \
	done
	@echo "handoff: views of $(HANDOFF_RESULTS) in $(HANDOFF_DIR)"

# ----------------------------------------------------------------------------
# Hand-off read-back
# ----------------------------------------------------------------------------

# Each view read back in the installed tools: the LEF and Liberty around one
# instance of the block against the block's own boundary timing with the
# corner's SPEF, the GDS in KLayout, the netlists in yosys and OpenROAD.
# HANDOFF_SELF_TEST=1 checks a copy with one LEF pin removed, one setup arc
# of the SS model and one output arc of the FF early copy moved instead, and
# passes only if all three are caught.
HANDOFF_SELF_TEST  ?= 0
HANDOFF_CHECK_VIEWS = $(if $(filter 1,$(HANDOFF_SELF_TEST)),$(HANDOFF_DIR)_broken,$(HANDOFF_DIR))
HANDOFF_CHECK_WORK  = $(HANDOFF_CHECK_VIEWS)_check
HANDOFF_CHECK_RUN   = $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/handoff/check_timing.tcl \
                        HANDOFF_SDC=$(HANDOFF_CHECK_VIEWS)/sdc/tilemem_func.sdc HANDOFF_CHECK_LOAD_FF=5

# The model against the flat block: within 3 ps. The output tables come
# from the block's timing at HANDOFF_OUTPUT_LOADS and are read here at the
# check's load, between them; write_timing_model's own tables left out each
# output wire's resistance (3.55 ps at FF in run r5).
HANDOFF_TOLERANCE_PS = 3

# The kit ships the SRAM macros as LEF and Liberty only
HANDOFF_NO_LAYOUT = fakeram_256x128 fakeram_256x64

HANDOFF_NETLIST_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*) \
                       $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
                       $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

handoff-check:
	@[ -d $(HANDOFF_DIR)/lib ] || { echo "handoff-check: no views in $(HANDOFF_DIR); run make handoff"; exit 1; }
	rm -rf $(HANDOFF_CHECK_WORK) && mkdir -p $(HANDOFF_CHECK_WORK)
	$(if $(filter 1,$(HANDOFF_SELF_TEST)),$(PYTHON) scripts/handoff/check_views.py break --views $(HANDOFF_DIR) --out $(HANDOFF_CHECK_VIEWS))
	$(PYTHON) scripts/handoff/check_views.py wrapper --netlist $(HANDOFF_CHECK_VIEWS)/netlist/tilemem.v \
	  --out $(HANDOFF_CHECK_WORK)/wrapper.v
	@for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_CHECK_RUN) RUN_LOG_NAME_STEM=handoff_check_block_$$corner HANDOFF_CHECK_ROLE=block \
	    HANDOFF_CORNER=$$corner HANDOFF_DATABASE=$(HANDOFF_RESULTS)/6_final.odb \
	    HANDOFF_SPEF=$(HANDOFF_CHECK_VIEWS)/spef/tilemem_$(firstword $(HANDOFF_RC_CORNERS)).spef \
	    HANDOFF_CHECK_TABLE=$(HANDOFF_CHECK_WORK)/block_$$corner.tsv || exit 1; \
	  $(HANDOFF_CHECK_RUN) RUN_LOG_NAME_STEM=handoff_check_model_$$corner HANDOFF_CHECK_ROLE=model \
	    HANDOFF_CORNER=$$corner HANDOFF_LEF=$(HANDOFF_CHECK_VIEWS)/lef/tilemem.lef \
	    HANDOFF_LIBERTY=$(HANDOFF_CHECK_VIEWS)/lib/tilemem_$$corner.lib \
	    HANDOFF_EARLY_LIBERTY=$(HANDOFF_CHECK_VIEWS)/lib/tilemem_$${corner}_early.lib \
	    HANDOFF_WRAPPER=$(HANDOFF_CHECK_WORK)/wrapper.v \
	    HANDOFF_CHECK_TABLE=$(HANDOFF_CHECK_WORK)/model_$$corner.tsv || exit 1; \
	done
	klayout -b -r scripts/handoff/check_gds.py -rd gds=$(HANDOFF_CHECK_VIEWS)/gds/tilemem.gds \
	  -rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  -rd out=$(HANDOFF_CHECK_WORK)/gds.json
	@{ for lib in $(HANDOFF_NETLIST_LIBS); do echo "read_liberty -lib $$lib"; done; \
	   echo "read_verilog $(HANDOFF_CHECK_VIEWS)/netlist/tilemem.v"; \
	   echo "hierarchy -check -top tilemem"; echo "stat"; } > $(HANDOFF_CHECK_WORK)/netlist.ys
	TMPDIR=/tmp yosys -q -s $(HANDOFF_CHECK_WORK)/netlist.ys -l $(HANDOFF_CHECK_WORK)/netlist_yosys.log > /dev/null
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/handoff/check_netlist.tcl RUN_LOG_NAME_STEM=handoff_check_netlist \
	  HANDOFF_PG_NETLIST=$(HANDOFF_CHECK_VIEWS)/netlist/tilemem_pg.v HANDOFF_CHECK_TABLE=$(HANDOFF_CHECK_WORK)/netlist_pg.tsv
	$(PYTHON) scripts/handoff/check_views.py compare --views $(HANDOFF_CHECK_VIEWS) --work $(HANDOFF_CHECK_WORK) \
	  --report $(HANDOFF_CHECK_WORK)/report.txt --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) \
	  --rc-corners $(HANDOFF_RC_CORNERS) --signal-layers M2 M3 M4 M5 M6 M7 --supply-layers M8 M9 \
	  --obstructed-layers M1 M2 M3 M4 M5 M6 M7 --macros-without-layout $(HANDOFF_NO_LAYOUT) \
	  --tolerance-ps $(HANDOFF_TOLERANCE_PS) \
	  $(if $(filter 1,$(HANDOFF_SELF_TEST)),--expect $(HANDOFF_CHECK_VIEWS)/expected_failures.txt)

# ----------------------------------------------------------------------------
# Integration notes
# ----------------------------------------------------------------------------

# Figures of doc/integration.rst from one run, named by DOC_RUN: its final
# database and hand-off views (make handoff handoff-check first), the own
# clock and power measurements and the sign-off report. For run f01:
#   make -o final integration-doc DOC_RUN=f01 HANDOFF_RESULTS=DIR FLOW_REPORTS=DIR SIGNOFF_REPORT=FILE
DOC_RUN        ?=
SIGNOFF_REPORT ?= build/signoff/tilemem/report.json
DOC_WORK        = build/integration_doc

.PHONY: integration-doc

integration-doc: final
	@[ -n "$(DOC_RUN)" ] || { echo "integration-doc: name the run in DOC_RUN"; exit 1; }
	@mkdir -p $(DOC_WORK)
	$(HANDOFF_RUN) RUN_SCRIPT=$(FLOW_ROOT)/scripts/handoff/pin_table.tcl RUN_LOG_NAME_STEM=integration_pins \
	  HANDOFF_PIN_TABLE=$(abspath $(DOC_WORK))/pins.tsv
	$(PYTHON) scripts/handoff/integration_doc.py --run $(DOC_RUN) --pins $(DOC_WORK)/pins.tsv \
	  --signoff-config $(CONFIG) --limits signoff/tilemem.limits.toml --signoff-report $(SIGNOFF_REPORT) \
	  --clock-report $(FLOW_REPORTS)/measure_clock.txt --power-report $(FLOW_REPORTS)/measure_power_final.txt \
	  --scan-chains $(HANDOFF_RESULTS)/scan_chains.txt --views $(HANDOFF_DIR) --check $(HANDOFF_DIR)_check \
	  --sdc flow/sdc/tilemem_func.sdc --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  --out doc/integration_figures.rst

# Figures of doc/flow_setup.rst from the installed technology set-up, the
# fit in flow/tech and a correlation record: make flow-setup-doc RECORD=runs/f01_route
RECORD ?=

.PHONY: flow-setup-doc

flow-setup-doc: tech
	@[ -n "$(RECORD)" ] || { echo "flow-setup-doc: name the run record folder in RECORD"; exit 1; }
	$(PYTHON) scripts/handoff/tech_doc.py --tech build/tech --kit-setrc $(FLOW_HOME)/platforms/asap7/setRC.tcl \
	  --fitted flow/tech/setrc_fitted.tcl --record $(RECORD)/correlation.txt --out doc/flow_setup_figures.rst

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

early: place
	signoff run $(CONFIG) -j $(JOBS) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

# The tests run beside synthesis and placement, and the measurements beside
# the early sign-off once the placed database exists. Each target's output
# is printed in one piece when it ends.
CI_JOBS ?= 6

.PHONY: ci-flow ci-early

ci:
	@$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target test ci-flow

# ORFS runs the steps of a stage as goals of one sub-make, which must take
# them in order, so the flow stages get a serial make of their own
ci-flow:
	@$(MAKE) --no-print-directory -j1 place
	@$(MAKE) --no-print-directory -j 2 --output-sync=target measure ci-early

# The early sign-off of the placed database, without remaking it
ci-early:
	signoff run $(CONFIG) -j $(JOBS) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

# The sign-off command, then the project's own measurements of what it does
# not check, all on the final database of FLOW_VARIANT; every part runs, and
# any failure fails the target
SIGNOFF_OWN = scan-flush clock-measure power-final correlation

signoff: final
	@status=0; \
	signoff run $(CONFIG) -D variant=$(FLOW_VARIANT) -j $(JOBS) --out build/signoff/tilemem || status=1; \
	for target in $(SIGNOFF_OWN); do \
	  $(MAKE) --no-print-directory -o final $$target || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory -o final measure MEASURE_DATABASE=$(FLOW_RESULTS)/6_final.odb \
	  MEASURE_SPEF=$(FLOW_RESULTS)/6_final.spef || { echo "signoff: measure failed"; status=1; }; \
	exit $$status

# The figure record that the sign-off command's record check compares with,
# rewritten from a sign-off run's report: make signoff-record after a
# release run, then commit runs/signoff.csv
.PHONY: signoff-record

signoff-record:
	$(PYTHON) scripts/record_figures.py --report $(SIGNOFF_REPORT) --record runs/signoff.csv
