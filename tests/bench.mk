# BENCH CHECKS
# Rules of the bench's own checks (mutants made by hand on a copy of the RTL), included by the Makefile.
.PHONY: bench-model floor-mutant floor-beam-mutant regport-cut regport-cut-mutant gap-mutant fault-mutants
BENCH_CHECKS := $(CHECKS)/bench
BENCH_SOURCES := $(SIM_MODELS) tb/$(TOP)_tb.sv
CFAR := rtl/acq_cfar.sv
FLOOR_COMPARE := above_floor[b] = cell_word[16 * b +: 16] >= cfg_cfar_floor;

# bench_runs TEST...: the bench runs of design.json whose test lists hold one of TEST, in their order there. Each
# run is one word, so a run of more than one plusargument is refused.
bench_runs = $(shell python3 -c 'import json, sys; \
	runs = json.load(open("design.json"))["bench"]["plusargs"]; \
	found = [r for r in runs if set(r.replace("=", ",").split(",")) & set(sys.argv[1:])]; \
	print(" ".join(found) if all(" " not in r for r in found) else "")' $(1))

# bench_build DIR RTL: the bench on RTL, built into DIR/obj.
define bench_build
	@rm -rf $(1)/obj && mkdir -p $(1)
	@start=$$(date +%s); $(VERILATOR_BENCH) $(2) $(BENCH_SOURCES) --Mdir $(1)/obj -o sim > $(1)/build.log 2>&1 \
		|| { tail -20 $(1)/build.log; exit 1; }; echo "bench: $(1) built in $$(( $$(date +%s) - start )) s"
endef

# bench_run DIR RUN LOG: one run, RUN being its plusargs, with its log in LOG.log and its exit status in LOG.status.
# Lines that begin with "- " are the simulator's own closing report.
define bench_run
	start=$$(date +%s); timeout 300 $(1)/obj/sim $(2) +period_ns=$(SMP_PERIOD_NS) > $(3).log 2>&1; \
		echo $$? > $(3).status; last=$$(grep -v '^- ' $(3).log | tail -n 1); \
		echo "bench: $(notdir $(3)) exit $$(cat $(3).status) in $$(( $$(date +%s) - start )) s, last line: $$last"
endef

# bench_pass LOG: exit 0, BENCH PASS as the last line, and no BENCH FAIL or error.
define bench_pass
	test "$$(cat $(1).status)" -eq 0 && test "$$(grep -v '^- ' $(1).log | tail -n 1)" = "BENCH PASS" \
		&& ! grep -Eq "BENCH FAIL|%Error" $(1).log
endef

# bench_caught LOG: a run that ended by itself, without a time-out or crash, on a BENCH FAIL line of the bench.
define bench_caught
	test "$$(cat $(1).status)" -ne 124 && grep -q "^BENCH FAIL" $(1).log \
		&& grep -v '^- ' $(1).log | tail -n 1 | grep -q "^BENCH FAIL" && ! grep -q "%Error" $(1).log
endef

# run_name RUN: a file name for the plusargs RUN.
run_name = $(subst $(comma),_,$(subst =,_,$(subst +,,$(subst $(space),_,$(1)))))
comma := ,
space := $(subst ,, )

$(BENCH_CHECKS)/rtl/obj/sim: $(RTL) $(BENCH_SOURCES)
	$(call bench_build,$(BENCH_CHECKS)/rtl,$(RTL))

# MODEL
# The model's tests, every case against the model, and a second generation of the cases, which must be identical.
# BENCH_CASES can name another folder of cases to be checked in the last two steps.
BENCH_CASES := tests/cases

bench-model:
	@mkdir -p $(BENCH_CHECKS)
	python3 model/test_model.py
	python3 model/acq_model.py $(BENCH_CASES)/*/ > $(BENCH_CHECKS)/cases_checked.log \
		|| { grep MISMATCH $(BENCH_CHECKS)/cases_checked.log; exit 1; }
	@rm -rf $(BENCH_CHECKS)/cases_again
	python3 model/gen_cases.py --output $(BENCH_CHECKS)/cases_again > $(BENCH_CHECKS)/cases_again.log
	diff -r $(BENCH_CASES) $(BENCH_CHECKS)/cases_again
	@echo "bench model: model tests, case files and a second generation agree"

# FLOOR MUTANT
# The floor compare made P > F for every beam in a copy of the RTL. The run that holds floor_tied must pass on the
# RTL and fail on the copy with a BENCH FAIL of the bench's own.
FLOOR_MUTANT := $(BENCH_CHECKS)/floor_mutant
FLOOR_MUTANT_RUN = $(call bench_runs,floor_tied)

floor-mutant: $(BENCH_CHECKS)/rtl/obj/sim
	@test "$(words $(FLOOR_MUTANT_RUN))" -eq 1 || { echo "floor mutant: no single run of floor_tied in design.json"; exit 1; }
	@rm -rf $(FLOOR_MUTANT) && mkdir -p $(FLOOR_MUTANT)/rtl
	@test "$$(grep -cF '$(FLOOR_COMPARE)' $(CFAR))" -eq 1 || { echo "floor mutant: no single floor compare in $(CFAR)"; exit 1; }
	@sed 's/>= cfg_cfar_floor;/> cfg_cfar_floor;/' $(CFAR) > $(FLOOR_MUTANT)/rtl/acq_cfar.sv
	@test "$$(diff $(CFAR) $(FLOOR_MUTANT)/rtl/acq_cfar.sv | grep -c '^[<>]')" -eq 2 \
		&& test "$$(grep -cF '$(FLOOR_COMPARE)' $(FLOOR_MUTANT)/rtl/acq_cfar.sv)" -eq 0 \
		|| { echo "floor mutant: the compare did not change on exactly one line"; exit 1; }
	@diff $(CFAR) $(FLOOR_MUTANT)/rtl/acq_cfar.sv | sed -n 's/^[<>] *//p'
	$(call bench_build,$(FLOOR_MUTANT),$(filter-out $(CFAR),$(RTL)) $(FLOOR_MUTANT)/rtl/acq_cfar.sv)
	@$(call bench_run,$(BENCH_CHECKS)/rtl,$(FLOOR_MUTANT_RUN),$(FLOOR_MUTANT)/rtl_$(call run_name,$(FLOOR_MUTANT_RUN)))
	@$(call bench_pass,$(FLOOR_MUTANT)/rtl_$(call run_name,$(FLOOR_MUTANT_RUN))) \
		|| { echo "floor mutant: $(FLOOR_MUTANT_RUN) fails on the RTL"; exit 1; }
	@$(call bench_run,$(FLOOR_MUTANT),$(FLOOR_MUTANT_RUN),$(FLOOR_MUTANT)/mutant_$(call run_name,$(FLOOR_MUTANT_RUN)))
	@$(call bench_caught,$(FLOOR_MUTANT)/mutant_$(call run_name,$(FLOOR_MUTANT_RUN))) \
		|| { echo "floor mutant: $(FLOOR_MUTANT_RUN) does not fail on P > F"; exit 1; }
	@grep -m 1 "^BENCH FAIL" $(FLOOR_MUTANT)/mutant_$(call run_name,$(FLOOR_MUTANT_RUN)).log
	@echo "floor mutant: $(FLOOR_MUTANT_RUN) passes on the RTL and fails on P > F"

# FLOOR MUTANT IN ONE BEAM
# The compare made P > F in beam K alone, K read from +floor_beam=K at run time, so that one build serves every
# beam; without the plusargument the copy behaves as the RTL. For each beam one of the runs that hold a floor
# test must fail with a BENCH FAIL of the bench's own, tried in their order in design.json until one does, and
# every one of them must pass on the RTL. FLOOR_BEAM_RUNS can name fewer runs.
FLOOR_BEAM := $(BENCH_CHECKS)/floor_beam_mutant
FLOOR_BEAM_RUNS = $(call bench_runs,floor_none floor_between floor_tied floor_plateau floor_unity floor_register floor_beams)
FLOOR_BEAMS := 0 1 2 3 4 5 6 7

floor-beam-mutant: $(BENCH_CHECKS)/rtl/obj/sim
	@test -n "$(FLOOR_BEAM_RUNS)" || { echo "floor beam mutant: no floor runs in design.json"; exit 1; }
	@rm -rf $(FLOOR_BEAM) && mkdir -p $(FLOOR_BEAM)/rtl $(FLOOR_BEAM)/runs
	@test "$$(grep -cF '$(FLOOR_COMPARE)' $(CFAR))" -eq 1 && test "$$(grep -cE '^\s*logic \[7:0\]\s+above_floor;' $(CFAR))" -eq 1 \
		|| { echo "floor beam mutant: no single floor compare or declaration in $(CFAR)"; exit 1; }
	@sed -E -e 's/^(\s*above_floor\[b\] = )(cell_word\[16 \* b \+: 16\]) >= cfg_cfar_floor;/\1b == mutant_beam ? \2 > cfg_cfar_floor : \2 >= cfg_cfar_floor;/' \
		-e '/^\s*logic \[7:0\]\s+above_floor;/a\  int mutant_beam;\n  initial if (!$$value$$plusargs("floor_beam=%d", mutant_beam)) mutant_beam = -1;' \
		$(CFAR) > $(FLOOR_BEAM)/rtl/acq_cfar.sv
	@diff $(CFAR) $(FLOOR_BEAM)/rtl/acq_cfar.sv > $(FLOOR_BEAM)/rtl/acq_cfar.diff; \
		test "$$(grep -c '^<' $(FLOOR_BEAM)/rtl/acq_cfar.diff)" -eq 1 && test "$$(grep -c '^>' $(FLOOR_BEAM)/rtl/acq_cfar.diff)" -eq 3 \
		&& grep -q '^< .*>= cfg_cfar_floor;' $(FLOOR_BEAM)/rtl/acq_cfar.diff \
		&& grep -q '^> .*b == mutant_beam ? .* > cfg_cfar_floor : .* >= cfg_cfar_floor;' $(FLOOR_BEAM)/rtl/acq_cfar.diff \
		|| { cat $(FLOOR_BEAM)/rtl/acq_cfar.diff; echo "floor beam mutant: the copy differs from the RTL in more than the compare"; exit 1; }
	@sed -n 's/^[<>] *//p' $(FLOOR_BEAM)/rtl/acq_cfar.diff
	$(call bench_build,$(FLOOR_BEAM),$(filter-out $(CFAR),$(RTL)) $(FLOOR_BEAM)/rtl/acq_cfar.sv)
	@status=0; for run in $(FLOOR_BEAM_RUNS); do \
		name=$$(echo "$$run" | tr -d + | tr '=, ' '___'); \
		$(call bench_run,$(BENCH_CHECKS)/rtl,$$run,$(FLOOR_BEAM)/runs/rtl_$$name); \
		$(call bench_pass,$(FLOOR_BEAM)/runs/rtl_$$name) || { echo "floor beam mutant: $$run fails on the RTL"; status=1; }; \
	done; exit $$status
	@status=0; for beam in $(FLOOR_BEAMS); do caught=""; \
		for run in $(FLOOR_BEAM_RUNS); do \
			name=beam$${beam}_$$(echo "$$run" | tr -d + | tr '=, ' '___'); \
			$(call bench_run,$(FLOOR_BEAM),$$run +floor_beam=$$beam,$(FLOOR_BEAM)/runs/$$name); \
			if $(call bench_caught,$(FLOOR_BEAM)/runs/$$name); then \
				caught="$$run: $$(grep -m 1 '^BENCH FAIL' $(FLOOR_BEAM)/runs/$$name.log)"; break; fi; \
		done; \
		if [ -n "$$caught" ]; then echo "floor beam mutant: beam $$beam caught by $$caught"; \
		else echo "floor beam mutant: beam $$beam not caught by any of $(FLOOR_BEAM_RUNS)"; status=1; fi; \
	done; exit $$status
	@echo "floor beam mutant: P > F in each beam alone fails a run, and the runs pass on the RTL"

# REGISTER PORT CUT-OFFS
# A bench of its own, outside the sign-off's bench runs. CFAR_FLOOR writes cut off by a clk_reg reset at swept
# offsets must each be done whole or not at all, with both outcomes seen. It must pass on the RTL and fail on a
# copy of the top in which the write data that the clk_smp side takes reads 0 while the clk_reg reset is
# asserted, so that a write cut off as it is taken is performed with cleared data.
REGPORT_CUT := $(CHECKS)/regport_cut
REGPORT_CUT_MUTANT := $(CHECKS)/regport_cut_mutant
REGPORT_CUT_SOURCES := $(SIM_MODELS) tests/regport_cut_tb.sv
VERILATOR_REGPORT_CUT := verilator --binary --timing -Wno-fatal -j $(THREADS) --top-module regport_cut_tb
TOP_RTL := rtl/$(TOP).sv

# regport_cut_build DIR RTL: the cut-off bench on RTL, built into DIR/obj.
define regport_cut_build
	@rm -rf $(1)/obj && mkdir -p $(1)
	@start=$$(date +%s); $(VERILATOR_REGPORT_CUT) $(2) $(REGPORT_CUT_SOURCES) --Mdir $(1)/obj -o sim > $(1)/build.log 2>&1 \
		|| { tail -20 $(1)/build.log; exit 1; }; echo "regport cut: $(1) built in $$(( $$(date +%s) - start )) s"
endef

# regport_cut_caught LOG: the bench's own stop (exit 1, not a time-out or crash) on an outcome that is neither
# whole nor none, with BENCH FAIL as its last bench line.
define regport_cut_caught
	test "$$(cat $(1).status)" -eq 1 && grep -q "^BENCH FAIL cut [0-9]*: CFAR_FLOOR reads .* neither the old" $(1).log \
		&& test "$$(grep '^BENCH ' $(1).log | tail -n 1 | cut -c 1-10)" = "BENCH FAIL" \
		&& grep -q "%Fatal: .*regport cut bench failed" $(1).log
endef

$(REGPORT_CUT)/obj/sim: $(RTL) $(REGPORT_CUT_SOURCES)
	$(call regport_cut_build,$(REGPORT_CUT),$(RTL))

regport-cut: $(REGPORT_CUT)/obj/sim
	@$(call bench_run,$(REGPORT_CUT),,$(REGPORT_CUT)/rtl)
	@grep "^REGPORT CUT " $(REGPORT_CUT)/rtl.log || echo "regport cut: no summary line"
	@$(call bench_pass,$(REGPORT_CUT)/rtl) || { echo "regport cut: the bench fails on the RTL"; exit 1; }

regport-cut-mutant: $(REGPORT_CUT)/obj/sim
	@rm -rf $(REGPORT_CUT_MUTANT) && mkdir -p $(REGPORT_CUT_MUTANT)/rtl
	@test "$$(grep -cE '^\s*\.port_wdata\s+\(held_wdata\),$$' $(TOP_RTL))" -eq 1 \
		|| { echo "regport cut mutant: no single port_wdata connection in $(TOP_RTL)"; exit 1; }
	@sed -E "s/^(\s*\.port_wdata\s+\()held_wdata\),$$/\1rst_reg ? 32'd0 : held_wdata),/" $(TOP_RTL) \
		> $(REGPORT_CUT_MUTANT)/rtl/$(TOP).sv
	@diff $(TOP_RTL) $(REGPORT_CUT_MUTANT)/rtl/$(TOP).sv > $(REGPORT_CUT_MUTANT)/rtl/$(TOP).diff; \
		test "$$(grep -c '^[<>]' $(REGPORT_CUT_MUTANT)/rtl/$(TOP).diff)" -eq 2 \
		&& grep -q "^> *\.port_wdata *(rst_reg ? 32'd0 : held_wdata),$$" $(REGPORT_CUT_MUTANT)/rtl/$(TOP).diff \
		|| { cat $(REGPORT_CUT_MUTANT)/rtl/$(TOP).diff; echo "regport cut mutant: not exactly one line changed"; exit 1; }
	@sed -n 's/^[<>] *//p' $(REGPORT_CUT_MUTANT)/rtl/$(TOP).diff
	$(call regport_cut_build,$(REGPORT_CUT_MUTANT),$(filter-out $(TOP_RTL),$(RTL)) $(REGPORT_CUT_MUTANT)/rtl/$(TOP).sv)
	@$(call bench_run,$(REGPORT_CUT),,$(REGPORT_CUT_MUTANT)/rtl)
	@$(call bench_pass,$(REGPORT_CUT_MUTANT)/rtl) || { echo "regport cut mutant: the bench fails on the RTL"; exit 1; }
	@$(call bench_run,$(REGPORT_CUT_MUTANT),,$(REGPORT_CUT_MUTANT)/mutant)
	@$(call regport_cut_caught,$(REGPORT_CUT_MUTANT)/mutant) \
		|| { echo "regport cut mutant: the bench does not fail on cleared write data"; exit 1; }
	@grep -m 1 "^BENCH FAIL" $(REGPORT_CUT_MUTANT)/mutant.log
	@echo "regport cut mutant: the bench passes on the RTL and fails on cleared write data"

# SMP_GAP MUTANTS
# A copy of rtl/acq_regs.sv with two faults in the SMP_GAP register, chosen at run time by +gap_fault=N: 1 lets a
# clear win over a set at the same edge, 2 sets the flag from BUSY instead of RUN. The run of design.json that
# holds GAP_FAULT_TEST_<N> must pass on the copy without the plusargument and fail with it, with GAP_FAULT_FAIL_<N>
# as the bench's own failure, not a time-out or crash. (At release 1.5 this was part of the metal level's bench
# self-test.)
.PHONY: gap-mutant
GAP_MUTANT := $(BENCH_CHECKS)/gap_mutant
GAP_REGS := rtl/acq_regs.sv
GAP_NEXT := smp_gap <= (cfg_run && !sample_taken) || (smp_gap && !(write_status && access_wdata[5]));
GAP_FAULTS := 1 2
GAP_FAULT_TEST_1 := gap_edges
GAP_FAULT_FAIL_1 := ^BENCH FAIL SMP_GAP: a STATUS write cleared a set at the edge at which it was performed
GAP_FAULT_TEST_2 := gap_single
GAP_FAULT_FAIL_2 := ^BENCH FAIL SMP_GAP: STATUS 0000002[01] in a gap from edge 4 after the last sample of a single run

$(GAP_MUTANT)/obj/sim: $(RTL) $(BENCH_SOURCES)
	@rm -rf $(GAP_MUTANT) && mkdir -p $(GAP_MUTANT)/rtl
	@test "$$(grep -cF '$(GAP_NEXT)' $(GAP_REGS))" -eq 1 && test "$$(grep -cE '^\s*logic\s+smp_gap;' $(GAP_REGS))" -eq 1 \
		|| { echo "gap mutant: no single SMP_GAP register or next state in $(GAP_REGS)"; exit 1; }
	@sed -E -e 's/^(\s*)smp_gap <= \(cfg_run && !sample_taken\) \|\| \(smp_gap && !\(write_status && access_wdata\[5\]\)\);/\1smp_gap <= gap_fault == 1 ? ((cfg_run \&\& !sample_taken) || smp_gap) \&\& !(write_status \&\& access_wdata[5]) : gap_fault == 2 ? (busy \&\& !sample_taken) || (smp_gap \&\& !(write_status \&\& access_wdata[5])) : (cfg_run \&\& !sample_taken) || (smp_gap \&\& !(write_status \&\& access_wdata[5]));/' \
		-e '/^\s*logic\s+smp_gap;/a\  int gap_fault;\n  initial if (!$$value$$plusargs("gap_fault=%d", gap_fault)) gap_fault = 0;' \
		$(GAP_REGS) > $(GAP_MUTANT)/rtl/acq_regs.sv
	@diff $(GAP_REGS) $(GAP_MUTANT)/rtl/acq_regs.sv > $(GAP_MUTANT)/rtl/acq_regs.diff; \
		test "$$(grep -c '^<' $(GAP_MUTANT)/rtl/acq_regs.diff)" -eq 1 && test "$$(grep -c '^>' $(GAP_MUTANT)/rtl/acq_regs.diff)" -eq 3 \
		&& grep -q '^> .*gap_fault == 1 ? .* : gap_fault == 2 ? (busy && .* : (cfg_run && !sample_taken) || (smp_gap && !(write_status && access_wdata\[5\]));$$' $(GAP_MUTANT)/rtl/acq_regs.diff \
		|| { cat $(GAP_MUTANT)/rtl/acq_regs.diff; echo "gap mutant: the copy differs from the RTL in more than the SMP_GAP register"; exit 1; }
	@sed -n 's/^[<>] *//p' $(GAP_MUTANT)/rtl/acq_regs.diff
	$(call bench_build,$(GAP_MUTANT),$(filter-out $(GAP_REGS),$(RTL)) $(GAP_MUTANT)/rtl/acq_regs.sv)

gap-mutant: $(GAP_MUTANT)/obj/sim
	@rm -rf $(GAP_MUTANT)/runs && mkdir -p $(GAP_MUTANT)/runs
	@status=0; $(foreach fault,$(GAP_FAULTS), \
		run="$(call bench_runs,$(GAP_FAULT_TEST_$(fault)))"; log=$(GAP_MUTANT)/runs/fault$(fault); \
		if test "$$(echo $$run | wc -w)" -ne 1; then echo "gap mutant: no single run holds $(GAP_FAULT_TEST_$(fault))"; status=1; else \
		$(call bench_run,$(GAP_MUTANT),$$run,$${log}_off); \
		$(call bench_pass,$${log}_off) || { echo "gap mutant: $$run fails on the copy without a fault"; status=1; }; \
		$(call bench_run,$(GAP_MUTANT),$$run +gap_fault=$(fault),$$log); \
		if $(call bench_caught,$$log) && grep -Eq '$(GAP_FAULT_FAIL_$(fault))' $$log.log; then \
			grep -m 1 -E '$(GAP_FAULT_FAIL_$(fault))' $$log.log; \
		else echo "gap mutant: fault $(fault) not caught by $$run with '$(GAP_FAULT_FAIL_$(fault))'"; status=1; fi; fi;) \
		exit $$status
	@echo "gap mutant: both faults fail their run, which passes on the copy without one"

# FAULT MUTANTS
# The three faults of the release 1.6 RTL, each planted again by one changed line in a copy of the RTL. The run of
# design.json that holds FAULT_TEST_<N> must pass on the RTL and fail on copy N by the bench's own checks, not a
# time-out or crash, with its first failure in that test and FAULT_FAIL_<N> among its failures. The bench on the
# RTL is built in the target's own folder, since CI runs the floor mutants' lane, which builds the shared one, at
# the same time.
FAULT_MUTANT := $(BENCH_CHECKS)/fault_mutants
FAULT_MUTANTS := 1 2 3
FAULT_MUTANT_SIMS := $(FAULT_MUTANTS:%=$(FAULT_MUTANT)/fault%/obj/sim)

# Cross products summed in 12 bits
# The sum is cut to 12 bits and sign-extended, because the 13-bit argument would otherwise widen it and 2048 would
# not wrap to -2048. The report check of the case fails ahead of the test's surface reads.
FAULT_RTL_1 := rtl/acq_input.sv
FAULT_MATCH_1 := round_saturate(13'(product_iq\[a\]) + 13'(product_qi\[a\]))
FAULT_PLANT_1 := round_saturate(13'(signed'(12'(product_iq[a] + product_qi[a]))))
FAULT_TEST_1 := trim_extreme
FAULT_FAIL_1 := ^BENCH FAIL surface near delay 100 after case trim_extreme: [0-9a-f]+ reads

# SINGLE clears RUN over a CTRL write at the edge before
FAULT_RTL_2 := rtl/acq_regs.sv
FAULT_MATCH_2 := end else if (seq_single_stop && !ctrl_performed_last) begin
FAULT_PLANT_2 := end else if (seq_single_stop) begin
FAULT_TEST_2 := single_stop_write
FAULT_FAIL_2 := ^BENCH FAIL CTRL 00000000 after a CTRL = 0x1 write performed [0-9]+ edges after the last sample of a single run

# Answered request executed again after a clk_smp reset
FAULT_RTL_3 := rtl/acq_regs.sv
FAULT_MATCH_3 := if (request_level && answered) begin
FAULT_PLANT_3 := if (1'b0) begin
FAULT_TEST_3 := reset_read
FAULT_FAIL_3 := ^BENCH FAIL GROUPS read returned the reset value with reg_ack raised at clk_reg edge

$(FAULT_MUTANT_SIMS): $(FAULT_MUTANT)/fault%/obj/sim: $(RTL) $(BENCH_SOURCES) tests/bench.mk
	@rm -rf $(FAULT_MUTANT)/fault$* && mkdir -p $(FAULT_MUTANT)/fault$*/rtl
	@test "$$(grep -c "$(FAULT_MATCH_$*)" $(FAULT_RTL_$*))" -eq 1 \
		|| { echo "fault mutants: fault $* matches no single line of $(FAULT_RTL_$*)"; exit 1; }
	@sed "s/$(FAULT_MATCH_$*)/$(FAULT_PLANT_$*)/" $(FAULT_RTL_$*) > $(FAULT_MUTANT)/fault$*/rtl/$(notdir $(FAULT_RTL_$*))
	@diff $(FAULT_RTL_$*) $(FAULT_MUTANT)/fault$*/rtl/$(notdir $(FAULT_RTL_$*)) > $(FAULT_MUTANT)/fault$*/rtl/fault.diff; \
		test "$$(grep -c '^<' $(FAULT_MUTANT)/fault$*/rtl/fault.diff)" -eq 1 && test "$$(grep -c '^>' $(FAULT_MUTANT)/fault$*/rtl/fault.diff)" -eq 1 \
		|| { cat $(FAULT_MUTANT)/fault$*/rtl/fault.diff; echo "fault mutants: the copy of fault $* does not differ from the RTL in exactly one line"; exit 1; }
	@sed -n 's/^[<>] *//p' $(FAULT_MUTANT)/fault$*/rtl/fault.diff
	$(call bench_build,$(FAULT_MUTANT)/fault$*,$(filter-out $(FAULT_RTL_$*),$(RTL)) $(FAULT_MUTANT)/fault$*/rtl/$(notdir $(FAULT_RTL_$*)))

$(FAULT_MUTANT)/rtl/obj/sim: $(RTL) $(BENCH_SOURCES)
	$(call bench_build,$(FAULT_MUTANT)/rtl,$(RTL))

fault-mutants: $(FAULT_MUTANT)/rtl/obj/sim $(FAULT_MUTANT_SIMS)
	@rm -rf $(FAULT_MUTANT)/runs && mkdir -p $(FAULT_MUTANT)/runs
	@status=0; $(foreach fault,$(FAULT_MUTANTS), \
		run="$(call bench_runs,$(FAULT_TEST_$(fault)))"; log=$(FAULT_MUTANT)/runs/fault$(fault); \
		if test "$$(echo $$run | wc -w)" -ne 1; then echo "fault mutants: no single run holds $(FAULT_TEST_$(fault))"; status=1; else \
		$(call bench_run,$(FAULT_MUTANT)/rtl,$$run,$${log}_rtl); \
		$(call bench_pass,$${log}_rtl) || { echo "fault mutants: $$run fails on the RTL"; status=1; }; \
		$(call bench_run,$(FAULT_MUTANT)/fault$(fault),$$run,$$log); \
		if $(call bench_caught,$$log) && grep -m 1 "^BENCH FAIL" $$log.log | grep -qF "test $(FAULT_TEST_$(fault)), " \
			&& grep -Eq '$(FAULT_FAIL_$(fault))' $$log.log; then \
			{ grep -m 1 "^BENCH FAIL" $$log.log; grep -m 1 -E '$(FAULT_FAIL_$(fault))' $$log.log; } | uniq; \
		else echo "fault mutants: fault $(fault) not caught by $(FAULT_TEST_$(fault)) in $$run with '$(FAULT_FAIL_$(fault))'"; status=1; fi; fi;) \
		exit $$status
	@echo "fault mutants: each fault fails its run, which passes on the RTL"
