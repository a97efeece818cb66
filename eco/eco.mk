# The vertex count, as a functional ECO on the routed layout of the 12-bin or 16-bin tile. The
# changed RTL and bench are those of the tile with eco/vertex_count.patch applied, in a copy.

ECO_PATCH = eco/vertex_count.patch
ECO_SRC = build/eco/src
RELEASE_RTL := $(RTL)
RTL = $(addprefix $(ECO_SRC)/,$(RELEASE_RTL))
START_DIR := $(call TILE_QUERY,set start_dir)
DELTA_DIR = $(BUILD)/delta
DELTA = $(DELTA_DIR)/vertex_count_delta.v

.PHONY: eco-source eco-start eco-insert

# The copy is made again whenever the patch or a release file that it starts from changes. Both ECO
# tiles read it, so it is made under a lock of its own, once.
ECO_SOURCE_HASH := $(shell cat $(RELEASE_RTL) tb/pinto_gas_tb.sv $(ECO_PATCH) | sha256sum | cut -c1-16)
$(ECO_SRC)/applied.$(ECO_SOURCE_HASH):
	mkdir -p build/locks
	flock build/locks/eco-source.lock sh -c 'test -f $@ || { rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) \
		&& cp -r rtl tb $(ECO_SRC)/ && patch -s -p1 -d $(ECO_SRC) < $(ECO_PATCH) && touch $@; }'
$(RTL) $(ECO_SRC)/tb/pinto_gas_tb.sv: $(ECO_SRC)/applied.$(ECO_SOURCE_HASH) ;
eco-source: $(RTL)

# The start: the routed layout of the start tile, rebuilt from committed files. This target, the
# synthesis choices below and the start tile's views each start a make of the start tile, which
# takes the start tile's lock, so that under make -j they run one after another.
$(START_DIR)/12_final.odb $(START_DIR)/final.def: eco-start ;
eco-start:
	$(MAKE) --no-print-directory TILE=$(START_TILE) final

# The changed RTL is synthesized with the operators built as in the start tile's netlist
START_SYNTH := $(call TILE_QUERY,set start_build)/synth
SYNTH_INPUTS = $(START_SYNTH)/choices.txt
SYNTH_ENV = SYNTH_LIKE=$(START_SYNTH)/choices.txt
$(START_SYNTH)/choices.txt: FORCE
	$(MAKE) --no-print-directory TILE=$(START_TILE) synth

# What the change adds, synthesized alone
$(eval $(call stamp,delta,eco/vertex_count_delta.v tools/synth_delta.tcl flow/settings.tcl))
$(DELTA): $(STAMPS)/delta.sha
	@mkdir -p $(DELTA_DIR)
	$(call run_synth_delta,$(DELTA_DIR)/synth.log)

# The ECO stage, from the start tile's final database to this tile's filled one; the final stage,
# GDS, views and checks of the back end then run as for a full layout
$(eval $(call stamp,15_eco,$(START_DIR)/final.def $(DELTA) $(SYNTH_DIR)/$(DESIGN).v eco/vertex_count.tcl tools/layout_hooks.tcl \
	scripts/clock_network.tcl scripts/clock_skew.tcl flow/settings.tcl $(TILE_SETTINGS_FILES) constraints/flow.sdc \
	constraints/ports.sdc))
$(FLOW)/11_fill.odb: $(STAMPS)/15_eco.sha
	@mkdir -p $(FLOW)/logs
	@echo "$(call TILE_QUERY,set start_def_sha256)  $(START_DIR)/final.def" | sha256sum --check --quiet \
		|| { echo "$(START_DIR)/final.def is not the layout of $(START_TILE) that the ECO starts from"; exit 1; }
	$(call run_pnr,eco/vertex_count.tcl,$(FLOW)/logs/15_eco.log)

# The ECO up to its placed cells, with clock and scan, for a look before routing
eco-insert: $(DELTA) $(SYNTH_DIR)/$(DESIGN).v eco-start
	@mkdir -p $(FLOW)/logs
	ECO_STOP=placed $(call run_pnr,eco/vertex_count.tcl,$(FLOW)/logs/15_eco_placed.log)
