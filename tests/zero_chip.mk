# ZERO FIRST CHIP
# Bench runs on the model's cases with the code rotated to its first zero chip, so that the accumulator gates open
# at pass_start alone. Every case of tests/cases starts on a minus chip, so no run of design.json needs that leg.
.PHONY: sim-zero-chip sim-zero-chip-selftest
ZERO_CHIP := $(CHECKS)/zero_chip
ZERO_CHIP_CASES := $(ZERO_CHIP)/cases
ZERO_CHIP_RUNS := +test=workload +test=basic +test=ready +test=plateau +test=equal_beams +test=mask +test=wrap \
	+test=reset_smp +test=busy +test=crowded
ZERO_CHIP_SELFTEST := $(ZERO_CHIP)/selftest
BEAM_RTL := rtl/acq_beam.sv
ACCUMULATOR_ENABLE := assign accumulator_enable[q] = tile_enable & (quad_start[q] | quad_nonzero[q]);
ENABLE_WITHOUT_START := assign accumulator_enable[q] = tile_enable & quad_nonzero[q];
START_CHECK := assert (!(tile_enable && quad_start[q]) || accumulator_enable[q]);
# LOCKED_RUNS is empty if a run of design.json has more than one plusargument.
LOCKED_RUNS = $(shell python3 -c 'import json; runs = json.load(open("design.json"))["bench"]["plusargs"]; \
	print(" ".join(runs) if all(" " not in r for r in runs) else "")')

# CASES
# The model checks every case it wrote, and each must program a code whose chip 0 is zero.
$(ZERO_CHIP)/cases_checked.log: model/gen_cases.py model/acq_model.py
	@rm -rf $(ZERO_CHIP_CASES) && mkdir -p $(ZERO_CHIP)
	python3 model/gen_cases.py --first-chip-zero --output $(ZERO_CHIP_CASES) > $(ZERO_CHIP)/cases.log \
		|| { cat $(ZERO_CHIP)/cases.log; exit 1; }
	python3 model/acq_model.py $(ZERO_CHIP_CASES)/*/ > $@.partial || { grep MISMATCH $@.partial; exit 1; }
	@cd model && python3 -c 'import sys, pathlib, acq_model as model; \
		folders = sorted(p.parent for p in pathlib.Path(sys.argv[1]).glob("*/regs.hex")); \
		chips = {p.name: model.config_from_writes(model.read_writes(p / "regs.hex")).code[0] for p in folders}; \
		print(f"zero chip: chip 0 of {len(chips)} cases:", " ".join(f"{name} {chip}" for name, chip in chips.items())); \
		sys.exit(len(chips) < 1 or any(chips.values()))' $(abspath $(ZERO_CHIP_CASES)) \
		|| { echo "zero chip: a case without cases or with chip 0 nonzero in $(ZERO_CHIP_CASES)"; exit 1; }
	@mv $@.partial $@

# zero_chip_runs DIR PREFIX: every run of ZERO_CHIP_RUNS on the bench in DIR with the zero-chip cases, logs in
# PREFIX_TEST.log.
define zero_chip_runs
	for run in $(ZERO_CHIP_RUNS); do \
		$(call bench_run,$(1),$$run +cases=$(ZERO_CHIP_CASES),$(2)_$${run#+test=}); \
	done
endef

# no_assertion_failed LOG: no assertion of the RTL failed in the run.
no_assertion_failed = ! grep -q "Assertion failed" $(1).log

sim-zero-chip: $(BENCH_CHECKS)/rtl/obj/sim $(ZERO_CHIP)/cases_checked.log
	@rm -rf $(ZERO_CHIP)/runs && mkdir -p $(ZERO_CHIP)/runs
	@$(call zero_chip_runs,$(BENCH_CHECKS)/rtl,$(ZERO_CHIP)/runs/rtl)
	@status=0; for run in $(ZERO_CHIP_RUNS); do log=$(ZERO_CHIP)/runs/rtl_$${run#+test=}; \
		{ $(call bench_pass,$$log) && $(call no_assertion_failed,$$log); } \
		|| { echo "zero chip: $$run fails on the RTL"; status=1; }; \
	done; exit $$status
	@echo "zero chip: $(words $(ZERO_CHIP_RUNS)) runs pass on the RTL with chip 0 zero"

# SELF-TEST
# A copy of the RTL whose accumulator enable lacks its pass_start leg, changed on exactly one line. Built as is,
# every zero-chip run must stop on the check of that leg, at its line in the copy. Built without assertions,
# every zero-chip run must fail with a BENCH FAIL of the bench's own, and every run of design.json must pass.
$(ZERO_CHIP_SELFTEST)/rtl/acq_beam.sv: $(BEAM_RTL)
	@mkdir -p $(@D)
	@test "$$(grep -cF '$(ACCUMULATOR_ENABLE)' $(BEAM_RTL))" -eq 1 && test "$$(grep -cF '$(START_CHECK)' $(BEAM_RTL))" -eq 1 \
		|| { echo "zero chip selftest: no single accumulator enable or pass_start check in $(BEAM_RTL)"; exit 1; }
	@sed 's/^\( *assign accumulator_enable\[q\] = tile_enable &\) (quad_start\[q\] | quad_nonzero\[q\]);$$/\1 quad_nonzero[q];/' \
		$(BEAM_RTL) > $@.partial
	@diff $(BEAM_RTL) $@.partial > $(@D)/acq_beam.diff; \
		test "$$(grep -c '^[<>]' $(@D)/acq_beam.diff)" -eq 2 \
		&& test "$$(sed -n 's/^< *//p' $(@D)/acq_beam.diff)" = '$(ACCUMULATOR_ENABLE)' \
		&& test "$$(sed -n 's/^> *//p' $(@D)/acq_beam.diff)" = '$(ENABLE_WITHOUT_START)' \
		|| { cat $(@D)/acq_beam.diff; echo "zero chip selftest: the copy differs from the RTL in more than the enable"; exit 1; }
	@sed -n 's/^[<>] *//p' $(@D)/acq_beam.diff
	@mv $@.partial $@

$(ZERO_CHIP_SELFTEST)/assert/obj/sim: $(ZERO_CHIP_SELFTEST)/rtl/acq_beam.sv $(RTL) $(BENCH_SOURCES)
	$(call bench_build,$(ZERO_CHIP_SELFTEST)/assert,$(filter-out $(BEAM_RTL),$(RTL)) $<)

$(ZERO_CHIP_SELFTEST)/no_assert/obj/sim: $(ZERO_CHIP_SELFTEST)/rtl/acq_beam.sv $(RTL) $(BENCH_SOURCES)
	$(call bench_build,$(ZERO_CHIP_SELFTEST)/no_assert,--no-assert $(filter-out $(BEAM_RTL),$(RTL)) $<)

# start_check_caught LOG: a run that stopped by itself, without a time-out or crash, on the pass_start check of
# the copy as its first failure. The simulator names the file of a failed assertion without its folder, and
# gives the whole path in the stop that follows.
define start_check_caught
	line=$$(grep -nF '$(START_CHECK)' $(ZERO_CHIP_SELFTEST)/rtl/acq_beam.sv | cut -d: -f1); \
	code=$$(cat $(1).status); test "$$code" -ne 0 && test "$$code" -ne 124 && test "$$code" -lt 128 \
		&& grep -m 1 -E "BENCH FAIL|%Error" $(1).log | grep -qE "%Error: ([^ ]*/)?acq_beam.sv:$$line: Assertion failed in " \
		&& grep -qxF "%Error: $(ZERO_CHIP_SELFTEST)/rtl/acq_beam.sv:$$line: Verilog \$$stop" $(1).log \
		&& ! grep -q "BENCH PASS" $(1).log
endef

# result_caught LOG: the first BENCH FAIL of the run is a report or surface word that differs from the model's.
result_caught = grep -m 1 "^BENCH FAIL" $(1).log \
	| grep -qE "^BENCH FAIL (report [0-9]+ of run [0-9]+ is [0-9a-f]+, expected|surface word [0-9a-f]+ reads [0-9a-f]+ )"

sim-zero-chip-selftest: $(BENCH_CHECKS)/rtl/obj/sim $(ZERO_CHIP)/cases_checked.log \
		$(ZERO_CHIP_SELFTEST)/assert/obj/sim $(ZERO_CHIP_SELFTEST)/no_assert/obj/sim
	@test -n "$(LOCKED_RUNS)" || { echo "zero chip selftest: no runs of one plusargument each in design.json"; exit 1; }
	@rm -rf $(ZERO_CHIP_SELFTEST)/runs && mkdir -p $(ZERO_CHIP_SELFTEST)/runs
	@$(call zero_chip_runs,$(BENCH_CHECKS)/rtl,$(ZERO_CHIP_SELFTEST)/runs/rtl)
	@$(call zero_chip_runs,$(ZERO_CHIP_SELFTEST)/assert,$(ZERO_CHIP_SELFTEST)/runs/assert)
	@$(call zero_chip_runs,$(ZERO_CHIP_SELFTEST)/no_assert,$(ZERO_CHIP_SELFTEST)/runs/no_assert)
	@for run in $(LOCKED_RUNS); do name=$$(echo "$$run" | tr -d + | tr '=,' '__'); \
		$(call bench_run,$(ZERO_CHIP_SELFTEST)/no_assert,$$run,$(ZERO_CHIP_SELFTEST)/runs/locked_$$name); \
	done
	@status=0; for run in $(ZERO_CHIP_RUNS); do name=$${run#+test=}; log=$(ZERO_CHIP_SELFTEST)/runs; \
		{ $(call bench_pass,$$log/rtl_$$name) && $(call no_assertion_failed,$$log/rtl_$$name); } \
			|| { echo "zero chip selftest: $$run fails on the RTL"; status=1; }; \
		if $(call start_check_caught,$$log/assert_$$name); then \
			echo "zero chip selftest: $$run on the copy: $$(grep -m 1 'Assertion failed' $$log/assert_$$name.log)"; \
		else echo "zero chip selftest: $$run does not stop on the pass_start check of the copy"; status=1; fi; \
		if $(call bench_caught,$$log/no_assert_$$name) && $(call result_caught,$$log/no_assert_$$name) \
			&& $(call no_assertion_failed,$$log/no_assert_$$name); then \
			echo "zero chip selftest: $$run on the copy without assertions: $$(grep -m 1 '^BENCH FAIL' $$log/no_assert_$$name.log)"; \
		else echo "zero chip selftest: $$run does not fail on the copy without assertions with a wrong result"; status=1; fi; \
	done; exit $$status
	@status=0; for run in $(LOCKED_RUNS); do log=$(ZERO_CHIP_SELFTEST)/runs/locked_$$(echo "$$run" | tr -d + | tr '=,' '__'); \
		$(call bench_pass,$$log) || { echo "zero chip selftest: locked run $$run fails on the copy without assertions"; status=1; }; \
	done; exit $$status
	@echo "zero chip selftest: the $(words $(ZERO_CHIP_RUNS)) zero-chip runs stop on the pass_start check of the copy and, without assertions, fail on a wrong result, while the $(words $(LOCKED_RUNS)) runs of design.json pass on it"
