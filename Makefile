export FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR = build/cfar
RESULTS_DIR = $(BUILD_DIR)/results
KIT_COPY_DIR = $(BUILD_DIR)/kit
SRAM = sky130_sram_1kbyte_1rw1r_32x256_8
NUM_CORES = 8

# Runs repeat exactly only at a fixed thread count, so every step gets the same one.
orfs_in = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(1) \
	RESULTS_DIR=$(CURDIR)/$(1)/results \
	LOG_DIR=$(CURDIR)/$(1)/logs \
	REPORTS_DIR=$(CURDIR)/$(1)/reports \
	OBJECTS_DIR=$(CURDIR)/$(1)/objects \
	NUM_CORES=$(NUM_CORES) \
	KLAYOUT_TECH_FILE=$(CURDIR)/$(KIT_COPY_DIR)/sky130hd.lyt \
	CFAR_SCAN_EN_FREE=1
ORFS = $(call orfs_in,$(BUILD_DIR))

KIT_COPIES = $(KIT_COPY_DIR)/$(SRAM).lef $(KIT_COPY_DIR)/$(SRAM)_TT_1p8V_25C.lib $(KIT_COPY_DIR)/sky130hd.lyt

.PHONY: all synth floorplan place cts route final gds ci ci-flow early check-floorplan bench bench-ci bench-rev2-ci reset-x sorter-check scan-shift power-sources cells clean-flow

all: place

$(KIT_COPIES) &: flow/kit_copies.tcl flow/text_files.tcl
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

# continuous integration: global placement, then early sign-off and the floorplan check side by side
ci-flow: $(KIT_COPIES)
	$(ORFS) $(CURDIR)/$(RESULTS_DIR)/3_3_place_gp.odb
	$(call side_by_side,early:NUM_CORES=$(CI_EARLY_CORES) check-floorplan)

early:
	signoff run signoff/cfar.toml -j $(NUM_CORES) --early $(RESULTS_DIR)/3_3_place_gp.odb --out $(BUILD_DIR)/early

check-floorplan:
	openroad -no_init -no_splash -exit -threads 1 scripts/check_floorplan.tcl

bench:
	signoff run signoff/cfar.toml -j $(NUM_CORES) --only lock,design,bench

# the bench with coverage and mutants, as CI runs it
bench-ci:
	signoff run signoff/cfar.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff-bench

# the same on revision 2, whose configuration reads the updated kit
bench-rev2-ci: rev2 kit-update
	signoff run signoff/cfar_metal_eco.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff-bench-rev2

# four-state simulation: no control output unknown after reset
RESET_X_DIR ?= $(BUILD_DIR)/reset_x

reset-x:
	bash scripts/reset_x_check.sh $(RESET_X_DIR)

# sorter unit against the reference model, held outputs included
sorter-check:
	bash scripts/sorter_check.sh $(BUILD_DIR)/sorter

# supply feed points for the IR-drop check, from the floorplan
power-sources:
	DATABASE=$(RESULTS_DIR)/2_floorplan.odb OUT=signoff/cfar.power.toml \
		openroad -no_init -no_splash -exit -threads 1 scripts/power_sources.tcl

# scan shift through every chain
DATABASE ?= $(RESULTS_DIR)/6_final.odb

SCAN_SHIFT_DIR ?= $(BUILD_DIR)/scan_shift

scan-shift:
	DATABASE=$(DATABASE) OUT=$(SCAN_SHIFT_DIR) bash scripts/scan_shift_check.sh

# the test command of CI: every step runs, and the last line counts them
# The steps run side by side with fixed thread counts that add up to the 15 cores of the CI
# machine: the flow keeps the 8 of make signoff, the benches of the base and of revision 2 take 3
# each, the reset and sorter checks 1. Early sign-off (7) and the floorplan check (1) follow global
# placement within the flow's 8.
CI_DIR = $(BUILD_DIR)/ci
CI_FLOW_CORES = 8
CI_BENCH_CORES = 3
CI_EARLY_CORES = 7

# Each step writes its own log in $(CI_DIR). A colon joins a step to its settings. The logs are
# printed whole, one after another, once every step has ended, and the steps are then counted.
define side_by_side
	@mkdir -p $(CI_DIR); \
	for step in $(1); do \
		name=$${step%%:*}; \
		( start=$$(date +%s); \
		  $(MAKE) --no-print-directory $$(echo $$step | tr : ' ') > $(CI_DIR)/$$name.log 2>&1; \
		  status=$$?; \
		  echo "$$status $$(( $$(date +%s) - start ))" > $(CI_DIR)/$$name.status; \
		  echo "make $$name ended with status $$status" ) & \
	done; \
	wait; \
	for step in $(1); do \
		name=$${step%%:*}; \
		echo "==> make $$name ($(CI_DIR)/$$name.log)"; \
		cat $(CI_DIR)/$$name.log; \
	done; \
	passed=0; failed=0; \
	for step in $(1); do \
		name=$${step%%:*}; status=1; seconds=unknown; \
		if [ -f $(CI_DIR)/$$name.status ]; then read status seconds < $(CI_DIR)/$$name.status; fi; \
		if [ "$$status" = 0 ]; then passed=$$((passed + 1)); echo "passed: make $$name, $$seconds s"; \
		else failed=$$((failed + 1)); echo "FAILED: make $$name, $$seconds s, log $(CI_DIR)/$$name.log"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

ci:
	rm -rf $(CI_DIR)
	$(call side_by_side,bench-ci:NUM_CORES=$(CI_BENCH_CORES) bench-rev2-ci:NUM_CORES=$(CI_BENCH_CORES) reset-x sorter-check ci-flow:NUM_CORES=$(CI_FLOW_CORES))

# sign-off: the flow to GDS, the command, and the own checks on the final layout
SIGNOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
OWN_CHECKS = scan-shift reset-x sorter-check $(addprefix insertion-delay-,$(SIGNOFF_CORNERS)) hold-buffers check-floorplan-final
OPENROAD = openroad -no_init -no_splash -exit -threads 1
SPEF_DIR = build/signoff/cfar/parasitics
SIGNOFF_DATABASE = build/signoff/cfar/layout/final.odb

# Insertion delay takes the last sign-off run's SPEF when it is newer than the database and
# estimates otherwise. make signoff requires the extracted one.
PARASITICS ?= auto

.PHONY: signoff signoff-base signoff-eco signoff-metal own-checks signoff-command hold-buffers check-floorplan-final route-repair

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

# The flow runs alone up to routing. Then the last flow stages with the sign-off of the flow's layout
# and its own checks (5 threads) run beside the ECO from the routed database (10), which is the longer
# of the two. Once both have ended, the ECO's sign-off (13) runs beside the ECO's checks that read
# only its layout (2: the scan-shift compile takes two), and the insertion-delay checks, which read
# the sign-off's extraction, come last. Each count is pinned so that runs repeat; together they fit
# the 15 cores. The ECO runs whatever the verdict on the flow's layout.
FLOW_THREADS = 12
BASE_THREADS = 5
ECO_THREADS = 10
ECO_SIGNOFF_THREADS = 13
SIGNOFF_LOG_DIR = build/signoff-logs

signoff: export PARASITICS = extracted
signoff:
	@mkdir -p $(SIGNOFF_LOG_DIR)
	@$(MAKE) --no-print-directory route NUM_CORES=$(FLOW_THREADS) || { echo "FAILED: make route"; exit 1; }
	@status=0; \
	$(MAKE) --no-print-directory signoff-base NUM_CORES=$(BASE_THREADS) > $(SIGNOFF_LOG_DIR)/base.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory signoff-eco NUM_CORES=$(ECO_THREADS) > $(SIGNOFF_LOG_DIR)/eco.log 2>&1 & eco=$$!; \
	wait $$base || status=1; \
	wait $$eco || status=1; \
	tail -n 2 $(SIGNOFF_LOG_DIR)/base.log $(SIGNOFF_LOG_DIR)/eco.log; \
	$(MAKE) --no-print-directory eco-signoff-command NUM_CORES=$(ECO_SIGNOFF_THREADS) > $(SIGNOFF_LOG_DIR)/eco-signoff.log 2>&1 & command=$$!; \
	$(MAKE) --no-print-directory eco-layout-checks > $(SIGNOFF_LOG_DIR)/eco-layout-checks.log 2>&1 & checks=$$!; \
	wait $$command || status=1; \
	wait $$checks || status=1; \
	tail -n 1 $(SIGNOFF_LOG_DIR)/eco-signoff.log; \
	$(MAKE) --no-print-directory eco-extracted-checks > $(SIGNOFF_LOG_DIR)/eco-extracted-checks.log 2>&1 || status=1; \
	tail -n 2 $(SIGNOFF_LOG_DIR)/eco-layout-checks.log $(SIGNOFF_LOG_DIR)/eco-extracted-checks.log; \
	exit $$status

# the metal-only change on the kit-update ECO's layout, then its sign-off beside the checks that read
# only its layout; not part of make signoff
METAL_SIGNOFF_THREADS = 8
signoff-metal: export PARASITICS = extracted
signoff-metal:
	@$(MAKE) --no-print-directory metal-eco || { echo "FAILED: make metal-eco"; exit 1; }
	@status=0; \
	$(MAKE) --no-print-directory metal-signoff-command NUM_CORES=$(METAL_SIGNOFF_THREADS) > $(SIGNOFF_LOG_DIR)/metal-signoff.log 2>&1 & command=$$!; \
	$(MAKE) --no-print-directory metal-layout-checks > $(SIGNOFF_LOG_DIR)/metal-layout-checks.log 2>&1 & checks=$$!; \
	wait $$command || status=1; \
	wait $$checks || status=1; \
	tail -n 1 $(SIGNOFF_LOG_DIR)/metal-signoff.log; \
	tail -n 2 $(SIGNOFF_LOG_DIR)/metal-layout-checks.log; \
	exit $$status

signoff-base: export PARASITICS = extracted
signoff-base:
	$(call run_steps,gds signoff-command $(OWN_CHECKS))

signoff-eco: export PARASITICS = extracted
signoff-eco:
	$(call run_steps,eco)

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
# Each corner's timing view gets an openroad session of its own, with only that corner's libraries
# loaded, and each mode's SDC one with every corner's parasitics.
DESIGN = cfar_top
HANDOFF_DIR = $(BUILD_DIR)/handoff
HANDOFF_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
HANDOFF_RCX_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
HANDOFF_TECH_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
HANDOFF_CELL_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
HANDOFF_MODES = func shift capture
HANDOFF_SETTINGS = DATABASE=$(RESULTS_DIR)/6_final.odb OUT=$(HANDOFF_DIR) SRAM_LIB=$(KIT_COPY_DIR)/$(SRAM)_TT_1p8V_25C.lib \
	CELL_LIB_DIR=$(HANDOFF_LIB_DIR) RCX_DIR=$(HANDOFF_RCX_DIR)

.PHONY: handoff handoff-readback

handoff: $(KIT_COPIES)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(RESULTS_DIR)/6_final.gds $(HANDOFF_DIR)/$(DESIGN).gds
	$(HANDOFF_SETTINGS) $(OPENROAD) scripts/handoff_abstract.tcl
	for corner in $(SIGNOFF_CORNERS); do \
		$(HANDOFF_SETTINGS) CORNER=$$corner $(OPENROAD) scripts/handoff_views.tcl || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do \
		$(HANDOFF_SETTINGS) MODE=$$mode $(OPENROAD) scripts/handoff_sdc.tcl || exit 1; \
	done

# every view read back as chip integration reads it, each check in an openroad session of its own
READBACK_DIR = $(HANDOFF_DIR)_readback
READBACK_SETTINGS = HANDOFF_DIR=$(HANDOFF_DIR) WORK=$(READBACK_DIR) TECH_LEF=$(HANDOFF_TECH_LEF) CELL_LEF=$(HANDOFF_CELL_LEF) \
	SRAM_LEF=$(KIT_COPY_DIR)/$(SRAM).lef SRAM_LIB=$(KIT_COPY_DIR)/$(SRAM)_TT_1p8V_25C.lib CELL_LIB_DIR=$(HANDOFF_LIB_DIR)
READBACK_STEPS = readback-gds readback-supplies $(addprefix readback-abstract-,$(SIGNOFF_CORNERS)) \
	$(foreach corner,$(SIGNOFF_CORNERS),$(addprefix readback-timing-$(corner)-,$(HANDOFF_MODES)))

handoff-readback:
	rm -rf $(READBACK_DIR)
	mkdir -p $(READBACK_DIR)
	$(call run_steps,$(READBACK_STEPS))

readback-gds:
	python3 scripts/handoff_readback_gds.py $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).lef > $(READBACK_DIR)/gds.log 2>&1; \
	status=$$?; cat $(READBACK_DIR)/gds.log; exit $$status

readback-supplies:
	$(READBACK_SETTINGS) CHECK=supplies $(OPENROAD) -log $(READBACK_DIR)/supplies.log scripts/handoff_readback.tcl

readback-abstract-%:
	$(READBACK_SETTINGS) CHECK=abstract CORNER=$* $(OPENROAD) -log $(READBACK_DIR)/abstract_$*.log scripts/handoff_readback.tcl

readback-timing-%:
	corner=$(word 1,$(subst -, ,$*)); mode=$(word 2,$(subst -, ,$*)); \
	$(READBACK_SETTINGS) CHECK=timing CORNER=$$corner MODE=$$mode \
		$(OPENROAD) -log $(READBACK_DIR)/timing_$${corner}_$$mode.log scripts/handoff_readback.tcl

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

# kit-update ECO
# The update's views are written from the installed kit at build time. The ECO starts from the
# flow's routed database, keeps its outline, pins and macros, and is filled and streamed by the
# flow's own last stages with the updated views.
KIT_UPDATE_DIR = build/kit_update
KIT_UPDATE_CAP_SCALE = 1.12
ECO_DIR = build/cfar_eco
ECO_RESULTS_DIR = $(ECO_DIR)/results
UPDATED_LIB = $(CURDIR)/$(KIT_UPDATE_DIR)/sky130_fd_sc_hd__$(1).lib $(CURDIR)/$(KIT_COPY_DIR)/$(SRAM)_TT_1p8V_25C.lib
UPDATED_KIT = TECH_LEF=$(CURDIR)/$(KIT_UPDATE_DIR)/sky130_fd_sc_hd.tlef \
	SC_LEF=$(CURDIR)/$(KIT_UPDATE_DIR)/sky130_fd_sc_hd_merged.lef \
	LIB_FILES="$(call UPDATED_LIB,tt_025C_1v80)" \
	SLOW_LIB_FILES="$(call UPDATED_LIB,ss_100C_1v60)" \
	FAST_LIB_FILES="$(call UPDATED_LIB,ff_n40C_1v95)" \
	LAYER_PARASITICS_FILE=$(CURDIR)/$(KIT_UPDATE_DIR)/setRC.tcl \
	CFAR_RCX_DIR=$(CURDIR)/$(KIT_UPDATE_DIR) \
	KIT_UPDATE_DIR=$(CURDIR)/$(KIT_UPDATE_DIR) \
	KIT_UPDATE_CAP_SCALE=$(KIT_UPDATE_CAP_SCALE)
ORFS_ECO = $(call orfs_in,$(ECO_DIR)) $(UPDATED_KIT)
ECO_SETTINGS = DATABASE=$(ECO_RESULTS_DIR)/6_final.odb SCAN_SHIFT_DIR=$(ECO_DIR)/scan_shift RESET_X_DIR=$(ECO_DIR)/reset_x \
	SPEF_DIR=build/signoff/cfar_eco/parasitics SIGNOFF_DATABASE=build/signoff/cfar_eco/layout/final.odb

.PHONY: kit-update eco eco-signoff-command eco-own-checks eco-layout-checks eco-extracted-checks banned-cells eco-changes eco-handoff

KIT_UPDATE_VIEWS = $(addprefix $(KIT_UPDATE_DIR)/,banned_cells.txt \
	sky130_fd_sc_hd__ss_100C_1v60.lib sky130_fd_sc_hd__tt_025C_1v80.lib sky130_fd_sc_hd__ff_n40C_1v95.lib \
	sky130_fd_sc_hd__ss_100C_1v60_banned.lib sky130_fd_sc_hd__tt_025C_1v80_banned.lib sky130_fd_sc_hd__ff_n40C_1v95_banned.lib \
	sky130_fd_sc_hd.tlef sky130_fd_sc_hd_merged.lef setRC.tcl \
	rules.openrcx.sky130A.max.calibre rules.openrcx.sky130A.nom.calibre rules.openrcx.sky130A.min.calibre)

$(KIT_UPDATE_VIEWS) &: flow/kit_update.tcl flow/text_files.tcl Makefile
	KIT_UPDATE_CAP_SCALE=$(KIT_UPDATE_CAP_SCALE) tclsh flow/kit_update.tcl $(KIT_UPDATE_DIR)

kit-update: $(KIT_UPDATE_VIEWS)

eco: kit-update $(KIT_COPIES)
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_RESULTS_DIR)
	cp $(RESULTS_DIR)/5_2_route.odb $(ECO_RESULTS_DIR)/5_2_route_start.odb
	cp $(RESULTS_DIR)/5_1_grt.sdc $(ECO_RESULTS_DIR)/5_1_grt.sdc
	cp $(RESULTS_DIR)/spare_cells.txt $(ECO_RESULTS_DIR)/spare_cells.txt
	ECO_START=$(ECO_RESULTS_DIR)/5_2_route_start.odb ECO_OUT=$(ECO_RESULTS_DIR)/5_2_route_replaced.odb \
		ECO_REPLACED=$(ECO_RESULTS_DIR)/replaced_cells.txt BANNED=$(KIT_UPDATE_DIR)/banned_cells.txt \
		UPDATED_LIB=$(KIT_UPDATE_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib SRAM_LIB=$(KIT_COPY_DIR)/$(SRAM)_TT_1p8V_25C.lib \
		SYNTH_IN=$(RESULTS_DIR)/1_2_yosys.v SYNTH_OUT=$(ECO_RESULTS_DIR)/1_2_yosys.v \
		$(OPENROAD) flow/eco_replace.tcl
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_kit_update.tcl RUN_LOG_NAME_STEM=5_2_route
	! grep -q '^Error' $(ECO_DIR)/logs/5_2_route.log
	$(ORFS_ECO) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

eco-signoff-command:
	signoff run signoff/cfar_eco.toml -j $(NUM_CORES) --record

banned-cells: $(KIT_UPDATE_DIR)/banned_cells.txt
	DATABASE=$(ECO_RESULTS_DIR)/6_final.odb BANNED=$(KIT_UPDATE_DIR)/banned_cells.txt $(OPENROAD) scripts/banned_cells.tcl

# Changes against the signed-off layout: sizes, added buffers and diodes, and the update's replacements.
eco-changes:
	START=$(RESULTS_DIR)/6_final.odb FINAL=$(ECO_RESULTS_DIR)/6_final.odb $(OPENROAD) scripts/eco_changes.tcl

# The insertion-delay checks read the ECO sign-off's extraction; the others read the ECO's layout.
ECO_EXTRACTED_CHECKS = $(addprefix eco-insertion-delay-,$(SIGNOFF_CORNERS))
ECO_LAYOUT_CHECKS = banned-cells eco-changes $(filter-out $(ECO_EXTRACTED_CHECKS),$(addprefix eco-,$(OWN_CHECKS)))

eco-own-checks:
	$(call run_steps,$(ECO_LAYOUT_CHECKS) $(ECO_EXTRACTED_CHECKS))

eco-layout-checks:
	$(call run_steps,$(ECO_LAYOUT_CHECKS))

eco-extracted-checks:
	$(call run_steps,$(ECO_EXTRACTED_CHECKS))

eco-%:
	$(MAKE) --no-print-directory $* $(ECO_SETTINGS)

# hand-off views of the ECO, with the updated views and the change count against the signed-off layout
ECO_HANDOFF_SETTINGS = HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_LIB_DIR=$(KIT_UPDATE_DIR) \
	HANDOFF_TECH_LEF=$(KIT_UPDATE_DIR)/sky130_fd_sc_hd.tlef HANDOFF_CELL_LEF=$(KIT_UPDATE_DIR)/sky130_fd_sc_hd_merged.lef

.PHONY: eco-handoff-readback

eco-handoff: kit-update
	$(MAKE) --no-print-directory handoff RESULTS_DIR=$(ECO_RESULTS_DIR) $(ECO_HANDOFF_SETTINGS) HANDOFF_RCX_DIR=$(KIT_UPDATE_DIR)
	START=$(RESULTS_DIR)/6_final.odb FINAL=$(ECO_RESULTS_DIR)/6_final.odb $(OPENROAD) scripts/eco_changes.tcl \
		> $(ECO_DIR)/handoff/$(DESIGN)_eco_changes.txt; \
	status=$$?; cat $(ECO_DIR)/handoff/$(DESIGN)_eco_changes.txt; exit $$status

eco-handoff-readback: kit-update
	$(MAKE) --no-print-directory handoff-readback $(ECO_HANDOFF_SETTINGS)

# revision 2: the patches in eco/ applied to a copy of the RTL, testbench and model
REV2_DIR = build/rev2
REV2_SOURCES = $(wildcard rtl/*.sv) tb/cfar_tb.sv $(wildcard model/*.py) $(wildcard eco/*.patch)

.PHONY: rev2

rev2: $(REV2_DIR)/applied

$(REV2_DIR)/applied: $(REV2_SOURCES)
	rm -rf $(REV2_DIR)
	mkdir -p $(REV2_DIR)
	cp -r rtl tb model $(REV2_DIR)/
	for patch in $(sort $(wildcard eco/*.patch)); do \
		patch --quiet --batch --forward --no-backup-if-mismatch -d $(REV2_DIR) -p1 < $$patch || exit 1; \
	done
	touch $@

# synthesis of revision 2 on the installed kit, the reference of the metal-only change
REV2_SYNTH_DIR = build/cfar_rev2

.PHONY: rev2-synth metal-eco

rev2-synth: rev2 $(KIT_COPIES)
	$(call orfs_in,$(REV2_SYNTH_DIR)) VERILOG_FILES="$(sort $(wildcard $(REV2_DIR)/rtl/*.sv))" synth

# metal-only change of function on the kit-update ECO's final layout, with spare cells alone
METAL_DIR = build/cfar_metal_eco
METAL_RESULTS_DIR = $(METAL_DIR)/results
ORFS_METAL = $(call orfs_in,$(METAL_DIR)) $(UPDATED_KIT)

METAL_SETTINGS = DATABASE=$(METAL_RESULTS_DIR)/6_final.odb SCAN_SHIFT_DIR=$(METAL_DIR)/scan_shift RESET_X_DIR=$(METAL_DIR)/reset_x \
	DESIGN_JSON=eco/design.json SPEF_DIR=build/signoff/cfar_metal_eco/parasitics SIGNOFF_DATABASE=build/signoff/cfar_metal_eco/layout/final.odb

.PHONY: metal-signoff-command metal-layout-checks metal-extracted-checks metal-changes

metal-eco: kit-update $(KIT_COPIES)
	rm -rf $(METAL_DIR)
	mkdir -p $(METAL_RESULTS_DIR)
	cp $(ECO_RESULTS_DIR)/6_final.odb $(METAL_RESULTS_DIR)/6_start.odb
	cp $(ECO_RESULTS_DIR)/6_final.sdc $(METAL_RESULTS_DIR)/6_start.sdc
	$(ORFS_METAL) run RUN_SCRIPT=$(CURDIR)/flow/metal_eco.tcl RUN_LOG_NAME_STEM=5_2_route
	! grep -q '^Error' $(METAL_DIR)/logs/5_2_route.log
	$(ORFS_METAL) do-finish do-gds

metal-signoff-command: rev2
	signoff run signoff/cfar_metal_eco.toml -j $(NUM_CORES) --record

# Changes against the kit-update ECO's layout: cells, connections, spares used and left, nets
# rerouted, and the GDS layers that differ in merged geometry.
metal-changes:
	START=$(ECO_RESULTS_DIR)/6_final.odb FINAL=$(METAL_RESULTS_DIR)/6_final.odb REWIRED=$(METAL_RESULTS_DIR)/metal_eco_rewired.txt \
		$(OPENROAD) scripts/metal_eco_changes.tcl
	python3 scripts/gds_layers.py $(ECO_RESULTS_DIR)/6_final.gds $(METAL_RESULTS_DIR)/6_final.gds

METAL_EXTRACTED_CHECKS = $(addprefix metal-insertion-delay-,$(SIGNOFF_CORNERS))
METAL_LAYOUT_CHECKS = metal-banned-cells metal-changes $(filter-out $(METAL_EXTRACTED_CHECKS),$(addprefix metal-,$(OWN_CHECKS)))

metal-layout-checks: rev2
	$(call run_steps,$(METAL_LAYOUT_CHECKS))

metal-extracted-checks:
	$(call run_steps,$(METAL_EXTRACTED_CHECKS))

metal-banned-cells: $(KIT_UPDATE_DIR)/banned_cells.txt
	DATABASE=$(METAL_RESULTS_DIR)/6_final.odb BANNED=$(KIT_UPDATE_DIR)/banned_cells.txt $(OPENROAD) scripts/banned_cells.tcl

metal-%:
	$(MAKE) --no-print-directory $* $(METAL_SETTINGS)
