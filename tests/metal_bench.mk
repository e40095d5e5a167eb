# RELEASE 1.5 BENCH
# The patched bench on the patched RTL of the copy in build/metal/src, once for each run of eco/design.json as the
# sign-off runs it, and its self-test. Included by the Makefile after flow/metal.mk.
.PHONY: metal-bench metal-bench-selftest
METAL_DESIGN := eco/design.json
METAL_BENCH := $(METAL_DIR)/bench
METAL_BENCH_SELFTEST := $(METAL_DIR)/bench_selftest
METAL_CASES := $(METAL_SRC)/tests/cases

# metal_design KEY...: one entry of eco/design.json, a list printed one item a line.
metal_design = python3 -c 'import functools, json, sys; \
	value = functools.reduce(lambda entry, key: entry[key], sys.argv[1:], json.load(open("$(METAL_DESIGN)"))); \
	print("\n".join(value) if isinstance(value, list) else value)' $(1)
METAL_BENCH_RTL = $(shell $(call metal_design,files))
METAL_BENCH_TB = $(shell $(call metal_design,bench files))
METAL_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("$(METAL_DESIGN)"))["clocks"][0]["period_ns"])')

# Tests that release 1.5 adds: those of eco/design.json's runs that design.json's runs do not hold.
metal_tests = python3 -c 'import json; \
	tests = lambda path: {t for r in json.load(open(path))["bench"]["plusargs"] for t in r.split()[0][len("+test="):].split(",")}; \
	print(" ".join(sorted(tests("$(METAL_DESIGN)") - tests("design.json"))))'
METAL_NEW_TESTS = $(shell $(metal_tests))

# metal_bench_build DIR RTL: the patched bench on RTL, built into DIR/obj.
define metal_bench_build
	@test -n "$(strip $(2))" && test -n "$(METAL_BENCH_TB)" || { echo "metal bench: no RTL or bench in $(METAL_DESIGN)"; exit 1; }
	@rm -rf $(1)/obj && mkdir -p $(1)
	@start=$$(date +%s); $(VERILATOR_BENCH) $(2) $(SIM_MODELS) $(METAL_BENCH_TB) --Mdir $(1)/obj -o sim > $(1)/build.log 2>&1 \
		|| { tail -20 $(1)/build.log; exit 1; }; echo "metal bench: $(1) built in $$(( $$(date +%s) - start )) s"
endef

# metal_run DIR RUN LOG: one run, RUN being its plusargs, with its log in LOG.log, its exit status in LOG.status
# and its time in LOG.ms.
define metal_run
	start=$$(date +%s%N); timeout 300 $(1)/obj/sim $(2) +period_ns=$(METAL_PERIOD_NS) > $(3).log 2>&1; \
		echo $$? > $(3).status; echo $$(( ($$(date +%s%N) - start) / 1000000 )) > $(3).ms; \
		last=$$(grep -v '^- ' $(3).log | tail -n 1); \
		echo "metal bench: $(2) exit $$(cat $(3).status) in $$(cat $(3).ms) ms, last line: $$last"
endef

# metal_caught LOG PATTERN: a run stopped by the bench itself, with a BENCH FAIL line that matches PATTERN.
define metal_caught
	$(call bench_caught,$(1)) && grep -Eq '$(2)' $(1).log
endef

# run_log_name RUN: a file name for the plusargs RUN, without the case folder.
run_log_name = $$(echo "$(1)" | sed 's/ +cases=[^ ]*//' | tr -d + | tr '=, ' '___')

$(METAL_BENCH)/obj/sim: $(METAL_SRC)/stamp $(METAL_DESIGN) $(SIM_MODELS)
	$(call metal_bench_build,$(METAL_BENCH),$(METAL_BENCH_RTL))

# Every run of eco/design.json passes: exit 0, BENCH PASS as the last line and no BENCH FAIL or error.
metal-bench: $(METAL_BENCH)/obj/sim
	@rm -rf $(METAL_BENCH)/runs && mkdir -p $(METAL_BENCH)/runs
	@$(call metal_design,bench plusargs) > $(METAL_BENCH)/runs.txt
	@runs=$$(grep -c . $(METAL_BENCH)/runs.txt); test "$$runs" -ge 1 && test "$$runs" -le 12 \
		|| { echo "metal bench: $(METAL_DESIGN) holds $$runs runs, the sign-off takes 1 to 12"; exit 1; }
	@status=0; total=0; while IFS= read -r run; do \
		log=$(METAL_BENCH)/runs/$(call run_log_name,$$run); \
		$(call metal_run,$(METAL_BENCH),$$run,$$log); total=$$(( total + $$(cat $$log.ms) )); \
		$(call bench_pass,$$log) || { echo "metal bench: $$run fails"; grep -m 3 "BENCH FAIL\|%Error" $$log.log; status=1; }; \
	done < $(METAL_BENCH)/runs.txt; \
		echo "metal bench: $$(grep -c . $(METAL_BENCH)/runs.txt) runs in $$total ms of simulation"; \
		test $$status -eq 0 && echo "metal bench: every run passes on the patched RTL"; exit $$status

# SELF-TEST
# Release 1.4's RTL: the patched bench must fail each new test, run alone, with the message that
# METAL_OLD_FAIL_<test> gives. A copy of the patched RTL with two faults in the SMP_GAP register, chosen at run
# time by +gap_fault=N: 1 lets a clear win over a set at the same edge, 2 sets the flag from BUSY instead of
# RUN. The run that holds METAL_FAULT_TEST_<N> must pass on the copy without the plusargument and fail with it,
# with METAL_FAULT_FAIL_<N>. Every failure must be the bench's own, not a time-out or crash.
METAL_OLD := $(METAL_BENCH_SELFTEST)/release_1_4
METAL_FAULT := $(METAL_BENCH_SELFTEST)/gap_fault
METAL_REGS := $(METAL_SRC)/rtl/acq_regs.sv
METAL_GAP_NEXT := smp_gap <= (cfg_run && !sample_taken) || (smp_gap && !(write_status && access_wdata[5]));
METAL_OLD_FAIL_gap_held := ^BENCH FAIL ID reads da0a010a, expected 0xDA0A, revision 0x02
METAL_OLD_FAIL_gap_edges := ^BENCH FAIL SMP_GAP: STATUS reads 00000001, but a gap with RUN = 1 set SMP_GAP
METAL_OLD_FAIL_gap_single := ^BENCH FAIL STATUS after a single run with a gap from edge 3 after its last sample: 002 reads 00000010, expected 00000030
METAL_OLD_FAIL_gap_reset_smp := ^BENCH FAIL SMP_GAP: STATUS reads 00000001, but a gap with RUN = 1 set SMP_GAP
METAL_OLD_FAIL_gap_reset_reg := ^BENCH FAIL SMP_GAP: STATUS reads 00000001, but a gap with RUN = 1 set SMP_GAP
METAL_FAULTS := 1 2
METAL_FAULT_TEST_1 := gap_edges
METAL_FAULT_FAIL_1 := ^BENCH FAIL SMP_GAP: a STATUS write cleared a set at the edge at which it was performed
METAL_FAULT_TEST_2 := gap_single
METAL_FAULT_FAIL_2 := ^BENCH FAIL SMP_GAP: STATUS 0000002[01] in a gap from edge 4 after the last sample of a single run

# metal_fault_run N: the run of eco/design.json that holds METAL_FAULT_TEST_N.
metal_fault_run = $$($(call metal_design,bench plusargs) | grep -E '^\+test=([a-z_]+,)*$(METAL_FAULT_TEST_$(1))[, ]')

$(METAL_OLD)/obj/sim: $(METAL_SRC)/stamp $(RTL) $(SIM_MODELS)
	$(call metal_bench_build,$(METAL_OLD),$(RTL))

$(METAL_FAULT)/obj/sim: $(METAL_SRC)/stamp $(SIM_MODELS)
	@rm -rf $(METAL_FAULT) && mkdir -p $(METAL_FAULT)/rtl
	@test "$$(grep -cF '$(METAL_GAP_NEXT)' $(METAL_REGS))" -eq 1 && test "$$(grep -cE '^\s*logic\s+smp_gap;' $(METAL_REGS))" -eq 1 \
		|| { echo "metal bench: no single SMP_GAP register or next state in $(METAL_REGS)"; exit 1; }
	@sed -E -e 's/^(\s*)smp_gap <= \(cfg_run && !sample_taken\) \|\| \(smp_gap && !\(write_status && access_wdata\[5\]\)\);/\1smp_gap <= gap_fault == 1 ? ((cfg_run \&\& !sample_taken) || smp_gap) \&\& !(write_status \&\& access_wdata[5]) : gap_fault == 2 ? (busy \&\& !sample_taken) || (smp_gap \&\& !(write_status \&\& access_wdata[5])) : (cfg_run \&\& !sample_taken) || (smp_gap \&\& !(write_status \&\& access_wdata[5]));/' \
		-e '/^\s*logic\s+smp_gap;/a\  int gap_fault;\n  initial if (!$$value$$plusargs("gap_fault=%d", gap_fault)) gap_fault = 0;' \
		$(METAL_REGS) > $(METAL_FAULT)/rtl/acq_regs.sv
	@diff $(METAL_REGS) $(METAL_FAULT)/rtl/acq_regs.sv > $(METAL_FAULT)/rtl/acq_regs.diff; \
		test "$$(grep -c '^<' $(METAL_FAULT)/rtl/acq_regs.diff)" -eq 1 && test "$$(grep -c '^>' $(METAL_FAULT)/rtl/acq_regs.diff)" -eq 3 \
		&& grep -q '^> .*gap_fault == 1 ? .* : gap_fault == 2 ? (busy && .* : (cfg_run && !sample_taken) || (smp_gap && !(write_status && access_wdata\[5\]));$$' $(METAL_FAULT)/rtl/acq_regs.diff \
		|| { cat $(METAL_FAULT)/rtl/acq_regs.diff; echo "metal bench: the copy differs from the patched RTL in more than the SMP_GAP register"; exit 1; }
	@sed -n 's/^[<>] *//p' $(METAL_FAULT)/rtl/acq_regs.diff
	$(call metal_bench_build,$(METAL_FAULT),$(filter-out $(METAL_REGS),$(METAL_BENCH_RTL)) $(METAL_FAULT)/rtl/acq_regs.sv)

metal-bench-selftest: $(METAL_OLD)/obj/sim $(METAL_FAULT)/obj/sim
	@rm -rf $(METAL_BENCH_SELFTEST)/runs && mkdir -p $(METAL_BENCH_SELFTEST)/runs
	@test -n "$(METAL_NEW_TESTS)" || { echo "metal bench: $(METAL_DESIGN) adds no test to design.json"; exit 1; }
	@echo "metal bench: new tests $(METAL_NEW_TESTS)"
	@status=0; $(foreach test,$(METAL_NEW_TESTS), \
		log=$(METAL_BENCH_SELFTEST)/runs/release_1_4_$(test); \
		$(call metal_run,$(METAL_OLD),+test=$(test) +cases=$(METAL_CASES),$$log); \
		if test -z '$(METAL_OLD_FAIL_$(test))'; then echo "metal bench: no expected failure for $(test)"; status=1; \
		elif $(call metal_caught,$$log,$(METAL_OLD_FAIL_$(test))); then grep -m 1 -E '$(METAL_OLD_FAIL_$(test))' $$log.log; \
		else echo "metal bench: $(test) does not fail on release 1.4's RTL with '$(METAL_OLD_FAIL_$(test))'"; status=1; fi;) \
		exit $$status
	@status=0; $(foreach fault,$(METAL_FAULTS), \
		run="$(call metal_fault_run,$(fault))"; log=$(METAL_BENCH_SELFTEST)/runs/fault$(fault); \
		if test -z "$$run"; then echo "metal bench: no run holds $(METAL_FAULT_TEST_$(fault))"; status=1; else \
		$(call metal_run,$(METAL_FAULT),$$run,$${log}_off); \
		$(call bench_pass,$${log}_off) || { echo "metal bench: $$run fails on the copy without a fault"; status=1; }; \
		$(call metal_run,$(METAL_FAULT),$$run +gap_fault=$(fault),$$log); \
		if $(call metal_caught,$$log,$(METAL_FAULT_FAIL_$(fault))); then grep -m 1 -E '$(METAL_FAULT_FAIL_$(fault))' $$log.log; \
		else echo "metal bench: fault $(fault) not caught by $$run with '$(METAL_FAULT_FAIL_$(fault))'"; status=1; fi; fi;) \
		exit $$status
	@echo "metal bench: the new tests fail on release 1.4's RTL and on both faults, and pass on the copy without one"
