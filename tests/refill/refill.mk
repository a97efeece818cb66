# Refill beats owed to a request, in the unit bench and the top-level bench

# The refill port before each of its mends, for the runs that must fail on it. The first
# takes beats owed to no request, the second keeps a request held past its pass as offered.
REFILL_BEFORE_COMMIT = 85e13d2
REFILL_BEFORE = $(UNIT)/refill_port_$(REFILL_BEFORE_COMMIT).v
REFILL_HELD_BEFORE_COMMIT = ba1672b
REFILL_HELD_BEFORE = $(UNIT)/refill_port_$(REFILL_HELD_BEFORE_COMMIT).v

.PHONY: $(REFILL_BEFORE) $(REFILL_HELD_BEFORE)
$(REFILL_BEFORE) $(REFILL_HELD_BEFORE): $(UNIT)/refill_port_%.v:
	@mkdir -p $(UNIT)
	git show $*:rtl/refill_port.v > $@

# Unit bench. Before the mend, each stray-beat test must end on a miss that shows the stray word
# pushed, while the positive control still passes.
REFILL_OWED_FILES = tests/refill/refill_owed_tb.v
REFILL_OWED_TESTS = first_edge early_bin unspilled_first
REFILL_HELD_TESTS = held_past_pass held_other_bin

.PHONY: unit-refill-owed unit-refill-owed-before unit-refill-owed-before-control unit-refill-held-before \
	unit-refill-held-before-control
unit-refill-owed:
	@mkdir -p $(UNIT)
	$(call run_sim,$(REFILL_OWED_FILES) rtl/refill_port.v,refill_owed_tb,,$(UNIT)/refill_owed.log)
	@grep '^PASS refill owed' $(UNIT)/refill_owed.log

unit-refill-owed-before: $(addprefix unit-refill-owed-before-,$(REFILL_OWED_TESTS)) unit-refill-owed-before-control \
		unit-refill-held-before
	@echo "refill owed before the mend: $(REFILL_OWED_TESTS) fail on the stray word, the control passes"

unit-refill-owed-before-control: $(REFILL_BEFORE)
	$(call run_sim,$(REFILL_OWED_FILES) $(REFILL_BEFORE),refill_owed_tb,+test=owed_unaccepted,$(UNIT)/refill_owed_before_control.log)
	@grep '^PASS refill owed' $(UNIT)/refill_owed_before_control.log

unit-refill-owed-before-%: $(REFILL_BEFORE)
	$(call run_failing_sim,$(REFILL_OWED_FILES) $(REFILL_BEFORE),refill_owed_tb,+test=$*,$(UNIT)/refill_owed_before_$*.log)
	@grep -q 'FAIL refill owed: ' $(UNIT)/refill_owed_before_$*.log && grep 'MISS $* edge .*447a0000' $(UNIT)/refill_owed_before_$*.log \
		|| { echo "refill owed test $* before the mend: no miss on the stray word"; tail -5 $(UNIT)/refill_owed_before_$*.log; exit 1; }

unit-refill-held-before: $(addprefix unit-refill-held-before-,$(REFILL_HELD_TESTS)) unit-refill-held-before-control
	@echo "refill owed before the held-request mend: $(REFILL_HELD_TESTS) fail on the stray word, the control passes"

unit-refill-held-before-control: $(REFILL_HELD_BEFORE)
	$(call run_sim,$(REFILL_OWED_FILES) $(REFILL_HELD_BEFORE),refill_owed_tb,+test=owed_unaccepted,$(UNIT)/refill_held_before_control.log)
	@grep '^PASS refill owed' $(UNIT)/refill_held_before_control.log

unit-refill-held-before-%: $(REFILL_HELD_BEFORE)
	$(call run_failing_sim,$(REFILL_OWED_FILES) $(REFILL_HELD_BEFORE),refill_owed_tb,+test=$*,$(UNIT)/refill_held_before_$*.log)
	@grep -q 'FAIL refill owed: ' $(UNIT)/refill_held_before_$*.log && grep 'MISS $* edge .*447a0000' $(UNIT)/refill_held_before_$*.log \
		|| { echo "refill owed test $* before the held-request mend: no miss on the stray word"; tail -5 $(UNIT)/refill_held_before_$*.log; exit 1; }

# Stray-beat runs of the top-level bench at 12 and 16 bins, added by a patch to a copy of it. Each
# run must pass on the RTL, and fail before its mend on the rank beat that carries the stray word.
REFILL_TILE = build/refill_tile
STRAY_PATCH = tests/refill/stray_beat.patch
STRAY_RUNS = stray_first_edge stray_early_bin stray_unspilled
STRAY_HELD_RUNS = stray_held_pass stray_held_bin
STRAY_BINS = 12 16
STRAY_MISS_stray_first_edge = rank beat 0 of 256: got 447a0000447a0000447a0000447a0000,
STRAY_MISS_stray_early_bin = rank beat 256 of 512: got 447a0000447a0000447a0000447a0000,
STRAY_MISS_stray_unspilled = rank beat 256 of 512: got 447a0000447a0000447a0000447a0000,
STRAY_MISS_stray_held_pass = rank beat 0 of 256: got 447a0000447a0000447a0000447a0000, .*first wrong vertex base+0,
STRAY_MISS_stray_held_bin = rank beat 256 of 512: got 447a0000447a0000447a0000447a0000, .*first wrong vertex base+1024,

$(REFILL_TILE)/pinto_gas_tb.sv: tb/pinto_gas_tb.sv $(STRAY_PATCH)
	@mkdir -p $(REFILL_TILE)
	patch -s -o - tb/pinto_gas_tb.sv $(STRAY_PATCH) > $@.new
	mv $@.new $@

# File lists of the clock-gate check, without its monitor
$(REFILL_TILE)/files.f: tests/clock_gate/files.f $(REFILL_TILE)/pinto_gas_tb.sv
	grep -v bank_clock_check tests/clock_gate/files.f | sed 's#^tb/pinto_gas_tb.sv$$#$(REFILL_TILE)/pinto_gas_tb.sv#' > $@
	grep -qx '$(REFILL_TILE)/pinto_gas_tb.sv' $@ && grep -qx 'rtl/refill_port.v' $@

# One list for each refill port before a mend
$(REFILL_TILE)/files_before.f: $(REFILL_TILE)/files.f $(REFILL_BEFORE)
	sed 's#^rtl/refill_port.v$$#$(REFILL_BEFORE)#' $(REFILL_TILE)/files.f > $@
	grep -qx '$(REFILL_BEFORE)' $@

$(REFILL_TILE)/files_held_before.f: $(REFILL_TILE)/files.f $(REFILL_HELD_BEFORE)
	sed 's#^rtl/refill_port.v$$#$(REFILL_HELD_BEFORE)#' $(REFILL_TILE)/files.f > $@
	grep -qx '$(REFILL_HELD_BEFORE)' $@

# $(call stray_run,BINS,RUN,LIST BEFORE THE MEND)
define stray_run
tile-refill-stray-$(1)-$(2): $(REFILL_TILE)/files.f $(REFILL_TILE)/$(3)
	$$(call run_sim,tests/clock_gate/bins_$(1).vh -f $(REFILL_TILE)/files.f,pinto_gas_tb,+test=$(2) +seed=1,$(REFILL_TILE)/$(2)_$(1).log)
	@grep -q '^BENCH PASS' $(REFILL_TILE)/$(2)_$(1).log || { echo "$(2) at $(1) bins: no pass line"; exit 1; }
	$$(call run_failing_sim,tests/clock_gate/bins_$(1).vh -f $(REFILL_TILE)/$(3),pinto_gas_tb,+test=$(2) +seed=1,$(REFILL_TILE)/$(2)_$(1)_before.log)
	@grep -q '^BENCH FAIL cycle .*$$(STRAY_MISS_$(2))' $(REFILL_TILE)/$(2)_$(1)_before.log \
		|| { echo "$(2) at $(1) bins before the mend: no error on the stray word"; tail -5 $(REFILL_TILE)/$(2)_$(1)_before.log; exit 1; }
	@echo "$(2) at $(1) bins: BENCH PASS, and before the mend $$$$(grep -m1 '^BENCH FAIL cycle' $(REFILL_TILE)/$(2)_$(1)_before.log)"
endef
$(foreach bins,$(STRAY_BINS),$(foreach run,$(STRAY_RUNS),$(eval $(call stray_run,$(bins),$(run),files_before.f))))
$(foreach bins,$(STRAY_BINS),$(foreach run,$(STRAY_HELD_RUNS),$(eval $(call stray_run,$(bins),$(run),files_held_before.f))))

STRAY_TARGETS = $(foreach bins,$(STRAY_BINS),$(addprefix tile-refill-stray-$(bins)-,$(STRAY_RUNS) $(STRAY_HELD_RUNS)))
.PHONY: tile-refill-stray $(STRAY_TARGETS)
tile-refill-stray: $(STRAY_TARGETS)
