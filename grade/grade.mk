# The speed grade's RTL and bench: rtl/ and tb/ with the tile's patches applied in order, in a copy
# in the tile's build folder. The copy is made again whenever a patch or a file it starts from changes.

PATCHED_SRC = $(BUILD)/src
RELEASE_RTL := $(RTL)
RTL = $(addprefix $(PATCHED_SRC)/,$(RELEASE_RTL))
PATCHED_SOURCE_HASH := $(shell cat $(RELEASE_RTL) tb/pinto_gas_tb.sv $(RTL_PATCHES) | sha256sum | cut -c1-16)

.PHONY: patched-source
$(PATCHED_SRC)/applied.$(PATCHED_SOURCE_HASH): $(RTL_PATCHES)
	rm -rf $(PATCHED_SRC)
	mkdir -p $(PATCHED_SRC)
	cp -r rtl tb $(PATCHED_SRC)/
	for patch in $(RTL_PATCHES); do patch -s -p1 -d $(PATCHED_SRC) < $$patch || exit 1; done
	touch $@
$(RTL) $(PATCHED_SRC)/tb/pinto_gas_tb.sv: $(PATCHED_SRC)/applied.$(PATCHED_SOURCE_HASH) ;
patched-source: $(RTL)
