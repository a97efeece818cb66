# Speed grade checks: the locked bench on the grade's RTL in the simulator and in Verilator, the
# miters of apply and of the ingress with bin select against release 1.2, and the equivalence
# check of the latter. Each planted fault must make its check fail.

GRADE_SRC ?= build/pinto_gas_900/src
RELEASE_SRC ?= build/eco/src
GRADE_CHECKS ?= build/pinto_gas_900/checks
GRADE_RUNS = workload:1 random:2 repeats:3 lanes:4 config:5 reset_stream:6 reset_keep:7 reset_channel:8 \
	flush_spill:9 arithmetic:10 random_count:11 count:12
GRADE_MODELS = models/ICGx1_ASAP7_75t_L.v models/fakeram7_64x256.v models/fakeregfile_128x64.v
GRADE_FILES = $(GRADE_MODELS) $(sort $(wildcard $(GRADE_SRC)/rtl/*.v)) $(GRADE_SRC)/tb/pinto_gas_tb.sv
MITER_CYCLES ?= 5000000
MITER_DIR = $(GRADE_CHECKS)/miter
VERILATOR_DIR = $(GRADE_CHECKS)/verilator

.PHONY: grade-sources grade-checks grade-bench grade-bench-verilator grade-miter grade-equivalence
grade-checks: grade-bench grade-bench-verilator grade-miter grade-equivalence

grade-sources:
	$(MAKE) --no-print-directory TILE=pinto_gas_eco eco-source
	$(MAKE) --no-print-directory TILE=pinto_gas_900 patched-source

# The locked bench with the configuration hold monitor bound in, then once with teleport
# disturbed while apply is busy, which the monitor must report
grade-bench: grade-sources
	@mkdir -p $(GRADE_CHECKS)/hold_fault
	printf '%s\n' $(GRADE_FILES) tests/grade/config_hold_check.sv > $(GRADE_CHECKS)/bench.f
	@for run in $(GRADE_RUNS); do \
		test=$${run%%:*}; seed=$${run##*:}; log=$(GRADE_CHECKS)/bench_$$test.log; \
		$(call run_sim,-f $(GRADE_CHECKS)/bench.f,pinto_gas_tb,+test=$$test +seed=$$seed,$$log); \
		{ grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log && grep -q 'vertices in flight judged' $$log; } \
			|| { echo "$$log: no pass line, or the hold monitor did not report"; exit 1; }; \
		echo "$$test, seed $$seed: BENCH PASS $$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done
	sed '/) u_apply (/,/);/ s/(cfg_teleport),/(cfg_teleport ^ {31'"'"'d0, rank_valid}),/' $(GRADE_SRC)/rtl/pinto_gas.v \
		> $(GRADE_CHECKS)/hold_fault/pinto_gas.v
	! cmp -s $(GRADE_SRC)/rtl/pinto_gas.v $(GRADE_CHECKS)/hold_fault/pinto_gas.v
	sed 's#^$(GRADE_SRC)/rtl/pinto_gas.v$$#$(GRADE_CHECKS)/hold_fault/pinto_gas.v#' $(GRADE_CHECKS)/bench.f \
		> $(GRADE_CHECKS)/hold_fault/bench.f
	$(call run_failing_sim,-f $(GRADE_CHECKS)/hold_fault/bench.f,pinto_gas_tb,+test=workload +seed=1,$(GRADE_CHECKS)/hold_fault/bench.log)
	grep -q 'configuration changed while apply held a vertex' $(GRADE_CHECKS)/hold_fault/bench.log

# The same twelve runs as sign-off makes them, built by Verilator
grade-bench-verilator: grade-sources
	@mkdir -p $(VERILATOR_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module pinto_gas_tb \
		-j 4 -Mdir $(VERILATOR_DIR)/obj -o pinto_gas_tb $(GRADE_FILES) > $(VERILATOR_DIR)/build.log 2>&1 \
		|| { tail -20 $(VERILATOR_DIR)/build.log; exit 1; }
	@for run in $(GRADE_RUNS); do \
		test=$${run%%:*}; seed=$${run##*:}; log=$(VERILATOR_DIR)/$$test.log; \
		$(VERILATOR_DIR)/obj/pinto_gas_tb +test=$$test +seed=$$seed +period_ns=1.111 > $$log 2>&1; \
		{ grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; } || { echo "$$log: no pass line"; exit 1; }; \
		echo "$$test, seed $$seed: BENCH PASS $$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done

# Release 1.2's units are renamed so that both versions stand in one simulation
grade-miter: grade-sources
	@mkdir -p $(MITER_DIR)/apply_fault $(MITER_DIR)/select_fault
	sed 's/^module apply_unit #/module apply_unit_reference #/' $(RELEASE_SRC)/rtl/apply_unit.v > $(MITER_DIR)/apply_unit_reference.v
	sed 's/^module edge_ingress #/module edge_ingress_reference #/' $(RELEASE_SRC)/rtl/edge_ingress.v > $(MITER_DIR)/edge_ingress_reference.v
	sed 's/^module bin_select #/module bin_select_reference #/' $(RELEASE_SRC)/rtl/bin_select.v > $(MITER_DIR)/bin_select_reference.v
	printf '%s\n' models/ICGx1_ASAP7_75t_L.v $(GRADE_SRC)/rtl/clock_gate.v $(GRADE_SRC)/rtl/fp32_add.v \
		$(GRADE_SRC)/rtl/fp32_mul.v $(MITER_DIR)/apply_unit_reference.v $(GRADE_SRC)/rtl/apply_unit.v \
		tests/grade/apply_miter_tb.sv > $(MITER_DIR)/apply.f
	printf '%s\n' $(MITER_DIR)/edge_ingress_reference.v $(MITER_DIR)/bin_select_reference.v \
		$(GRADE_SRC)/rtl/edge_ingress.v $(GRADE_SRC)/rtl/bin_select.v tests/grade/select_miter_tb.sv > $(MITER_DIR)/select.f
	@for seed in 1 2; do \
		$(call run_sim,-f $(MITER_DIR)/apply.f,apply_miter_tb,+cycles=$(MITER_CYCLES) +seed=$$seed,$(MITER_DIR)/apply_$$seed.log); \
		grep -q '^MITER PASS' $(MITER_DIR)/apply_$$seed.log || { echo "apply miter, seed $$seed: no pass line"; exit 1; }; \
		grep '^apply miter\|^adder cases' $(MITER_DIR)/apply_$$seed.log; \
		$(call run_sim,-f $(MITER_DIR)/select.f,select_miter_tb,+cycles=$(MITER_CYCLES) +seed=$$seed,$(MITER_DIR)/select_$$seed.log); \
		grep -q '^MITER PASS' $(MITER_DIR)/select_$$seed.log || { echo "select miter, seed $$seed: no pass line"; exit 1; }; \
		grep '^select miter' $(MITER_DIR)/select_$$seed.log; \
	done
	sed 's/^\( *near_sign_next = big_sign_next\) ^ effective_sub;/\1;/' $(GRADE_SRC)/rtl/apply_unit.v > $(MITER_DIR)/apply_fault/apply_unit.v
	! cmp -s $(GRADE_SRC)/rtl/apply_unit.v $(MITER_DIR)/apply_fault/apply_unit.v
	sed 's#^$(GRADE_SRC)/rtl/apply_unit.v$$#$(MITER_DIR)/apply_fault/apply_unit.v#' $(MITER_DIR)/apply.f > $(MITER_DIR)/apply_fault/apply.f
	$(call run_failing_sim,-f $(MITER_DIR)/apply_fault/apply.f,apply_miter_tb,+cycles=$(MITER_CYCLES) +seed=1,$(MITER_DIR)/apply_fault/apply.log)
	grep -q '^MITER FAIL cycle' $(MITER_DIR)/apply_fault/apply.log
	sed 's/^\( *assign base_load = load_config & ~pass_open\) | pass_end;/\1;/' $(GRADE_SRC)/rtl/edge_ingress.v > $(MITER_DIR)/select_fault/edge_ingress.v
	! cmp -s $(GRADE_SRC)/rtl/edge_ingress.v $(MITER_DIR)/select_fault/edge_ingress.v
	sed 's#^$(GRADE_SRC)/rtl/edge_ingress.v$$#$(MITER_DIR)/select_fault/edge_ingress.v#' $(MITER_DIR)/select.f > $(MITER_DIR)/select_fault/select.f
	$(call run_failing_sim,-f $(MITER_DIR)/select_fault/select.f,select_miter_tb,+cycles=$(MITER_CYCLES) +seed=1,$(MITER_DIR)/select_fault/select.log)
	grep -q '^MITER FAIL cycle' $(MITER_DIR)/select_fault/select.log

# Ingress and bin select against release 1.2 from reset, for every input sequence, and told apart
# from the copy whose base misses the loads at the end of a pass
grade-equivalence: grade-miter
	$(call run_mutant_equivalence,$(GRADE_CHECKS)/scatter_front,scatter_front,equivalent,\
		tests/grade/formal/scatter_front_reference.v $(RELEASE_SRC)/rtl/edge_ingress.v $(RELEASE_SRC)/rtl/bin_select.v,\
		tests/grade/formal/scatter_front_grade.v $(GRADE_SRC)/rtl/edge_ingress.v $(GRADE_SRC)/rtl/bin_select.v)
	$(call run_mutant_equivalence,$(GRADE_CHECKS)/scatter_front_fault,scatter_front,different,\
		tests/grade/formal/scatter_front_reference.v $(RELEASE_SRC)/rtl/edge_ingress.v $(RELEASE_SRC)/rtl/bin_select.v,\
		tests/grade/formal/scatter_front_grade.v $(MITER_DIR)/select_fault/edge_ingress.v $(GRADE_SRC)/rtl/bin_select.v)
