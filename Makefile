# Pinto-GAS: synthesis, layout, checks and sign-off

# Tiles: pinto_gas (12 bins, release 1.0), pinto_gas_16bin (the 16-bin derivative), the two with
# the vertex count of release 1.2, pinto_gas_eco and pinto_gas_16bin_eco, which are ECOs on the first
# two's routed layouts, and pinto_gas_900, the 12-bin tile with the vertex count at 900 MHz, laid
# out afresh (release 1.3), and pinto_gas_compact, the compact derivative (release 1.4). TILE selects
# one; without it, each tile target runs for all six.
TILES = pinto_gas pinto_gas_16bin pinto_gas_eco pinto_gas_16bin_eco pinto_gas_900 pinto_gas_compact
TILE_TARGETS = all synth floorplan scan-swap power-grid global-place scan-stitch place picture congestion-picture early \
	equivalence check-floorplan check-floorplan-test check-rtl cts route eco fill final gds views signoff-scripts handoff-sdc \
	handoff-check model-tables-test model-port-wire-test signoff clean

# A tile's makes run one at a time. A make of a tile takes the tile's lock, build/locks/TILE.lock, and
# runs its goals in a make that holds it; TILE_LOCKS names the tiles whose locks a make and its
# recipes hold, so that a make started by a recipe of a make that holds the lock, such as the steps
# of the sign-off target, runs at once. Locks are taken from a derived tile towards the tile that it
# starts from or is compared with, never back.
ifneq ($(TILE),)
ifeq ($(filter $(TILE),$(TILE_LOCKS)),)
TILE_LOCK_WAIT = yes
endif
endif

ifeq ($(TILE_LOCK_WAIT),yes)
.PHONY: tile-lock $(MAKECMDGOALS)
tile-lock:
	+@mkdir -p build/locks && flock build/locks/$(TILE).lock \
		$(MAKE) --no-print-directory TILE_LOCKS="$(strip $(TILE_LOCKS) $(TILE))" $(MAKECMDGOALS)
ifneq ($(MAKECMDGOALS),)
$(MAKECMDGOALS): tile-lock ;
endif
else

DESIGN = pinto_gas
RTL = $(sort $(wildcard rtl/*.v))

include tools/tools.mk

.PHONY: $(TILE_TARGETS) unit check release-judge-test results-table tile-lock-test tile-lock-test-before FORCE

ifeq ($(TILE),)
# Without TILE, a tile target runs for every tile, each in a make of its own, side by side under
# make -j. A tile runs after the tiles whose build it starts a make of (scripts/tile_needs.tcl), so
# that it does not wait for their locks. A tile that fails does not stop the others; the target
# fails at the end, naming each tile that failed.
TILE_RUNS = build/tile_runs
TILE_NEEDS := $(shell tclsh scripts/tile_needs.tcl $(TILES))
define tile_run
.PHONY: $(1)@$(2)
$(1)@$(2):
	+@mkdir -p $(TILE_RUNS); rm -f $(TILE_RUNS)/$(1)@$(2); \
	$$(MAKE) --no-print-directory TILE=$(2) $(1); echo $$$$? > $(TILE_RUNS)/$(1)@$(2)
endef
$(foreach target,$(TILE_TARGETS),$(foreach tile,$(TILES),$(eval $(call tile_run,$(target),$(tile)))))
$(foreach target,$(TILE_TARGETS),$(foreach need,$(TILE_NEEDS),\
	$(eval $(target)@$(word 1,$(subst :, ,$(need))): | $(target)@$(word 2,$(subst :, ,$(need))))))
$(TILE_TARGETS): %: $(addprefix %@,$(TILES))
	@status=0; for tile in $(TILES); do \
		code=$$(cat $(TILE_RUNS)/$@@$$tile 2>/dev/null || echo none); \
		if [ "$$code" != 0 ]; then echo "$@: $$tile failed (exit $$code)"; status=1; fi; \
	done; exit $$status
else
export TILE

# Folders and outline from the tile's own settings
TILE_SETTINGS = flow/$(TILE).tcl
# The tile's settings with every settings file that they source, for the stamps
TILE_SETTINGS_FILES := $(shell echo 'rename source source_file; proc source {name} {lappend ::names $$name; uplevel 1 [list source_file $$name]}; source $(TILE_SETTINGS); puts [lsort -unique $$::names]' | tclsh)
TILE_QUERY = $(shell echo 'source $(TILE_SETTINGS); puts [$(1)]' | tclsh)
BUILD := $(call TILE_QUERY,set build_dir)
SYNTH_DIR = $(BUILD)/synth
FLOW = $(BUILD)/flow
STAMPS = $(BUILD)/stamps
SIGNOFF = signoff run signoff/$(TILE).toml

all: place

# A stage is redone when the content of its inputs changes. Each stamp holds the hash of those
# inputs and of the tools' versions, and is rewritten only when that hash changes.
# $(call stamp,NAME,FILES)
define stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $(STAMPS)
	@new=$$$$(mktemp $$@.XXXXXX) && { echo '$(TOOL_VERSIONS)'; cat $(2); } | sha256sum > $$$$new \
		&& if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef
FORCE:

# An ECO tile names the tile whose routed layout it starts from
START_TILE := $(call TILE_QUERY,expr {[info exists start_tile] ? $$start_tile : ""})
ifneq ($(START_TILE),)
include eco/eco.mk
endif

# A tile from patched RTL, whose pins come from another tile's layout
ifeq ($(origin RTL_PATCHES),undefined)
RTL_PATCHES := $(call TILE_QUERY,expr {[info exists rtl_patches] ? $$rtl_patches : ""})
endif
PIN_DEF := $(call TILE_QUERY,expr {[info exists pin_def] ? $$pin_def : ""})
ifneq ($(RTL_PATCHES),)
include grade/grade.mk
endif

# Synthesis
$(eval $(call stamp,synth,$(RTL) tools/synth.tcl flow/settings.tcl $(TILE_SETTINGS_FILES) constraints/flow.sdc constraints/ports.sdc $(SYNTH_INPUTS)))
$(SYNTH_DIR)/$(DESIGN).v: $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	$(call run_synth,$(SYNTH_DIR)/synth.log)
synth: $(SYNTH_DIR)/$(DESIGN).v

# Layout stages, each from the database of the one before
STAGES = 01_floorplan 02_scan_swap 03_power_grid 04_global_place 05_scan_stitch 06_place_repair
STAGE_INPUT_01_floorplan = $(SYNTH_DIR)/$(DESIGN).v $(PIN_DEF)
STAGE_INPUT_02_scan_swap = $(FLOW)/01_floorplan.odb
STAGE_INPUT_03_power_grid = $(FLOW)/02_scan_swap.odb
STAGE_INPUT_04_global_place = $(FLOW)/03_power_grid.odb
STAGE_INPUT_05_scan_stitch = $(FLOW)/04_global_place.odb
STAGE_INPUT_06_place_repair = $(FLOW)/05_scan_stitch.odb

STAGE_SCRIPTS_04_global_place = flow/place_guides.tcl

define layout_stage
$(eval $(call stamp,$(1),$(STAGE_INPUT_$(1)) flow/$(1).tcl $(STAGE_SCRIPTS_$(1)) flow/settings.tcl $(TILE_SETTINGS_FILES) constraints/flow.sdc constraints/ports.sdc))
$(FLOW)/$(1).odb: $(STAMPS)/$(1).sha
	@mkdir -p $(FLOW)/logs
	$$(call run_pnr,flow/$(1).tcl,$(FLOW)/logs/$(1).log)
endef
ifeq ($(START_TILE),)
$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(stage))))

floorplan: $(FLOW)/01_floorplan.odb
scan-swap: $(FLOW)/02_scan_swap.odb
power-grid: $(FLOW)/03_power_grid.odb
global-place: $(FLOW)/04_global_place.odb
scan-stitch: $(FLOW)/05_scan_stitch.odb
place: $(FLOW)/06_place_repair.odb

# Checks on the placed design
check-floorplan: $(FLOW)/06_place_repair.odb
	$(call run_pnr,scripts/check_floorplan.tcl,$(FLOW)/logs/check_floorplan.log)
	@grep '^Floorplan check' $(FLOW)/logs/check_floorplan.log

# The floorplan check on a bad placement of the singles: a single turned away from the centre, and
# cells of a staging group moved out of its strip
FLOORPLAN_TEST = $(BUILD)/floorplan_test
check-floorplan-test: $(FLOW)/06_place_repair.odb
	@mkdir -p $(FLOORPLAN_TEST); status=0; \
	for case in turned:singles stray:data_flow; do \
		name=$${case%%:*}; rule=$${case#*:}; mkdir -p $(FLOORPLAN_TEST)/$$name; \
		CASE=$$name TEST_DIR=$(FLOORPLAN_TEST)/$$name $(PNR) -exit tests/floorplan/bad_floorplan.tcl \
			> $(FLOORPLAN_TEST)/$$name/make.log 2>&1 || { tail -5 $(FLOORPLAN_TEST)/$$name/make.log; status=1; continue; }; \
		if CHECK_DB=$(FLOORPLAN_TEST)/$$name/bad.odb $(PNR) -exit scripts/check_floorplan.tcl > $(FLOORPLAN_TEST)/$$name/check.log 2>&1; then \
			echo "FAIL floorplan check test $$name: the check passed"; status=1; \
		elif grep -q "^FAIL $$rule " $(FLOORPLAN_TEST)/$$name/check.log; then \
			echo "PASS floorplan check test $$name: $$(grep "^FAIL $$rule " $(FLOORPLAN_TEST)/$$name/check.log)"; \
		else \
			echo "FAIL floorplan check test $$name: no FAIL line for $$rule"; tail -3 $(FLOORPLAN_TEST)/$$name/check.log; status=1; \
		fi; \
	done; exit $$status

equivalence: $(FLOW)/06_place_repair.odb
	$(call run_equivalence,$(FLOW)/06_place_repair.v,$(BUILD)/equivalence)

early: $(FLOW)/06_place_repair.odb
	$(SIGNOFF) --early $(FLOW)/06_place_repair.def

# Congestion map of the first global route, over the placed macros
CONGESTION_PICTURE = doc/congestion$(subst pinto_gas,,$(TILE)).png
congestion-picture: $(FLOW)/08_global_route.odb
	python3 scripts/congestion_map.py $(FLOW)/08_congestion.rpt $(FLOW)/06_place_repair.def $(CONGESTION_PICTURE)
else
floorplan scan-swap power-grid global-place scan-stitch place check-floorplan check-floorplan-test equivalence early cts route eco fill congestion-picture:
	@echo "$(TILE): no $@ stage, since the tile is an ECO on the routed layout of $(START_TILE)"
endif

# Continuous integration: the RTL checks of sign-off, then the layout to placement with its own checks
CI_SIGNOFF_CHECKS = lock,design,bench,mutants,coverage
check-rtl: $(RTL)
	$(SIGNOFF) --only $(CI_SIGNOFF_CHECKS)

# Picture for the README
PICTURE = doc/layout$(subst pinto_gas,,$(TILE)).png
picture: $(FLOW)/final.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW)/final.def PICTURE_PNG=$(PICTURE) \
		openroad -no_init -exit scripts/layout_picture.tcl > $(FLOW)/logs/picture.log 2>&1

clean:
	rm -rf $(SYNTH_DIR) $(FLOW) $(STAMPS) $(BUILD)/be $(BUILD)/equivalence

-include flow/backend.mk
-include flow/handoff.mk

# Full sign-off: the layout to GDS and views, the sign-off command, then the project's own checks.
# SIGNOFF_FLAGS passes flags to the sign-off command, such as --release or -j 4.
signoff: views
	@status=0; \
	$(SIGNOFF) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory signoff-scripts || status=1; \
	$(MAKE) -j4 --no-print-directory handoff-check || status=1; \
	exit $$status

endif

# The test command: every landing check, with a count of passed and failed steps
check:
	scripts/ci_steps.sh

# The README's results table, from each configuration's last whole sign-off report, its own checks'
# logs and its read-back
results-table:
	@python3 scripts/results_table.py

# The release run's judgement on status tables: one that passes, and three that must fail (a failed
# verdict, a failed make and a missing configuration)
release-judge-test:
	scripts/release_run.sh --judge tests/cases/release_status_good.tsv > /dev/null
	@for case in bad_verdict bad_exit short; do \
		if scripts/release_run.sh --judge tests/cases/release_status_$$case.tsv > /dev/null; then \
			echo "release judgement passed $$case"; exit 1; fi; \
	done; echo "release judgement: PASS on the good table, FAIL on the three bad ones"

# The tile lock on a build made current by touch: under make -j, no two makes of one tile compute its
# stamps at once (tests/make/tile_lock_test.sh). The -before target runs the same test on the make
# rules without the lock, from a patch, where it must find two makes of one tile at once.
LOCK_TEST = build/tile_lock_test
tile-lock-test:
	tests/make/tile_lock_test.sh $(LOCK_TEST)/rules
tile-lock-test-before:
	@if tests/make/tile_lock_test.sh $(LOCK_TEST)/before tests/make/before_tile_lock.patch > $(LOCK_TEST)_before.log 2>&1; then \
		cat $(LOCK_TEST)_before.log; echo "tile lock test before the lock: passed, so it cannot tell"; exit 1; \
	elif grep -q '^FAIL tile lock test eco_16bin_views: makes .* computed stamps of build/pinto_gas_16bin at once' $(LOCK_TEST)_before.log \
		&& grep -q '^FAIL tile lock test eco_views: makes .* computed stamps of build at once' $(LOCK_TEST)_before.log; then \
		grep '^FAIL' $(LOCK_TEST)_before.log; echo "tile lock test before the lock: FAIL as it must"; \
	else \
		cat $(LOCK_TEST)_before.log; echo "tile lock test before the lock: did not fail on two makes of a start tile"; exit 1; \
	fi

# Unit benches in the four-state simulator
UNIT = build/unit
FP32_FILES = tests/fp32/fp32_tb.v rtl/fp32_add.v rtl/fp32_mul.v
GATHER_FILES = tests/accumulator/accumulator_tb.v rtl/gather_unit.v rtl/accumulator.v rtl/apply_unit.v \
	rtl/fp32_add.v rtl/fp32_mul.v rtl/clock_gate.v rtl/sram_128x64_1r1w.v models/fakeregfile_128x64.v \
	models/ICGx1_ASAP7_75t_L.v
SPILL_FILES = tests/spill/spill_index_tb.v rtl/bin_manager.v rtl/spill_port.v rtl/refill_port.v
SCATTER_TESTS = lanes random partial pressure onebin empty reset
unit: unit-datapath $(addprefix unit-scatter-,$(SCATTER_TESTS)) unit-spill unit-refill-owed unit-refill-owed-before \
	unit-clock-gate unit-eco-clock-gate

unit-datapath:
	@mkdir -p $(UNIT)
	$(call run_sim,$(FP32_FILES),fp32_tb,+vectors=tests/cases/fp32_vectors.txt,$(UNIT)/fp32.log)
	$(call run_sim,$(GATHER_FILES),accumulator_tb,+words=tests/cases/accumulator_sum_words.txt +ranks=tests/cases/accumulator_sum_ranks.txt +gaps=30 +ready=40 +seed=3,$(UNIT)/sum.log)
	$(call run_sim,$(GATHER_FILES),accumulator_tb,+words=tests/cases/accumulator_rank_words.txt +ranks=tests/cases/accumulator_rank_ranks.txt +gaps=30 +ready=40 +seed=3,$(UNIT)/rank.log)

unit-scatter-%:
	@mkdir -p $(UNIT)
	$(call run_sim,-I . -f tests/scatter/bin_side.f,bin_side_tb,+test=$* +seed=1,$(UNIT)/scatter_$*.log)

unit-spill:
	@mkdir -p $(UNIT)
	$(call run_sim,$(SPILL_FILES),spill_index_tb,,$(UNIT)/spill_index.log)

# The sign-off bench may not reach inside the design, so the banks' clock gates are checked
# by binding a monitor into the top-level bench here
unit-clock-gate: unit-clock-gate-12 unit-clock-gate-16
unit-clock-gate-%:
	@mkdir -p $(UNIT)
	$(call run_sim,tests/clock_gate/bins_$*.vh -f tests/clock_gate/files.f,pinto_gas_tb,+test=workload +seed=1,$(UNIT)/clock_gate_$*.log)
	@grep -q '^BENCH PASS' $(UNIT)/clock_gate_$*.log && test `grep -c 'working cycles judged' $(UNIT)/clock_gate_$*.log` -eq 4 \
		|| { echo "clock gate check at $* bins: no pass line, or not every bank judged"; exit 1; }

# The same monitor on the changed RTL and bench of release 1.2, whose mutant check leaves the same
# bank 3 clock-gate term
unit-eco-clock-gate: unit-eco-clock-gate-12 unit-eco-clock-gate-16
unit-eco-clock-gate-%:
	@mkdir -p $(UNIT)
	$(MAKE) --no-print-directory TILE=pinto_gas_eco eco-source
	sed 's#^\(rtl\|tb\)/#build/eco/src/\1/#' tests/clock_gate/files.f > $(UNIT)/clock_gate_eco.f
	$(call run_sim,tests/clock_gate/bins_$*.vh -f $(UNIT)/clock_gate_eco.f,pinto_gas_tb,+test=workload +seed=1,$(UNIT)/clock_gate_eco_$*.log)
	@grep -q '^BENCH PASS' $(UNIT)/clock_gate_eco_$*.log && test `grep -c 'working cycles judged' $(UNIT)/clock_gate_eco_$*.log` -eq 4 \
		|| { echo "clock gate check of the changed design at $* bins: no pass line, or not every bank judged"; exit 1; }

-include model/model.mk
include tests/refill/refill.mk


# Surviving mutants of the sign-off: each mutated copy is made from its patch, then proved
# equivalent to the RTL or told apart from it (tests/mutants/README.rst)
MUTANT_DIR ?= build/mutants
ACCUMULATOR_PATCH ?= tests/mutants/mutant_29.patch
REFILL_PATCH ?= tests/mutants/mutant_3.patch
BANK_FILES = rtl/fp32_add.v rtl/clock_gate.v rtl/sram_128x64_1r1w.v models/fakeregfile_128x64.v
.PHONY: mutant-proofs
mutant-proofs:
	@mkdir -p $(MUTANT_DIR)
	patch -s -o - rtl/accumulator.v $(ACCUMULATOR_PATCH) > $(MUTANT_DIR)/accumulator.v
	patch -s -o - rtl/refill_port.v $(REFILL_PATCH) > $(MUTANT_DIR)/refill_port.v
	$(call run_mutant_equivalence,$(MUTANT_DIR)/bank,accumulator_context,gates,\
		tests/mutants/accumulator_context.v rtl/accumulator.v $(BANK_FILES),\
		tests/mutants/accumulator_context.v $(MUTANT_DIR)/accumulator.v $(BANK_FILES))
	tests/mutants/sequential_proof.sh $(MUTANT_DIR)/bank accumulator_context
	$(call run_mutant_equivalence,$(MUTANT_DIR)/refill,refill_port,different,rtl/refill_port.v,$(MUTANT_DIR)/refill_port.v)
	$(call run_sim,tests/refill/refill_request_tb.v rtl/refill_port.v,refill_request_tb,,$(MUTANT_DIR)/refill_original.log)
	$(call run_failing_sim,tests/refill/refill_request_tb.v $(MUTANT_DIR)/refill_port.v,refill_request_tb,,$(MUTANT_DIR)/refill_mutant.log)
	grep -q 'no refill request within' $(MUTANT_DIR)/refill_mutant.log

endif
