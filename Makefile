export FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR = build/cfar
RESULTS_DIR = $(BUILD_DIR)/results
KIT_COPY_DIR = $(BUILD_DIR)/kit
SRAM = sky130_sram_1kbyte_1rw1r_32x256_8
NUM_CORES = 8

# Runs repeat exactly only at a fixed thread count, so every step gets the same one.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD_DIR) \
	RESULTS_DIR=$(CURDIR)/$(RESULTS_DIR) \
	LOG_DIR=$(CURDIR)/$(BUILD_DIR)/logs \
	REPORTS_DIR=$(CURDIR)/$(BUILD_DIR)/reports \
	OBJECTS_DIR=$(CURDIR)/$(BUILD_DIR)/objects \
	NUM_CORES=$(NUM_CORES) \
	KLAYOUT_TECH_FILE=$(CURDIR)/$(KIT_COPY_DIR)/sky130hd.lyt \
	CFAR_SCAN_EN_FREE=1

KIT_COPIES = $(KIT_COPY_DIR)/$(SRAM).lef $(KIT_COPY_DIR)/$(SRAM)_TT_1p8V_25C.lib $(KIT_COPY_DIR)/sky130hd.lyt

.PHONY: all synth floorplan place cts route final gds ci ci-flow early check-floorplan bench bench-ci reset-x scan-shift power-sources cells clean-flow

all: place

$(KIT_COPIES) &: flow/kit_copies.tcl
	tclsh flow/kit_copies.tcl $(KIT_COPY_DIR)

# synthesis
synth: $(KIT_COPIES)
	$(ORFS) synth
	$(MAKE) --no-print-directory cells

cells:
	tclsh flow/synth_cells.tcl $(BUILD_DIR)/reports/synth_stat.txt

# floorplan, macros, pins, taps, power grid
floorplan: synth
	$(ORFS) floorplan

# placement through detailed placement
place: floorplan
	$(ORFS) place

# clock tree, routing, fill and GDS
cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

final: route
	$(ORFS) finish

gds: final

# continuous integration: global placement, early sign-off, floorplan check
ci-flow: $(KIT_COPIES)
	$(ORFS) $(CURDIR)/$(RESULTS_DIR)/3_3_place_gp.odb
	status=0; \
	$(MAKE) --no-print-directory early || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	exit $$status

early:
	signoff run signoff/cfar.toml -j $(NUM_CORES) --early $(RESULTS_DIR)/3_3_place_gp.odb --out $(BUILD_DIR)/early

check-floorplan:
	openroad -no_init -no_splash -exit -threads 1 scripts/check_floorplan.tcl

bench:
	signoff run signoff/cfar.toml -j $(NUM_CORES) --only lock,design,bench

# the bench with coverage and mutants, as CI runs it
bench-ci:
	signoff run signoff/cfar.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff-bench

# four-state simulation: no control output unknown after reset
reset-x:
	bash scripts/reset_x_check.sh $(BUILD_DIR)/reset_x

# supply feed points for the IR-drop check, from the floorplan
power-sources:
	DATABASE=$(RESULTS_DIR)/2_floorplan.odb OUT=signoff/cfar.power.toml \
		openroad -no_init -no_splash -exit -threads 1 scripts/power_sources.tcl

# scan shift through every chain
DATABASE ?= $(RESULTS_DIR)/6_final.odb

scan-shift:
	DATABASE=$(DATABASE) OUT=$(BUILD_DIR)/scan_shift bash scripts/scan_shift_check.sh

# the test command of CI: every step runs, and the last line counts them
ci:
	@passed=0; failed=0; \
	for step in bench-ci reset-x ci-flow; do \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: make $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# sign-off: the flow to GDS, the command, and the own checks on the final layout
SIGNOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
OWN_CHECKS = scan-shift reset-x $(addprefix insertion-delay-,$(SIGNOFF_CORNERS)) hold-buffers check-floorplan-final
OPENROAD = openroad -no_init -no_splash -exit -threads 1
SPEF_DIR = build/signoff/cfar/parasitics
SIGNOFF_DATABASE = build/signoff/cfar/layout/final.odb

# Insertion delay takes the last sign-off run's SPEF when it is newer than the database and
# estimates otherwise. make signoff requires the extracted one.
PARASITICS ?= auto

.PHONY: signoff own-checks signoff-command hold-buffers check-floorplan-final route-repair

# every step runs, then the passed and failed ones are listed
define run_steps
	@passed=""; failed=""; \
	for step in $(1); do \
		if $(MAKE) --no-print-directory $$step; then passed="$$passed $$step"; else failed="$$failed $$step"; echo "FAILED: make $$step"; fi; \
	done; \
	echo "passed:$${passed:- none}"; \
	echo "failed:$${failed:- none}"; \
	test -z "$$failed"
endef

signoff: export PARASITICS = extracted
signoff:
	$(call run_steps,gds signoff-command $(OWN_CHECKS))

own-checks:
	$(call run_steps,$(OWN_CHECKS))

signoff-command:
	signoff run signoff/cfar.toml -j $(NUM_CORES) --record

# The SPEF goes with sign-off's own copy of the database, whose names it uses.
insertion-delay-%:
	spef=$(SPEF_DIR)/$*.spef; database=$(DATABASE); \
	if [ $(PARASITICS) = extracted ] || [ $$spef -nt $(DATABASE) ]; then export SPEF=$$spef; database=$(SIGNOFF_DATABASE); fi; \
	DATABASE=$$database CORNER=$* $(OPENROAD) scripts/insertion_delay.tcl

hold-buffers:
	DATABASE=$(DATABASE) $(OPENROAD) scripts/hold_buffers.tcl

check-floorplan-final:
	CHECK_ODB=$(DATABASE) $(OPENROAD) scripts/check_floorplan.tcl

# hand-off views of the final layout
# Each corner gets an openroad session of its own, with only that corner's libraries loaded.
DESIGN = cfar_top
HANDOFF_DIR = $(BUILD_DIR)/handoff

.PHONY: handoff

handoff: $(KIT_COPIES)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/constraints
	cp $(RESULTS_DIR)/6_final.gds $(HANDOFF_DIR)/$(DESIGN).gds
	cp $(RESULTS_DIR)/6_final.v $(HANDOFF_DIR)/$(DESIGN).v
	cp constraints/cfar_func.sdc constraints/cfar_shift.sdc constraints/cfar_capture.sdc constraints/cfar_common.sdc $(HANDOFF_DIR)/constraints/
	DATABASE=$(RESULTS_DIR)/6_final.odb OUT=$(HANDOFF_DIR) $(OPENROAD) scripts/handoff_abstract.tcl
	for corner in $(SIGNOFF_CORNERS); do \
		DATABASE=$(RESULTS_DIR)/6_final.odb CORNER=$$corner SRAM_LIB=$(KIT_COPY_DIR)/$(SRAM)_TT_1p8V_25C.lib OUT=$(HANDOFF_DIR) \
			$(OPENROAD) scripts/handoff_views.tcl || exit 1; \
	done

clean-flow:
	rm -rf $(BUILD_DIR)

# the repair after detailed routing again, from the routed database before it (5_2_route_drt.odb,
# written by the stage), into 5_2_route_repaired.odb
# The run target pipes the log through tee, so an error is found in the log.
route-repair:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_eco_run.tcl RUN_LOG_NAME_STEM=5_2_route_repair
	! grep -q '^Error' $(BUILD_DIR)/logs/5_2_route_repair.log

# restarts one stage of the flow from its saved database, such as do-floorplan or do-place
do-%:
	$(ORFS) $@
