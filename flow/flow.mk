# ----------------------------------------------------------------------------
# flow.mk  Implementation stages through OpenROAD-flow-scripts
# ----------------------------------------------------------------------------

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT    := $(abspath $(FLOW_DIR)/..)
FLOW_CONFIG  := $(FLOW_DIR)/config.mk
FLOW_SCRIPTS := $(FLOW_DIR)/scripts
FLOW_HOME    ?= /opt/orfs/flow
# ORFS's own makefiles and the design configuration read it from the environment
export FLOW_HOME

LANES        ?= 2
NUM_CORES    ?= 4
FLOW_VARIANT ?= base

FLOW_WORK    ?= $(FLOW_ROOT)/build/flow
FLOW_TECH    := $(FLOW_ROOT)/build/tech
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/tilemem/$(FLOW_VARIANT)
FLOW_REPORTS  = $(FLOW_WORK)/reports/asap7/tilemem/$(FLOW_VARIANT)
FLOW_STAMPS   = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)

# ----------------------------------------------------------------------------
# Settings passed on the command line
# ----------------------------------------------------------------------------

# The technology set-up writes the don't-use list, the Vt order, wire RC and
# stage margins; until it has run, the platform's values serve
-include $(FLOW_TECH)/tech.mk

# Make remakes the included file first, so every stage sees the set-up
$(FLOW_TECH)/tech.mk: $(FLOW_DIR)/tech/gen_tech.py
	python3 $(FLOW_DIR)/tech/gen_tech.py --out $(FLOW_TECH)

# The platform sets DONT_USE_CELLS after the design configuration is read, so
# the list goes on make's command line. DFFHQx4 and DFFLQx4 have no scan twin.
FLOW_DONT_USE = $(or $(TECH_DONT_USE_CELLS),*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*)

FLOW_SDC ?= $(FLOW_DIR)/sdc/tilemem_func.sdc

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(FLOW_CONFIG) \
         WORK_HOME=$(FLOW_WORK) \
         FLOW_VARIANT=$(FLOW_VARIANT) \
         LANES=$(LANES) \
         NUM_CORES=$(NUM_CORES) \
         SDC_FILE=$(FLOW_SDC) \
         DONT_USE_CELLS="$(FLOW_DONT_USE)"

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

# Sections of config.mk whose ruled titles match an expression
flow_sections = awk -v titles='^($(1))$$' '/^\# -+$$/ { rule = 1; next } rule && /^\# / { here = (substr($$0, 3) ~ titles) } { rule = 0 } here' $(FLOW_CONFIG)

# Values fitted to this block's extraction, sourced by setrc.tcl and
# margins.tcl where they exist
FLOW_FITTED = $(wildcard $(FLOW_DIR)/tech/setrc_fitted.tcl $(FLOW_DIR)/tech/margins_fitted.tcl)

FLOW_SYNTH_FILES = $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv)) \
                   $(FLOW_SDC) \
                   $(wildcard $(FLOW_DIR)/sdc/tilemem_common.sdc) \
                   $(FLOW_SCRIPTS)/synth.tcl \
                   $(FLOW_SCRIPTS)/enable_reset_map.v \
                   $(wildcard $(FLOW_TECH)/tech.mk)
FLOW_SYNTH_SECTIONS = Design|Macros|Corners and threshold voltages|Synthesis

FLOW_FLOORPLAN_FILES = $(FLOW_RESULTS)/1_2_yosys.v \
                       $(FLOW_RESULTS)/1_synth.sdc \
                       $(FLOW_SCRIPTS)/floorplan.tcl \
                       $(FLOW_SCRIPTS)/pins.tcl \
                       $(FLOW_SCRIPTS)/floorplan_settings.tcl \
                       $(FLOW_SCRIPTS)/macro_place.tcl \
                       $(FLOW_SCRIPTS)/tapcell.tcl \
                       $(FLOW_SCRIPTS)/pdn.tcl \
                       $(FLOW_SCRIPTS)/clock_gates.tcl \
                       $(FLOW_SCRIPTS)/macro_stacks.tcl \
                       $(wildcard $(FLOW_TECH)/setrc.tcl) $(FLOW_FITTED)
FLOW_FLOORPLAN_SECTIONS = Corners and threshold voltages|Floorplan

FLOW_PLACE_FILES = $(FLOW_STAMPS)/floorplan \
                   $(FLOW_SCRIPTS)/scan_swap.tcl \
                   $(FLOW_SCRIPTS)/scan_chains.tcl \
                   $(FLOW_SCRIPTS)/read_constraints.tcl \
                   $(FLOW_SCRIPTS)/place_repair.tcl \
                   $(wildcard $(FLOW_TECH)/setrc.tcl) $(FLOW_FITTED) \
                   $(wildcard $(FLOW_TECH)/margins.tcl)
FLOW_PLACE_SECTIONS = Corners and threshold voltages|Placement

FLOW_CTS_FILES = $(FLOW_STAMPS)/place \
                 $(FLOW_SCRIPTS)/cts_prepare.tcl \
                 $(FLOW_SCRIPTS)/cts.tcl \
                 $(FLOW_SCRIPTS)/clock_tree.tcl \
                 $(FLOW_SCRIPTS)/scan_reorder.tcl \
                 $(FLOW_SCRIPTS)/read_constraints.tcl \
                 $(wildcard $(FLOW_TECH)/setrc.tcl) $(FLOW_FITTED) \
                 $(wildcard $(FLOW_TECH)/margins.tcl)
FLOW_CTS_SECTIONS = Corners and threshold voltages|Placement|Clock tree

FLOW_ROUTE_FILES = $(FLOW_STAMPS)/cts \
                   $(FLOW_SCRIPTS)/route_settings.tcl \
                   $(FLOW_SCRIPTS)/route_post.tcl \
                   $(wildcard $(FLOW_TECH)/margins.tcl) $(FLOW_FITTED)
FLOW_ROUTE_SECTIONS = Corners and threshold voltages|Placement|Routing

# The hold ECO reads the routed, filled database (5_3_fillcell.odb, which
# ORFS copies to 5_route.odb) and its result replaces 5_route.odb, which
# ORFS's finishing steps read
FLOW_ECO_FILES = $(FLOW_STAMPS)/route \
                 $(FLOW_STAMPS)/eco_settings \
                 $(FLOW_SCRIPTS)/eco_hold.tcl \
                 $(FLOW_SCRIPTS)/route_settings.tcl \
                 $(wildcard $(FLOW_TECH)/margins.tcl) $(FLOW_FITTED)
FLOW_ECO_SECTIONS = Corners and threshold voltages|Placement|Routing

# FLOW_ECO = 1 puts the hold ECO stage ahead of the finishing steps; the
# final results then come from 5_4_eco.odb. It is on by default since run
# r1e (this stage on release 1.0's routed database: routed clean, hold met
# in sign-off at every corner); release 1.0 itself ran with it off.
FLOW_ECO ?= 1
FLOW_FINAL_INPUT = $(if $(filter 1,$(FLOW_ECO)),eco,route)

FLOW_FINAL_FILES = $(FLOW_STAMPS)/$(FLOW_FINAL_INPUT) \
                   $(FLOW_SCRIPTS)/final_settings.tcl
FLOW_FINAL_SECTIONS = Corners and threshold voltages|Finishing

# Content hash of a stage's files, config.mk sections and command-line settings
flow_hash = { cat $(1); $(call flow_sections,$(2)); echo '$(LANES) $(FLOW_DONT_USE)'; } | sha256sum | cut -d ' ' -f 1

# Runs the ORFS steps of a stage unless its stamp holds the same hash
# $(1) stage, $(2) files, $(3) config.mk sections, $(4) ORFS targets, $(5) database
define flow_stage
	@mkdir -p $(FLOW_STAMPS)
	@hash=$$($(call flow_hash,$(2),$(3))); \
	if [ -f $(5) ] && [ "$$hash" = "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, keeping $(notdir $(5))"; \
	else \
	  rm -f $(FLOW_STAMPS)/$(1) && \
	  $(ORFS) $(4) && \
	  echo "$$hash" > $(FLOW_STAMPS)/$(1); \
	fi
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: synth floorplan place place-report check-floorplan cts route eco final stage-report clock-paths

synth:
	$(call flow_stage,synth,$(FLOW_SYNTH_FILES),$(FLOW_SYNTH_SECTIONS),do-yosys-canonicalize do-yosys do-1_synth,$(FLOW_RESULTS)/1_synth.odb)
	@cat $(FLOW_REPORTS)/synth_cells.txt

floorplan: synth
	$(call flow_stage,floorplan,$(FLOW_FLOORPLAN_FILES),$(FLOW_FLOORPLAN_SECTIONS),do-floorplan,$(FLOW_RESULTS)/2_floorplan.odb)

place: floorplan
	$(call flow_stage,place,$(FLOW_PLACE_FILES),$(FLOW_PLACE_SECTIONS),do-place,$(FLOW_RESULTS)/3_place.odb)
	$(FLOW_PLACE_REPORT)
	$(FLOW_CHECK_FLOORPLAN)
	@$(ORFS) elapsed

cts: place
	$(call flow_stage,cts,$(FLOW_CTS_FILES),$(FLOW_CTS_SECTIONS),do-cts,$(FLOW_RESULTS)/4_cts.odb)
	$(call flow_stage_report,4_cts)

route: cts
	$(call flow_stage,route,$(FLOW_ROUTE_FILES),$(FLOW_ROUTE_SECTIONS),do-route,$(FLOW_RESULTS)/5_route.odb)
	$(call flow_stage_report,5_route)

# The first round trims the macro clock taps, repairs hold on the routed
# database's extraction and routes every signal net again from its guide
# (5_4_eco_1.odb). FLOW_ECO_ROUNDS = 2 adds a second round, which repairs
# hold on the extraction of that route and routes only the nets that it
# changes (5_4_eco.odb). It is off: in release run r7 the route of the
# second round's 24 changed nets held at the same 39 violations before and
# after their wires were freed, and the round would then route every net
# again (runs/r7_stopped). With one round, 5_4_eco_1.odb is copied to
# 5_4_eco.odb.
FLOW_ECO_ROUNDS ?= 1
# The first round keeps, in its route of every net, the wires of the nets on
# port paths that its repair left under this hold slack (ps): trial e8 on
# run r6's routed database kept 875 nets, routed clean and left scan_in[7]'s
# path at +7.70 ps at FF, which r6's route of every net had taken to -9.64
# ps (runs/e8_eco_keep_port_nets). 0 keeps none.
FLOW_ECO_KEEP_PORT_MARGIN ?= 20
FLOW_ECO_RUN = run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_hold.tcl ECO_MODE_SDC=$(FLOW_RESULTS)/1_2_yosys.sdc
FLOW_ECO_ROUND_1 = $(FLOW_ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_1 ECO_ROUTE=all ECO_TRIM=1 \
                     ECO_KEEP_PORT_MARGIN=$(FLOW_ECO_KEEP_PORT_MARGIN) \
                     ECO_INPUT=$(FLOW_RESULTS)/5_3_fillcell.odb ECO_OUTPUT=$(FLOW_RESULTS)/5_4_eco_1.odb
FLOW_ECO_ROUND_2 = $(FLOW_ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco ECO_ROUTE=changed ECO_TRIM=0 \
                     ECO_INPUT=$(FLOW_RESULTS)/5_4_eco_1.odb ECO_OUTPUT=$(FLOW_RESULTS)/5_4_eco.odb
FLOW_ECO_LAST = $(if $(filter 2,$(FLOW_ECO_ROUNDS)),$(ORFS) $(FLOW_ECO_ROUND_2),\
                  cp $(FLOW_RESULTS)/5_4_eco_1.odb $(FLOW_RESULTS)/5_4_eco.odb && \
                  cp $(FLOW_RESULTS)/5_4_eco_1.sdc $(FLOW_RESULTS)/5_4_eco.sdc && \
                  cp $(FLOW_REPORTS)/5_4_eco_1_repair.txt $(FLOW_REPORTS)/5_4_eco_repair.txt)

# The stage's settings from make's command line, written where its hash reads them
eco: route
	@mkdir -p $(FLOW_STAMPS)
	@echo 'rounds $(FLOW_ECO_ROUNDS) keep_port_margin_ps $(FLOW_ECO_KEEP_PORT_MARGIN)' > $(FLOW_STAMPS)/eco_settings
	$(call flow_stage,eco,$(FLOW_ECO_FILES),$(FLOW_ECO_SECTIONS),$(FLOW_ECO_ROUND_1) && $(FLOW_ECO_LAST),$(FLOW_RESULTS)/5_4_eco.odb)
	cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb
	$(call flow_stage_report,5_4_eco)

final: $(FLOW_FINAL_INPUT)
	$(call flow_stage,final,$(FLOW_FINAL_FILES),$(FLOW_FINAL_SECTIONS),do-finish do-gds,$(FLOW_RESULTS)/6_final.gds)
	$(call flow_stage_report,6_final)
	@$(ORFS) elapsed

# Reports and checks read the placed database and change nothing
FLOW_PLACE_REPORT = $(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/place_report.tcl RUN_LOG_NAME_STEM=3_report

CHECK_DATABASE ?= $(FLOW_RESULTS)/3_place.odb
FLOW_CHECK_FLOORPLAN = $(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/check_floorplan.tcl \
                         RUN_LOG_NAME_STEM=3_check_floorplan CHECK_DATABASE=$(CHECK_DATABASE)

place-report:
	$(FLOW_PLACE_REPORT)

# Timing at both corners, clock latency by branch, macro clock offsets and
# routing figures of a stage's database: make stage-report REPORT_STAGE=5_1_grt
flow_stage_report = $(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/stage_report.tcl \
                      RUN_LOG_NAME_STEM=$(1)_report REPORT_STAGE=$(1)

REPORT_STAGE ?= 4_cts
stage-report:
	$(call flow_stage_report,$(REPORT_STAGE))

# Clock paths of a branch's latest registers, cell by cell:
# make clock-paths REPORT_STAGE=5_1_grt CLOCK_BRANCH=save
CLOCK_BRANCH ?= save
CLOCK_PATHS  ?= 5
clock-paths:
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/clock_paths.tcl \
	  RUN_LOG_NAME_STEM=$(REPORT_STAGE)_clock_paths REPORT_STAGE=$(REPORT_STAGE) \
	  CLOCK_BRANCH=$(CLOCK_BRANCH) CLOCK_PATHS=$(CLOCK_PATHS)

check-floorplan:
	$(FLOW_CHECK_FLOORPLAN)

# ----------------------------------------------------------------------------
# Measurements
# ----------------------------------------------------------------------------

# Targets that the sign-off command does not measure: idle against save
# power, Vt shares, gated flops and utilization. Each script writes
# measure_NAME.txt and fails on a missed limit. All four run before make
# stops.
MEASURE_DATABASE ?= $(FLOW_RESULTS)/3_place.odb
MEASURE_SCRIPTS   = power_ratio vt_share gated_flops utilization

.PHONY: measure

measure:
	@mkdir -p $(FLOW_REPORTS)
	@failed=""; \
	for script in $(MEASURE_SCRIPTS); do \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/$$script.tcl RUN_LOG_NAME_STEM=measure_$$script \
	    MEASURE_DATABASE=$(MEASURE_DATABASE) MEASURE_REPORT=$(FLOW_REPORTS)/measure_$$script.txt \
	    $(if $(MEASURE_SPEF),MEASURE_SPEF=$(MEASURE_SPEF)) || failed="$$failed $$script"; \
	done; \
	if [ -n "$$failed" ]; then echo "measure: failed:$$failed"; exit 1; fi
