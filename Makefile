SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN := ranging_estimator
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

BUILD := build/flow
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
STAMPS := $(BUILD)/stamps
VIEWS := $(BUILD)/views

RTL_FILES := $(sort $(wildcard rtl/*.v))

# The functional SDC, or a bare two-clock stand-in while it is missing
SDC_SOURCE := constraints/$(DESIGN).sdc
SDC_FILE := $(if $(wildcard $(SDC_SOURCE)),$(SDC_SOURCE),$(BUILD)/stand_in.sdc)
SHIFT_SDC := constraints/$(DESIGN)_shift.sdc

# Edits for the ECO stage, sourced ahead of its timing repair
ECO_SCRIPT ?=
export FLOW_HOME THREADS SDC_FILE ECO_SCRIPT
export RTL_FILES := $(RTL_FILES)

YOSYS ?= yosys
OPENROAD ?= openroad

# LIBERTY
# Yosys reads no gzip, so every corner's cell Liberty is unpacked under build.
LIBERTY_GZ := $(foreach vt,LVT SLVT,$(foreach corner,SS FF TT,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(corner)_nldm_2*.lib.gz)))
LIBERTY := $(patsubst $(PLATFORM_DIR)/lib/NLDM/%.gz,$(BUILD)/lib/%,$(LIBERTY_GZ))

# STAGE INPUTS
SETUP := flow/setup.tcl
SYNTH_INPUTS := flow/synth.tcl $(SETUP) $(RTL_FILES)
FLOORPLAN_INPUTS := $(BUILD)/1_synth.v $(SDC_FILE) $(SETUP) \
	$(wildcard flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl flow/spares.tcl)
PLACE_INPUTS := $(BUILD)/2_floorplan.odb $(SDC_FILE) $(SETUP) $(wildcard flow/place.tcl flow/scan.tcl flow/spares.tcl)
CTS_INPUTS := $(BUILD)/3_place.odb $(SDC_FILE) $(SHIFT_SDC) $(SETUP) flow/cts.tcl flow/cts_shift.tcl flow/spares.tcl \
	flow/clock_slew.tcl
ROUTE_INPUTS := $(BUILD)/4_cts.odb $(SDC_FILE) $(SETUP) flow/route.tcl
FINAL_INPUTS := $(BUILD)/5_route.odb $(SDC_FILE) $(SETUP) flow/final.tcl
VIEWS_INPUTS := $(BUILD)/7_eco.odb $(SDC_FILE) constraints/$(DESIGN)_shift.sdc $(SETUP) flow/views.tcl
ECO_INPUTS := $(BUILD)/6_final.odb $(SDC_FILE) $(SETUP) flow/eco.tcl $(ECO_SCRIPT)

.PHONY: all libs synth floorplan place cts route final views eco clean clean_synth clean_layout FORCE
FORCE:

all: eco views

libs: $(LIBERTY)

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
final: $(BUILD)/6_final.odb
views: $(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN)_fast.lib
eco: $(BUILD)/7_eco.odb

# CONTENT STAMPS
# A stage runs again when the content of its inputs changes. File dates alone can't tell,
# because every checkout gives the sources new ones, so each stage hangs on a stamp that
# holds its inputs' sha256 and is rewritten only when that changes.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# RUN AND LOG
# $(call run,NAME,COMMAND): log under build/flow/logs, with wall time and peak memory
define run
	@mkdir -p $(LOGS) $(REPORTS)
	/usr/bin/time -f "$(1): %e s wall, %M kB peak" -o $(LOGS)/$(1).time $(2) > $(LOGS)/$(1).log 2>&1 \
		|| { tail -n 40 $(LOGS)/$(1).log; exit 1; }
	@cat $(LOGS)/$(1).time | tee -a $(LOGS)/runtimes.txt
endef

# $(call openroad_stage,NAME,SCRIPT[,ENVIRONMENT])
openroad_stage = $(call run,$(1),env $(3) $(OPENROAD) -exit -no_init -threads $(THREADS) $(2))

$(BUILD)/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(BUILD)/stand_in.sdc:
	@mkdir -p $(@D)
	printf '%s\n' \
		'create_clock -name clk -period 892.857 [get_ports clk]' \
		'create_clock -name hclk -period 2500 [get_ports hclk]' \
		'set_clock_groups -asynchronous -group clk -group hclk' > $@

# SYNTHESIS
$(STAMPS)/synth.stamp: $(SYNTH_INPUTS) FORCE
	$(stamp)

$(BUILD)/1_synth.v: $(STAMPS)/synth.stamp | $(LIBERTY)
	$(call run,1_synth,$(YOSYS) -c flow/synth.tcl)

# FLOORPLAN, PDN AND PLACEMENT
$(STAMPS)/floorplan.stamp: $(FLOORPLAN_INPUTS) FORCE
	$(stamp)

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.stamp | $(LIBERTY)
	$(call openroad_stage,2_floorplan,flow/floorplan.tcl)

$(STAMPS)/place.stamp: $(PLACE_INPUTS) FORCE
	$(stamp)

$(BUILD)/3_place.odb: $(STAMPS)/place.stamp | $(LIBERTY)
	$(call openroad_stage,3_place,flow/place.tcl)

# CLOCK TREE, ROUTING AND FINISH
$(STAMPS)/cts.stamp: $(CTS_INPUTS) FORCE
	$(stamp)

# The tree and functional repair, hold repair in shift mode, then clock slew at TT
$(BUILD)/4_cts.odb: $(STAMPS)/cts.stamp | $(LIBERTY)
	$(call openroad_stage,4_1_cts,flow/cts.tcl)
	$(call openroad_stage,4_2_cts_shift,flow/cts_shift.tcl)
	$(call openroad_stage,4_3_clock_slew,flow/clock_slew.tcl)

$(STAMPS)/route.stamp: $(ROUTE_INPUTS) FORCE
	$(stamp)

$(BUILD)/5_route.odb: $(STAMPS)/route.stamp | $(LIBERTY)
	$(call openroad_stage,5_route,flow/route.tcl)

$(STAMPS)/final.stamp: $(FINAL_INPUTS) FORCE
	$(stamp)

$(BUILD)/6_final.odb: $(STAMPS)/final.stamp | $(LIBERTY)
	$(call openroad_stage,6_final,flow/final.tcl)

# VIEWS
# One session for each corner: with both loaded, the fast model would get the slow
# clock-to-output. The slow session also writes the LEF and netlist and copies the GDS,
# both SDC and the SPEF.
$(STAMPS)/views.stamp: $(VIEWS_INPUTS) FORCE
	$(stamp)

$(VIEWS)/$(DESIGN)_slow.lib: $(STAMPS)/views.stamp | $(LIBERTY)
	$(call openroad_stage,7_views_slow,flow/views.tcl,VIEW_CORNER=slow)

$(VIEWS)/$(DESIGN)_fast.lib: $(STAMPS)/views.stamp | $(LIBERTY)
	$(call openroad_stage,7_views_fast,flow/views.tcl,VIEW_CORNER=fast)

# ECO
$(STAMPS)/eco.stamp: $(ECO_INPUTS) FORCE
	$(stamp)

$(BUILD)/7_eco.odb: $(STAMPS)/eco.stamp | $(LIBERTY)
	$(call openroad_stage,7_eco,flow/eco.tcl)

clean_synth:
	rm -f $(BUILD)/1_synth.v $(STAMPS)/synth.stamp

clean_layout:
	rm -f $(BUILD)/*.odb $(BUILD)/*.def $(BUILD)/*.gds $(BUILD)/*.spef $(STAMPS)/*
	rm -rf $(VIEWS)

clean:
	rm -rf $(BUILD)

# CHECKS
# Floorplan and scan targets on the placed database
.PHONY: check-floorplan ci ci-place signoff checks
check-floorplan: $(BUILD)/3_place.odb
	$(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# Continuous integration: sources, the flow through placement, early sign-off, targets
ci-place: $(BUILD)/3_place.odb

ci:
	THREADS=$(THREADS) scripts/ci.sh

# SIGN-OFF
# Every stage from a clean checkout, the whole sign-off run and the project's own checks
# Both parts always run, and the target fails if either fails.
signoff: eco views
	status=0; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --record || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

checks: check-floorplan

# RTL COVERAGE
.PHONY: coverage
coverage:
	signoff run signoff/$(DESIGN).toml --only coverage --out build/signoff/coverage -j $(THREADS)

# UNIT TESTBENCHES
# Every unit testbench of tb/unit, each in a build folder of its own under build/units. The
# detector, canceller and path search runners take their folder from OUT and lane counts as
# arguments, the others their folder as argument.
UNIT_RUNNERS := register_file sequencer ingest stream detector canceller path_search
.PHONY: units
units:
	status=0; \
	for unit in $(UNIT_RUNNERS); do \
		runner=tb/unit/run_$${unit}_unit.sh; \
		test -f $$runner || runner=tb/unit/run_$${unit}_units.sh; \
		folder=$$PWD/build/units/$$unit; \
		mkdir -p $$folder; \
		case $$unit in detector|canceller|path_search) argument= ;; *) argument=$$folder ;; esac; \
		if OUT=$$folder sh $$runner $$argument > build/units/$$unit.log 2>&1; then echo "PASS $$unit"; \
		else echo "FAIL $$unit (build/units/$$unit.log)"; status=1; fi; \
	done; \
	exit $$status

# HANDSHAKE CHECKS AGAINST THE RTL BEFORE THE RESET MEND
# The reset and handshake checks of the register file and sequencer benches must fail on
# the RTL of 74a9620, which is read from the git history (a shallow clone fails here).
HANDSHAKE_OLD := build/units_old_handshake
.PHONY: units-handshake-old
units-handshake-old:
	rm -rf $(HANDSHAKE_OLD) && mkdir -p $(HANDSHAKE_OLD)/rtl
	for file in register_file.v sequencer.v synchronizer.v synchronizer_noreset.v clock_gate.v; do \
		git show 74a9620:rtl/$$file > $(HANDSHAKE_OLD)/rtl/$$file || exit 1; \
	done
	! RTL_DIR=$$PWD/$(HANDSHAKE_OLD)/rtl sh tb/unit/run_register_file_unit.sh \
		$$PWD/$(HANDSHAKE_OLD)/register_file > $(HANDSHAKE_OLD)/register_file.log 2>&1
	! RTL_DIR=$$PWD/$(HANDSHAKE_OLD)/rtl sh tb/unit/run_sequencer_unit.sh \
		$$PWD/$(HANDSHAKE_OLD)/sequencer > $(HANDSHAKE_OLD)/sequencer.log 2>&1
	for check in fabric_timing fabric_e3_write fabric_keeps_config both_resets_clear; do \
		grep -Eq "^check $$check: [0-9]+ run, [1-9][0-9]* failed" $(HANDSHAKE_OLD)/register_file.log \
			|| { echo "FAIL $$check does not fail on 74a9620"; exit 1; }; \
	done
	for check in take_stands take_on_reset_edge no_second_take; do \
		test $$(grep -Ec "^check $$check: [0-9]+ run, [1-9][0-9]* failed" $(HANDSHAKE_OLD)/sequencer.log) -eq 3 \
			|| { echo "FAIL $$check does not fail on 74a9620 at every lane count"; exit 1; }; \
	done
	echo "PASS every handshake check fails on 74a9620"

# PAUSE PHASES
# The randomized pause run on the RTL, with its pauses counted by the sequencer's phase
.PHONY: pause-phases
pause-phases:
	scripts/pause_phase_count.sh

# NETLIST CHECKS
# Pause freeze and scan shift on the ECO stage's netlist (7_eco.v, written with its database)
.PHONY: check-cells check-pause check-four-state check-scan
check-cells: | $(LIBERTY)
	scripts/cell_models.sh

check-pause: $(BUILD)/7_eco.odb | $(LIBERTY)
	python3 scripts/pause_freeze_check.py

check-four-state: $(BUILD)/1_synth.v | $(LIBERTY)
	scripts/four_state_sim.sh

check-scan: $(BUILD)/7_eco.odb | $(LIBERTY)
	scripts/scan_shift_sim.sh

checks: check-cells check-pause check-four-state check-scan

# LAYOUT CHECKS
# On the database after the ECO stage, with its SPEF
LAYOUT_CHECK = FINAL_ODB=$(BUILD)/7_eco.odb FINAL_SPEF=$(BUILD)/7_eco.spef \
	$(OPENROAD) -exit -no_init -threads $(THREADS)
.PHONY: check-vt check-utilization check-clock-tree check-timing-report
check-vt: $(BUILD)/7_eco.odb
	$(LAYOUT_CHECK) scripts/check_vt_share.tcl

check-utilization: $(BUILD)/7_eco.odb
	$(LAYOUT_CHECK) scripts/check_utilization.tcl

check-clock-tree: $(BUILD)/7_eco.odb | $(LIBERTY)
	$(LAYOUT_CHECK) scripts/check_clock_tree.tcl

check-timing-report: $(BUILD)/7_eco.odb | $(LIBERTY)
	$(LAYOUT_CHECK) scripts/check_broadcast_pause_timing.tcl

checks: check-vt check-utilization check-clock-tree check-timing-report

# OUTLINE AND PINS
# Die, core and every signal pin's edge, place and layer against release 1.2's, whose list
# scripts/pin_list.tcl wrote from its database into tests/fixtures
.PHONY: check-pins
check-pins: $(BUILD)/7_eco.odb
	PIN_FIXTURE=tests/fixtures/pins_release_1.2.txt $(LAYOUT_CHECK) scripts/pin_list.tcl

checks: check-pins

# SPARE CELLS
# The check on the database, and on damaged copies of it, each of which it must fail
.PHONY: check-spares check-spares-faults
check-spares: $(BUILD)/7_eco.odb
	$(LAYOUT_CHECK) scripts/check_spares.tcl

check-spares-faults: $(BUILD)/7_eco.odb
	tests/cases/spares/run_faults.sh $(BUILD)/7_eco.odb build/checks/spare_faults

checks: check-spares check-spares-faults

# FABRIC RESET
# hresetn reaches its synchronizer and the bus reset gate only, and no configuration flop
# within a cycle. The ECO stage's netlist is checked unless another is given. The faults
# include a synthesis of the RTL of 74a9620, read from the git history.
FABRIC_RESET_NETLIST ?= $(BUILD)/7_eco.v
.PHONY: check-fabric-reset check-fabric-reset-faults
check-fabric-reset:
	python3 scripts/check_fabric_reset.py $(FABRIC_RESET_NETLIST)

check-fabric-reset-faults:
	JOBS=$(THREADS) tests/cases/fabric_reset/run_faults.sh $(FABRIC_RESET_NETLIST) build/checks/fabric_reset_faults

checks: check-fabric-reset check-fabric-reset-faults

# RESET AND START HANDSHAKE
# The bench of the core reset across the take and the fabric reset against bus writes, at
# the rated clocks and the ends of the clock ranges (also an extra bench of sign-off)
.PHONY: reset-handshake
reset-handshake:
	scripts/reset_handshake.sh

# HAND-OFF VIEWS
# Each view read back by the tools, against the database after the ECO stage
.PHONY: check-views
check-views: views | $(LIBERTY)
	FINAL_ODB=$(BUILD)/7_eco.odb THREADS=$(THREADS) scripts/check_views.sh

checks: check-views

# GENERATED TABLES
# The pin and supply tables of the integration notes, and the excerpt of the broadcast
# and pause timing record from the last check-timing-report
.PHONY: pin-table timing-excerpt
PIN_TABLE_UPDATE ?= doc/integration.rst
pin-table: views | $(LIBERTY)
	FINAL_ODB=$(BUILD)/7_eco.odb UPDATE=$(PIN_TABLE_UPDATE) $(OPENROAD) -exit -no_init scripts/pin_table.tcl

# The layout picture of the ECO stage's database, for runs/route.png
.PHONY: picture
picture: $(BUILD)/7_eco.odb
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit scripts/layout_picture.tcl

# The same database with the spare cells highlighted, for runs/spare_cells.png
.PHONY: spare-picture
spare-picture: $(BUILD)/7_eco.odb
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit scripts/spare_picture.tcl

timing-excerpt:
	python3 scripts/broadcast_pause_excerpt.py --update runs/broadcast_pause_timing.rst

# INTEGRATION FIGURES
# Every figure of the integration notes from this build; CHECKS_LOG is the output of make signoff
.PHONY: integration-figures integration-figures-faults
integration-figures:
	python3 scripts/integration_figures.py . --checks-log $(CHECKS_LOG) --pin-table $(PIN_TABLE_UPDATE)

integration-figures-faults:
	tests/cases/integration_figures/run_faults.sh . $(CHECKS_LOG) $(PIN_TABLE_UPDATE) build/checks/integration_figures_faults
