# Back end: clock tree to GDS, hand-off views and the project's own sign-off scripts

BACKEND = $(BUILD)/be
HANDOFF = $(BACKEND)/handoff
CHECKS = $(BACKEND)/signoff
CORNERS = slow fast
MODES = func shift

.PHONY: cts route eco fill final gds views signoff-scripts

# Layout stages after placement
BACKEND_STAGES = 07_cts 08_global_route 09_detail_route 10_eco 11_fill 12_final
STAGE_INPUT_07_cts = $(FLOW)/06_place_repair.odb
STAGE_INPUT_08_global_route = $(FLOW)/07_cts.odb
STAGE_INPUT_09_detail_route = $(FLOW)/08_global_route.odb
STAGE_INPUT_10_eco = $(FLOW)/09_detail_route.odb
STAGE_INPUT_11_fill = $(FLOW)/10_eco.odb
STAGE_INPUT_12_final = $(FLOW)/11_fill.odb
ifeq ($(START_TILE),)
$(foreach stage,$(BACKEND_STAGES),$(eval $(call layout_stage,$(stage))))
else
$(eval $(call layout_stage,12_final))
endif

FINAL_FILES = $(FLOW)/final.def $(FLOW)/$(DESIGN).final.v $(foreach corner,$(CORNERS),$(FLOW)/$(DESIGN).$(corner).spef)
$(FINAL_FILES): $(FLOW)/12_final.odb ;

ifeq ($(START_TILE),)
cts: $(FLOW)/07_cts.odb
route: $(FLOW)/09_detail_route.odb
eco: $(FLOW)/10_eco.odb
fill: $(FLOW)/11_fill.odb
endif
final: $(FINAL_FILES)

# GDS: the kit's cell layouts merged into the final DEF. The SRAMs have no layout in the kit and stay
# empty cells, which the merge log names.
PLATFORM = $(FLOW_HOME)/platforms/asap7
LAYOUT_LEFS := $(shell printf 'source flow/settings.tcl\nputs [concat $$tech_lef $$cell_lefs $$macro_lefs]\n' | tclsh 2>/dev/null)
CELL_GDS = $(foreach flavour,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
$(eval $(call stamp,13_gds_merge,$(FLOW)/final.def flow/13_gds_merge.py))
$(FLOW)/$(DESIGN).gds: $(STAMPS)/13_gds_merge.sha
	$(PYTHON_EXE) flow/13_gds_merge.py --def $(FLOW)/final.def --top $(DESIGN) \
		--tech $(PLATFORM)/KLayout/asap7.lyt $(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --gds ,$(CELL_GDS)) \
		--allow-empty '^fake(ram|regfile)' --out $@ > $(FLOW)/logs/13_gds_merge.log 2>&1 \
		|| { tail -20 $(FLOW)/logs/13_gds_merge.log; exit 1; }
gds: $(FLOW)/$(DESIGN).gds

# Hand-off views; each timing view comes from a session with its own corner alone
$(eval $(call stamp,14_views,$(FLOW)/12_final.odb $(FINAL_FILES) flow/14_views.tcl scripts/model_tables.tcl \
	flow/settings.tcl constraints/func.sdc constraints/ports.sdc))
$(HANDOFF)/$(DESIGN).lef: $(STAMPS)/14_views.sha
	@mkdir -p $(HANDOFF)
	$(foreach corner,$(CORNERS),VIEW_CORNER=$(corner) $(call run_pnr,flow/14_views.tcl,$(FLOW)/logs/14_views_$(corner).log);)
$(HANDOFF)/$(DESIGN).v: $(FLOW)/$(DESIGN).final.v
	@mkdir -p $(HANDOFF)
	cp $< $@
$(HANDOFF)/$(DESIGN).%.spef: $(FLOW)/$(DESIGN).%.spef
	@mkdir -p $(HANDOFF)
	cp $< $@
views: $(HANDOFF)/$(DESIGN).lef $(FLOW)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).v \
		$(foreach corner,$(CORNERS),$(HANDOFF)/$(DESIGN).$(corner).spef)
	rm -f $(HANDOFF)/func.sdc $(HANDOFF)/shift.sdc $(HANDOFF)/ports.sdc
	cp $(FLOW)/$(DESIGN).gds $(HANDOFF)/

# An ECO tile's views against its start tile's views: the abstract must not change, and
# each port arc's change is tabled
ifneq ($(START_TILE),)
START_HANDOFF := $(call TILE_QUERY,set start_build)/be/handoff
views: $(BACKEND)/view_changes_slow.tsv $(BACKEND)/view_changes_fast.tsv
# The start tile's views are made once, before either corner's table, in a make that holds the start
# tile's lock
.PHONY: start-views
start-views:
	$(MAKE) --no-print-directory TILE=$(START_TILE) views
$(BACKEND)/view_changes_%.tsv: $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN)_%.lib scripts/view_changes.py | start-views
	cmp $(START_HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).lef
	python3 scripts/view_changes.py $(START_HANDOFF)/$(DESIGN)_$*.lib $(HANDOFF)/$(DESIGN)_$*.lib --table $@
endif

# A drop-in's views against those of the tile that it replaces: the outline and pins of the abstract
# must be equal, or for a tile of another length the pins' order on each edge, and each port arc's
# change is tabled
VIEW_REFERENCE := $(call TILE_QUERY,expr {[info exists view_reference] ? $$view_reference : ""})
# A tile of another length keeps the pins' order instead, each edge's pins moved together
LEF_COMPARE_FLAGS := $(call TILE_QUERY,expr {[info exists view_outline_differs] ? "--moved-edges" : ""})
ifneq ($(VIEW_REFERENCE),)
REFERENCE_HANDOFF := $(shell echo 'source flow/$(VIEW_REFERENCE).tcl; puts $$build_dir' | tclsh)/be/handoff
views: $(BACKEND)/view_changes_slow.tsv $(BACKEND)/view_changes_fast.tsv $(BACKEND)/lef_compare.txt
$(BACKEND)/lef_compare.txt: $(HANDOFF)/$(DESIGN).lef scripts/lef_compare.py
	$(MAKE) --no-print-directory TILE=$(VIEW_REFERENCE) RTL_PATCHES= views
	python3 scripts/lef_compare.py $(REFERENCE_HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).lef $(LEF_COMPARE_FLAGS) > $@.new \
		|| { cat $@.new; exit 1; }
	mv $@.new $@
	tail -1 $@
$(BACKEND)/view_changes_%.tsv: $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN)_%.lib scripts/view_changes.py $(BACKEND)/lef_compare.txt
	python3 scripts/view_changes.py $(REFERENCE_HANDOFF)/$(DESIGN)_$*.lib $(HANDOFF)/$(DESIGN)_$*.lib --table $@
endif

# A tile that keeps RVT off its critical paths names the margin from the worst path (ps)
RVT_MARGIN := $(call TILE_QUERY,expr {[info exists rvt_margin] ? $$rvt_margin : ""})

# The project's own checks, after the sign-off command. Every script runs, and any FAIL fails the target.
$(CHECKS)/clock_%.tsv: $(FINAL_FILES) scripts/clock_network.tcl
	@mkdir -p $(CHECKS)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) NETLIST=$(FLOW)/$(DESIGN).final.v \
		SPEF_PREFIX=$(FLOW)/$(DESIGN) OUT=$@ sta -no_splash -exit scripts/clock_network.tcl > $(CHECKS)/clock_$*.log 2>&1 \
		|| { tail -20 $(CHECKS)/clock_$*.log; exit 1; }
CLOCK_TABLES = $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(CHECKS)/clock_$(mode)_$(corner).tsv))

signoff-scripts: $(FINAL_FILES)
	@mkdir -p $(CHECKS)
	-@$(MAKE) --no-print-directory $(CLOCK_TABLES)
	@status=0; \
	for script in clock_skew macro_clock clock_slew; do \
		NETLIST=$(FLOW)/$(DESIGN).final.v tclsh scripts/$$script.tcl $(CHECKS) > $(CHECKS)/$$script.log 2>&1 || status=1; \
		tail -1 $(CHECKS)/$$script.log; \
	done; \
	for script in hold_buffer_share slvt_share utilization; do \
		DEF=$(FLOW)/final.def NETLIST=$(SYNTH_DIR)/$(DESIGN).v CHECKS=$(CHECKS) openroad -no_splash -exit scripts/$$script.tcl \
			> $(CHECKS)/$$script.log 2>&1 || status=1; \
		tail -1 $(CHECKS)/$$script.log; \
	done; \
	if [ -n "$(RVT_MARGIN)" ]; then \
		TILE=$(TILE) RVT_MARGIN=$(RVT_MARGIN) OUT=$(CHECKS)/slvt_classes.tsv NETLIST=$(FLOW)/$(DESIGN).final.v \
			SPEF=$(FLOW)/$(DESIGN).slow.spef sta -no_splash -exit scripts/vt_paths.tcl > $(CHECKS)/vt_paths.log 2>&1 || status=1; \
		tail -1 $(CHECKS)/vt_paths.log; \
	fi; \
	for bench in scan_shift reset_unknowns; do \
		rm -rf $(CHECKS)/$$bench; \
		tclsh scripts/$$bench.tcl bench $(FLOW)/$(DESIGN).final.v $(CHECKS)/$$bench > $(CHECKS)/$$bench.log 2>&1 || status=1; \
		$(call run_netlist_sim,$(CHECKS)/$$bench/files.f,$${bench}_tb,$(CHECKS)/$$bench/simulation.log); \
		tclsh scripts/$$bench.tcl check $(CHECKS)/$$bench $(CHECKS)/$$bench/simulation.log >> $(CHECKS)/$$bench.log 2>&1 || status=1; \
		tail -1 $(CHECKS)/$$bench.log; \
	done; \
	exit $$status
