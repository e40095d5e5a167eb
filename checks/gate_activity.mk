# LANE QUAD CLOCK GATES
# Rules of the lane quad gate checks, included by the Makefile: each accumulator and drain gate's activity against
# its tile gate's on the sign-off run, and an own simulation that counts the gates' edges on the bench's mask and
# workload runs.
.PHONY: gate-activity gate-activity-selftest sim-gate-mask sim-gate-mask-selftest
GATE_ACTIVITY := $(CHECKS)/gate_activity
SIGNOFF_RUN ?= build/signoff/$(TOP)
GATE_CHECK := python3 checks/gate_activity.py --lanes $(LANES)

# gate_check OUTPUT ARGUMENTS: the check into OUTPUT.txt, printed, with its time; its exit status is the recipe's.
define gate_check
	start=$$(date +%s); $(GATE_CHECK) $(2) > $(1).txt; code=$$?; cat $(1).txt; \
		echo "gate activity run: exit $$code in $$(( $$(date +%s) - start )) s"; exit $$code
endef

# SIGN-OFF RUN
gate-activity:
	@test -s $(SIGNOFF_RUN)/activity/activity.tcl || { echo "gate activity: no sign-off run in $(SIGNOFF_RUN)"; exit 1; }
	@mkdir -p $(GATE_ACTIVITY)
	@$(call gate_check,$(GATE_ACTIVITY)/signoff,--run $(SIGNOFF_RUN))

# On copies of the run's activity file: one drain gate's GCLK given its tile gate's rate and duty, as with an
# enable tied open, and one accumulator gate's GCLK line removed. Each must fail, naming the gate; the run itself
# must pass first.
GATE_SELFTEST := $(GATE_ACTIVITY)/selftest
GATE_OPEN_BEAM := 2
GATE_OPEN_QUAD := 1
GATE_GONE_BEAM := 5
GATE_GONE_QUAD := 2

# gate_pin BEAM QUAD GATE: the GCLK pin's name as the activity file writes it, for awk -v.
gate_pin = u_beam\\[$(1)\\]$(if $(2),.u_quad\\[$(2)\\]).$(3).u_icg.GCLK

# gate_copy NAME AWK LINES: the activity file through the awk program AWK into GATE_SELFTEST/NAME, beside a copy of
# the run's command; the copy must differ from the run's in exactly one line, which is LINES lines of diff (2 for a
# changed line, 1 for a removed one).
define gate_copy
	@mkdir -p $(GATE_SELFTEST)/$(1)
	@cp $(SIGNOFF_RUN)/activity/run.log.cmd $(GATE_SELFTEST)/$(1)/run.log.cmd
	@$(2) > $(GATE_SELFTEST)/$(1)/activity.tcl || { echo "gate activity self-test: $(1): the line to change is not there once"; exit 1; }
	@diff $(SIGNOFF_RUN)/activity/activity.tcl $(GATE_SELFTEST)/$(1)/activity.tcl > $(GATE_SELFTEST)/$(1)/activity.diff; \
		test "$$(grep -c '^[<>]' $(GATE_SELFTEST)/$(1)/activity.diff)" -eq $(3) \
		|| { cat $(GATE_SELFTEST)/$(1)/activity.diff; echo "gate activity self-test: $(1): not exactly one line changed"; exit 1; }
	@sed -n 's/^\([<>]\) */$(1): \1 /p' $(GATE_SELFTEST)/$(1)/activity.diff
endef

# gate_fails NAME TEXT: the check on NAME's copy must exit 1 with TEXT on a FAIL line and FAIL as its verdict.
define gate_fails
	@$(GATE_CHECK) --activity $(GATE_SELFTEST)/$(1)/activity.tcl --instances $(SIGNOFF_RUN)/power/instances.tsv \
		> $(GATE_SELFTEST)/$(1).txt; code=$$?; \
		test $$code -eq 1 && grep -E -m 1 '$(2)' $(GATE_SELFTEST)/$(1).txt && tail -n 1 $(GATE_SELFTEST)/$(1).txt | grep -q '^gate activity: FAIL ' \
		|| { tail -n 3 $(GATE_SELFTEST)/$(1).txt; echo "gate activity self-test: $(1): exit $$code without '$(2)'"; exit 1; }
endef

gate-activity-selftest:
	@test -s $(SIGNOFF_RUN)/activity/activity.tcl || { echo "gate activity: no sign-off run in $(SIGNOFF_RUN)"; exit 1; }
	@rm -rf $(GATE_SELFTEST) && mkdir -p $(GATE_SELFTEST)
	@$(GATE_CHECK) --run $(SIGNOFF_RUN) > $(GATE_SELFTEST)/original.txt; code=$$?; tail -n 1 $(GATE_SELFTEST)/original.txt; \
		test $$code -eq 0 || { echo "gate activity self-test: the check fails on the run itself"; exit 1; }
	$(call gate_copy,open_drain,awk -v tile='"::so::activity($(call gate_pin,$(GATE_OPEN_BEAM),,u_clock_gate))"' \
		-v gate='"::so::activity($(call gate_pin,$(GATE_OPEN_BEAM),$(GATE_OPEN_QUAD),u_drain_gate))"' \
		'FNR == NR { if ($$2 == tile) value = $$3 " " $$4; next } \
		$$2 == gate && value != "" { print $$1 " " $$2 " " value; changed++; next } { print } END { exit changed != 1 }' \
		$(SIGNOFF_RUN)/activity/activity.tcl $(SIGNOFF_RUN)/activity/activity.tcl,2)
	$(call gate_fails,open_drain,^FAIL: u_beam\[$(GATE_OPEN_BEAM)\]\.u_quad\[$(GATE_OPEN_QUAD)\]\.u_drain_gate share 1\.00000 )
	$(call gate_copy,missing_accumulator,awk \
		-v gate='"::so::activity($(call gate_pin,$(GATE_GONE_BEAM),$(GATE_GONE_QUAD),u_accumulator_gate))"' \
		'$$2 == gate { dropped++; next } { print } END { exit dropped != 1 }' $(SIGNOFF_RUN)/activity/activity.tcl,1)
	$(call gate_fails,missing_accumulator,u_beam\[$(GATE_GONE_BEAM)\]\.u_quad\[$(GATE_GONE_QUAD)\]\.u_accumulator_gate\.u_icg\.GCLK not in the activity file)
	@echo "gate activity self-test: the run passes, an open drain gate and a missing gate line fail"

# SIMULATION
# The bench wrapped by tests/gate_activity_tb.sv, which counts every gate's edges and those of each lane quad gate
# in cycles in which its tile's enable is low. The bench's mask run must show no quad gate clocking while its tile
# gate is shut, and its workload run every quad gate's share of its tile gate's edges within the tolerance.
GATE_SIM := $(GATE_ACTIVITY)/sim
GATE_SIM_SOURCES := $(SIM_MODELS) tb/$(TOP)_tb.sv tests/gate_activity_tb.sv
GATE_TESTS := mask workload
VERILATOR_GATE := verilator --binary --timing -Wno-fatal -j $(THREADS) --top-module gate_activity_tb -GLANES=$(LANES)
GATE_BEAM_RTL := rtl/acq_beam.sv
GATE_DRAIN_ENABLE := assign drain_enable[q]       = tile_enable & (quad_end[q] | quad_draining[q]);

# gate_sim_build DIR RTL: the wrapped bench on RTL, built into DIR/obj.
define gate_sim_build
	@rm -rf $(1)/obj && mkdir -p $(1)
	@start=$$(date +%s); $(VERILATOR_GATE) $(2) $(GATE_SIM_SOURCES) --Mdir $(1)/obj -o sim > $(1)/build.log 2>&1 \
		|| { tail -20 $(1)/build.log; exit 1; }; echo "gate simulation: $(1) built in $$(( $$(date +%s) - start )) s"
endef

# gate_sim_run DIR TEST LOG PLUSARGS: the run of design.json that is +test=TEST alone, with its log in LOG.log, its
# exit status in LOG.status and the check's verdict in LOG.txt, whose exit status is in LOG.check.
define gate_sim_run
	test "$(call bench_runs,$(2))" = "+test=$(2)" || { echo "gate simulation: no single run +test=$(2) in design.json"; exit 1; }; \
	start=$$(date +%s); timeout 300 $(1)/obj/sim +test=$(2) $(4) +period_ns=$(SMP_PERIOD_NS) > $(3).log 2>&1; \
		echo $$? > $(3).status; \
		$(GATE_CHECK) --sim-log $(3).log --test $(2) > $(3).txt; echo $$? > $(3).check; \
		echo "gate simulation: $(notdir $(3)) +test=$(2) exit $$(cat $(3).status) in $$(( $$(date +%s) - start )) s, $$(tail -n 1 $(3).txt)"
endef

# gate_sim_pass LOG: the run ended by itself with exit 0 and the check passed.
define gate_sim_pass
	test "$$(cat $(1).status)" -eq 0 && test "$$(cat $(1).check)" -eq 0
endef

$(GATE_SIM)/rtl/obj/sim: $(RTL) $(GATE_SIM_SOURCES)
	$(call gate_sim_build,$(GATE_SIM)/rtl,$(RTL))

sim-gate-mask: $(GATE_SIM)/rtl/obj/sim
	@rm -rf $(GATE_SIM)/runs && mkdir -p $(GATE_SIM)/runs
	@status=0; $(foreach test,$(GATE_TESTS), \
		{ $(call gate_sim_run,$(GATE_SIM)/rtl,$(test),$(GATE_SIM)/runs/$(test),); } || status=1; \
		cat $(GATE_SIM)/runs/$(test).txt; $(call gate_sim_pass,$(GATE_SIM)/runs/$(test)) || status=1;) \
		exit $$status

# Two copies of acq_beam.sv, each with the drain enable changed on its one line: without the tile's enable, which
# must fail the mask run (a drain gate clocking while its tile is shut), and tied to 1'b1, which must fail the
# workload's share. The tile's own checks of the enables are turned off in those runs (+tile_checks_off), since
# they would stop the run at the first fault; both runs must pass on the RTL.
GATE_MUTANTS := $(GATE_ACTIVITY)/mutants
GATE_MUTANT_EDIT_drain_open := s/= tile_enable & (quad_end/= (quad_end/
GATE_MUTANT_EDIT_drain_tied := s/= tile_enable & (quad_end\[q\] | quad_draining\[q\]);/= 1'b1;/
GATE_MUTANT_TEST_drain_open := mask
GATE_MUTANT_FAIL_drain_open := ^FAIL: u_beam\[[0-7]\]\.u_quad\[[0-9]\]\.u_drain_gate clocks in [1-9][0-9]* cycles in which its tile gate is shut
GATE_MUTANT_TEST_drain_tied := workload
GATE_MUTANT_FAIL_drain_tied := ^FAIL: u_beam\[[0-7]\]\.u_quad\[[0-9]\]\.u_drain_gate share [0-9.]+ of its tile gate's, expected

# The sign-off's surviving mutant of the gates: one accumulator gate's latch input stuck at 1, forced in the wrapper.
GATE_ACCUMULATOR_OPEN_FAIL := ^FAIL: u_beam\[3\]\.u_quad\[1\]\.u_accumulator_gate share [0-9.]+ of its tile gate's, expected

# gate_mutant NAME: the copy with NAME's edit on the drain enable's line, built, and its run failed by the check.
define gate_mutant
	@mkdir -p $(GATE_MUTANTS)/$(1)/rtl
	@test "$$(grep -cF '$(GATE_DRAIN_ENABLE)' $(GATE_BEAM_RTL))" -eq 1 || { echo "gate mutant: no single drain enable in $(GATE_BEAM_RTL)"; exit 1; }
	@sed "/assign drain_enable\[q\]/$(GATE_MUTANT_EDIT_$(1))" $(GATE_BEAM_RTL) > $(GATE_MUTANTS)/$(1)/rtl/acq_beam.sv
	@diff $(GATE_BEAM_RTL) $(GATE_MUTANTS)/$(1)/rtl/acq_beam.sv > $(GATE_MUTANTS)/$(1)/acq_beam.diff; \
		test "$$(grep -c '^[<>]' $(GATE_MUTANTS)/$(1)/acq_beam.diff)" -eq 2 \
		&& test "$$(grep -cF '$(GATE_DRAIN_ENABLE)' $(GATE_MUTANTS)/$(1)/rtl/acq_beam.sv)" -eq 0 \
		|| { cat $(GATE_MUTANTS)/$(1)/acq_beam.diff; echo "gate mutant: $(1): the drain enable did not change on exactly one line"; exit 1; }
	@sed -n 's/^\([<>]\) */$(1): \1 /p' $(GATE_MUTANTS)/$(1)/acq_beam.diff
	$(call gate_sim_build,$(GATE_MUTANTS)/$(1),$(filter-out $(GATE_BEAM_RTL),$(RTL)) $(GATE_MUTANTS)/$(1)/rtl/acq_beam.sv)
	@$(call gate_sim_run,$(GATE_MUTANTS)/$(1),$(GATE_MUTANT_TEST_$(1)),$(GATE_MUTANTS)/$(1)/run,+tile_checks_off)
	@test "$$(cat $(GATE_MUTANTS)/$(1)/run.status)" -ne 124 && test "$$(cat $(GATE_MUTANTS)/$(1)/run.check)" -eq 1 \
		&& grep -E -m 1 "$(GATE_MUTANT_FAIL_$(1))" $(GATE_MUTANTS)/$(1)/run.txt \
		|| { tail -n 3 $(GATE_MUTANTS)/$(1)/run.txt; echo "gate mutant: $(1) does not fail +test=$(GATE_MUTANT_TEST_$(1))"; exit 1; }
endef

sim-gate-mask-selftest: $(GATE_SIM)/rtl/obj/sim
	@rm -rf $(GATE_MUTANTS) && mkdir -p $(GATE_MUTANTS)/rtl
	@status=0; $(foreach test,$(GATE_TESTS), \
		{ $(call gate_sim_run,$(GATE_SIM)/rtl,$(test),$(GATE_MUTANTS)/rtl/$(test),+tile_checks_off); } || status=1; \
		$(call gate_sim_pass,$(GATE_MUTANTS)/rtl/$(test)) || { echo "gate mutant: +test=$(test) fails on the RTL"; status=1; };) \
		exit $$status
	$(call gate_mutant,drain_open)
	$(call gate_mutant,drain_tied)
	@$(call gate_sim_run,$(GATE_SIM)/rtl,workload,$(GATE_MUTANTS)/accumulator_open,+tile_checks_off +open_accumulator_gate)
	@test "$$(cat $(GATE_MUTANTS)/accumulator_open.status)" -ne 124 && test "$$(cat $(GATE_MUTANTS)/accumulator_open.check)" -eq 1 \
		&& grep -m 1 "GATE NOTE u_beam\[3\]\.u_quad\[1\]\.u_accumulator_gate\.gate_enable forced to 1" $(GATE_MUTANTS)/accumulator_open.log \
		&& grep -E -m 1 "$(GATE_ACCUMULATOR_OPEN_FAIL)" $(GATE_MUTANTS)/accumulator_open.txt \
		|| { tail -n 3 $(GATE_MUTANTS)/accumulator_open.txt; echo "gate mutant: the forced accumulator gate does not fail +test=workload"; exit 1; }
	@echo "gate mutant: both runs pass on the RTL, a drain enable without the tile's fails the mask run, one tied to 1 the workload's share, and an accumulator gate forced open the workload's share"
