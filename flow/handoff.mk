# Stand-alone hand-off constraints, and the read-back of the hand-off views

HANDOFF_SDC = $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(HANDOFF)/$(DESIGN)_$(mode)_$(corner).sdc))
HANDOFF_CHECK = $(BACKEND)/handoff_check
GATE_LIBERTY = $(BACKEND)/liberty
KIT_CORNER_slow = SS
KIT_CORNER_fast = FF
GATE_VIEWS = $(foreach corner,$(CORNERS),$(GATE_LIBERTY)/asap7sc7p5t_SEQ_LVT_$(KIT_CORNER_$(corner))_nldm_220123.lib)
PLANNED_DIE = $(call TILE_QUERY,format %.2fx%.2f [expr {$$core_width + 2.16}] [expr {$$core_rows * 0.27 + 2.16}])

.PHONY: handoff-sdc handoff-check model-tables-test model-port-wire-test

# With a test enable held at 1, the timer passes no rising edge through the kit's clock gates until
# the condition on their falling arc is dropped, and these run-time copies of the views drop it, as
# sign-off does. No mode holds scan_en at 1 now, so the copies change no figure of the hand-off.
$(GATE_LIBERTY)/%.lib: $(PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(GATE_LIBERTY)
	awk '{ if (fall && $$0 ~ /^ *when : "\(ENA\) \+ \(!ENA \* SE\)";$$/) { fall = 0; next } \
		fall = ($$0 ~ /timing_type : combinational_fall;/); print }' $< > $@

# Hand-off constraints, one session for each mode and corner
$(HANDOFF)/$(DESIGN)_%.sdc: $(FINAL_FILES) scripts/handoff_sdc.tcl constraints/func.sdc constraints/shift.sdc \
		constraints/ports.sdc $(GATE_VIEWS)
	@mkdir -p $(HANDOFF) $(BACKEND)/logs
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) NETLIST=$(FLOW)/$(DESIGN).final.v \
		SPEF=$(FLOW)/$(DESIGN).$(word 2,$(subst _, ,$*)).spef GATE_LIBERTY=$(GATE_LIBERTY) OUT=$@ \
		sta -no_splash -exit scripts/handoff_sdc.tcl > $(BACKEND)/logs/handoff_sdc_$*.log 2>&1 \
		|| { rm -f $@; tail -20 $(BACKEND)/logs/handoff_sdc_$*.log; exit 1; }
handoff-sdc: $(HANDOFF_SDC)
views: $(HANDOFF_SDC)

# The hand-off model of each corner: the views stage's model with an input's setup or hold table
# raised where the model gives the port more slack than the netlist under the hand-off
# constraints, in either mode (scripts/model_port_wire.tcl says why). Each side's figures come
# from a session of the read-back script of its own.
VIEWS_MODEL = $(BACKEND)/model
PORT_FIGURES = $(BACKEND)/port_figures
$(foreach corner,$(CORNERS),$(VIEWS_MODEL)/$(DESIGN)_$(corner).lib): $(HANDOFF)/$(DESIGN).lef ;
define port_figures
$(PORT_FIGURES)/$(1)_$(2)_$(3).tsv: $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).$(3).spef $(HANDOFF)/$(DESIGN)_$(2)_$(3).sdc \
		$(if $(filter model,$(1)),$(VIEWS_MODEL)/$(DESIGN)_$(3).lib) scripts/handoff_readback.tcl $(GATE_VIEWS)
	@mkdir -p $(PORT_FIGURES)
	VIEW=$(1) MODE=$(2) CORNER=$(3) HANDOFF=$(HANDOFF) WORK=$(PORT_FIGURES) GATE_LIBERTY=$(GATE_LIBERTY) \
		MODEL=$(VIEWS_MODEL)/$(DESIGN)_$(3).lib OUT=$(PORT_FIGURES)/$(1)_$(2)_$(3).groups.tsv PORTS_OUT=$$@.new \
		sta -no_splash -exit scripts/handoff_readback.tcl > $(PORT_FIGURES)/$(1)_$(2)_$(3).log 2>&1 \
		|| { rm -f $$@.new; tail -20 $(PORT_FIGURES)/$(1)_$(2)_$(3).log; exit 1; }
	mv $$@.new $$@
endef
$(foreach view,netlist model,$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),\
	$(eval $(call port_figures,$(view),$(mode),$(corner))))))
HANDOFF_MODELS = $(foreach corner,$(CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib)
$(HANDOFF)/$(DESIGN)_%.lib: $(VIEWS_MODEL)/$(DESIGN)_%.lib scripts/model_port_wire.tcl scripts/model_tables.tcl \
		$(foreach mode,$(MODES),$(PORT_FIGURES)/netlist_$(mode)_%.tsv $(PORT_FIGURES)/model_$(mode)_%.tsv)
	tclsh scripts/model_port_wire.tcl $< $@.new $(BACKEND)/model_port_wire_$*.tsv \
		$(foreach mode,$(MODES),$(PORT_FIGURES)/netlist_$(mode)_$*.tsv) -- \
		$(foreach mode,$(MODES),$(PORT_FIGURES)/model_$(mode)_$*.tsv) || { rm -f $@.new; exit 1; }
	mv $@.new $@
views: $(HANDOFF_MODELS)

# Read-back: port timing of each view in a fresh session, from the hand-off folder alone, beside
# flat timing of the same netlist and SPEF under the sign-off constraints
READBACK_INPUTS_flat = constraints/func.sdc constraints/shift.sdc constraints/ports.sdc
READBACK_INPUTS_netlist = $(HANDOFF)/$(DESIGN)_$(2)_$(3).sdc
READBACK_INPUTS_model = $(HANDOFF)/$(DESIGN)_$(2)_$(3).sdc $(HANDOFF)/$(DESIGN)_$(3).lib
define readback
$(HANDOFF_CHECK)/$(1)_$(2)_$(3).tsv: $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).$(3).spef $(READBACK_INPUTS_$(1)) \
		scripts/handoff_readback.tcl $(GATE_VIEWS)
	@mkdir -p $(HANDOFF_CHECK)
	VIEW=$(1) MODE=$(2) CORNER=$(3) HANDOFF=$(HANDOFF) WORK=$(HANDOFF_CHECK) GATE_LIBERTY=$(GATE_LIBERTY) OUT=$$@ \
		sta -no_splash -exit scripts/handoff_readback.tcl > $(HANDOFF_CHECK)/$(1)_$(2)_$(3).log 2>&1 \
		|| { rm -f $$@; tail -20 $(HANDOFF_CHECK)/$(1)_$(2)_$(3).log; exit 1; }
endef
$(foreach view,flat netlist model,$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),\
	$(eval $(call readback,$(view),$(mode),$(corner))))))
READBACK_TABLES = $(foreach view,flat netlist model,$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),\
	$(HANDOFF_CHECK)/$(view)_$(mode)_$(corner).tsv)))

handoff-check: $(READBACK_TABLES)
	@status=0; \
	VIEW=compare HANDOFF=$(HANDOFF) WORK=$(HANDOFF_CHECK) tclsh scripts/handoff_readback.tcl \
		> $(HANDOFF_CHECK)/timing.txt 2>&1 || status=1; \
	cat $(HANDOFF_CHECK)/timing.txt; \
	$(PYTHON_EXE) scripts/handoff_lef_gds.py --lef $(HANDOFF)/$(DESIGN).lef --gds $(HANDOFF)/$(DESIGN).gds \
		--netlist $(HANDOFF)/$(DESIGN).v --tech $(PLATFORM)/KLayout/asap7.lyt --top $(DESIGN) --die $(PLANNED_DIE) \
		> $(HANDOFF_CHECK)/abstract.txt 2>&1 || status=1; \
	grep -v '^ok' $(HANDOFF_CHECK)/abstract.txt; \
	exit $$status

# The views stage's model check on bad models: a setup table lowered by 1 ps is replaced by the
# timer's figures, and an output arc lowered by 1 ps stops the check
MODEL_TABLES_TEST = $(BACKEND)/model_tables_test
model-tables-test: $(HANDOFF)/$(DESIGN).lef
	@mkdir -p $(MODEL_TABLES_TEST); status=0; \
	for case in input output; do \
		CASE=$$case TEST_DIR=$(MODEL_TABLES_TEST)/$$case $(PNR) -exit tests/timing_model/bad_models.tcl \
			> $(MODEL_TABLES_TEST)/$$case.log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL) timing model check' $(MODEL_TABLES_TEST)/$$case.log || { tail -5 $(MODEL_TABLES_TEST)/$$case.log; status=1; }; \
	done; exit $$status

# The model port correction on a bad model: a hold table lowered by 3 ps must be raised by 3 ps
# more than in the unchanged model
model-port-wire-test: $(HANDOFF_MODELS)
	@mkdir -p $(BACKEND)/port_wire_test
	BACKEND=$(BACKEND) GATE_LIBERTY=$(GATE_LIBERTY) TEST_DIR=$(BACKEND)/port_wire_test \
		tclsh tests/timing_model/port_wire_test.tcl

