TOP := danube_acq
LANES := 10
SCAN_CHAINS := 18
PARAMETERS := LANES=$(LANES) SCAN_CHAINS=$(SCAN_CHAINS)
THREADS := 4
# Detailed routing dominates the run, so it alone takes more threads.
ROUTE_THREADS := 8
PLACE_DENSITY := 0.60
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

BUILD := build/flow
REPORTS := $(BUILD)/reports
STAMPS := $(BUILD)/stamps
NETLIST := $(BUILD)/synth/$(TOP).v
HANDOFF := $(BUILD)/handoff
PACKAGE := build/handoff/1.7
FROZEN_START := build/releases/1.1/build/flow/place.def
# The work folder of the metal-only change checks (layer comparison, spares on chains).
METAL_DIR := build/metal
VIEWS_DIR := views
RULES := $(BUILD)/rules.tcl
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# Modules kept whole in synthesis, so that cells count by unit; the units whose registers the
# constraints name are flattened.
UNITS := acq_input acq_fold acq_dft acq_seq acq_beam acq_power acq_cfar


.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts groute route gds picture check-floorplan check-floorplan-selftest trial-route FORCE
.PHONY: handoff views check-abstract check-abstract-selftest check-models check-models-selftest eco eco-selftest
.PHONY: equiv equiv-selftest sim-odd sim-odd-selftest sim-reset sim-reset-selftest sim-start sim-start-selftest

all: place check-floorplan

include tools/tools.mk

# STAGES
synth: $(NETLIST)

floorplan: $(BUILD)/floorplan.odb

place: $(BUILD)/place.odb $(REPORTS)/place_shift_checks.txt
	python3 flow/require.py $(REPORTS)/place_checks.txt macros=10 illegal_macros=0 open_supply_pins=0 \
		broken_supply_grids=0 func_constraint_gaps=0 'slvt_percent<=35'
	python3 flow/require.py $(REPORTS)/place_shift_checks.txt shift_constraint_gaps=0

cts: $(BUILD)/cts.odb

# Detailed routing starts only from a global route without overflow (the router stops on one) and
# with timing near its target.
groute: $(BUILD)/groute.odb
	python3 flow/require.py $(REPORTS)/groute_checks.txt 'setup_wns_ps>=-30' 'hold_wns_ps>=-10'

route: groute $(BUILD)/final.odb

gds: $(BUILD)/final.gds

picture: doc/layout.png doc/density.png

trial-route: $(REPORTS)/trial_route_congestion.rpt

$(RULES): flow/rules.py $(KIT_LEF)/asap7_tech_1x_201209.lef
	@mkdir -p $(@D)
	python3 flow/rules.py --tech-lef $(KIT_LEF)/asap7_tech_1x_201209.lef \
		$(foreach vt,L R SL,--cell-lef $(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) -o $@

# CHECKS
CHECKS := build/checks

# The equivalence check proves the placed netlist, the last of the flow in CI, against the RTL;
# the four-state reset simulation runs on the synthesized netlist. Their recipes are in tools/tools.mk.
equiv equiv-selftest: $(BUILD)/place.odb
sim-reset sim-reset-selftest: $(NETLIST)

# The RTL at one odd lane count against the model's cases, whose results do not depend on it. The
# bench cannot take parameters, so the top and the bench are copied with LANES changed, and the bench's
# check of the ID register then expects the odd count.
ODD_LANES := 11
ODD_TESTS := basic workload wrap
ODD := $(CHECKS)/odd_lanes
SIM_MODELS := $(wildcard sram/*.sv)
SMP_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
VERILATOR_BENCH := verilator --binary --timing -Wno-fatal -j $(THREADS) --top-module $(TOP)_tb

# odd_lanes_copy FILE PATTERN DIR: FILE into DIR with ODD_LANES after PATTERN, which must match one line.
define odd_lanes_copy
	@test "$$(grep -cE '^\s*$(2) = [0-9]+\b' $(1))" -eq 1 || { echo "odd lanes: no single '$(2)' line in $(1)"; exit 1; }
	@sed -E 's/^(\s*$(2) = )[0-9]+\b/\1$(ODD_LANES)/' $(1) > $(3)/$(notdir $(1))
	@grep -qE '^\s*$(2) = $(ODD_LANES)\b' $(3)/$(notdir $(1)) && ! cmp -s $(1) $(3)/$(notdir $(1)) \
		|| { echo "odd lanes: $(1) not changed to $(ODD_LANES)"; exit 1; }
endef

# odd_lanes_build DIR BENCH: the RTL with DIR's copy of the top, the memory and clock gate models, and BENCH.
define odd_lanes_build
	@start=$$(date +%s); $(VERILATOR_BENCH) $(filter-out rtl/$(TOP).sv,$(RTL)) $(1)/$(TOP).sv $(SIM_MODELS) $(2) \
		--Mdir $(1)/obj -o sim > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }; \
		echo "odd lanes: LANES=$(ODD_LANES) built in $$(( $$(date +%s) - start )) s"
endef

# odd_lanes_run DIR TEST: one bench run, which passes only with BENCH PASS as the bench's last line and no
# BENCH FAIL. Lines that begin with "- " are Verilator's own closing report.
define odd_lanes_run
	start=$$(date +%s); timeout 300 $(1)/obj/sim +test=$(2) +period_ns=$(SMP_PERIOD_NS) > $(1)/$(2).log 2>&1; \
		code=$$?; last=$$(grep -v '^- ' $(1)/$(2).log | tail -n 1); \
		echo "odd lanes: test=$(2) exit $$code in $$(( $$(date +%s) - start )) s, last line: $$last"; \
		test $$code -eq 0 && ! grep -q "BENCH FAIL" $(1)/$(2).log && test "$$last" = "BENCH PASS"
endef

sim-odd:
	@rm -rf $(ODD) && mkdir -p $(ODD)
	$(call odd_lanes_copy,rtl/$(TOP).sv,parameter int LANES,$(ODD))
	$(call odd_lanes_copy,tb/$(TOP)_tb.sv,localparam int LANES,$(ODD))
	$(call odd_lanes_build,$(ODD),$(ODD)/$(TOP)_tb.sv)
	@status=0; $(foreach test,$(ODD_TESTS),{ $(call odd_lanes_run,$(ODD),$(test)); } || status=1;) exit $$status

# The bench as it stands expects the default count in ID, so it must fail on the odd-lane top.
sim-odd-selftest:
	@rm -rf $(ODD)_selftest && mkdir -p $(ODD)_selftest
	$(call odd_lanes_copy,rtl/$(TOP).sv,parameter int LANES,$(ODD)_selftest)
	$(call odd_lanes_build,$(ODD)_selftest,tb/$(TOP)_tb.sv)
	@! { $(call odd_lanes_run,$(ODD)_selftest,basic); }
	@grep -m 1 "BENCH FAIL ID" $(ODD)_selftest/basic.log

# The RTL from every register and memory bit at 1, then at 0, in both clock domains. Verilator's --x-initial unique
# sets them at run time (+verilator+rand+reset+1 or +0), and tests/start_state_tb.sv, which wraps the bench, prints
# some of them before the first clock edge and fails if one differs. The RTL's checks wait for the clk_smp reset.
START := $(CHECKS)/start_state
START_RUNS := $(START)/runs
START_SELFTEST := $(START)/selftest
START_OLD := $(START)_old_guard
START_TESTS := basic reset_smp reset_reg floor_none floor_between floor_tied floor_plateau floor_unity floor_register floor_beams
START_VALUE_ones := 1
START_VALUE_zeros := 0
START_SOURCES := $(SIM_MODELS) tb/$(TOP)_tb.sv tests/start_state_tb.sv
VERILATOR_START := verilator --binary --timing -Wno-fatal -j $(THREADS) --x-initial unique --top-module start_state_tb

# start_build DIR RTL: the wrapped bench on RTL, built into DIR/obj.
define start_build
	@rm -rf $(1)/obj && mkdir -p $(1)
	@start=$$(date +%s); $(VERILATOR_START) $(2) $(START_SOURCES) --Mdir $(1)/obj -o sim > $(1)/build.log 2>&1 \
		|| { tail -20 $(1)/build.log; exit 1; }; echo "start state: $(1) built in $$(( $$(date +%s) - start )) s"
endef

# start_run SIM LOG VALUE PLUSARGS: one run from every bit at VALUE, with its log in LOG.log and its exit status
# in LOG.status. Lines that begin with "- " are Verilator's own closing report.
define start_run
	start=$$(date +%s); timeout 300 $(1) +verilator+rand+reset+$(3) $(4) +period_ns=$(SMP_PERIOD_NS) > $(2).log 2>&1; \
		echo $$? > $(2).status; last=$$(grep -v '^- ' $(2).log | tail -n 1); \
		echo "start state: $(notdir $(2)) exit $$(cat $(2).status) in $$(( $$(date +%s) - start )) s, last line: $$last"
endef

# start_pass LOG: exit 0, BENCH PASS as the bench's last line, and no BENCH FAIL, failed assertion or other error.
define start_pass
	test "$$(cat $(1).status)" -eq 0 && test "$$(grep -v '^- ' $(1).log | tail -n 1)" = "BENCH PASS" \
		&& ! grep -Eq "BENCH FAIL|Assertion failed|START STATE FAIL|%Error" $(1).log
endef

# start_fails LOG TEXT: a run that failed with TEXT in its log, whose first line with TEXT is shown.
define start_fails
	test "$$(cat $(1).status)" -ne 0 && grep -m 1 "$(2)" $(1).log
endef

$(START)/obj/sim: $(RTL) $(START_SOURCES)
	$(call start_build,$(START),$(RTL))

sim-start: $(START)/obj/sim
	@rm -rf $(START_RUNS) && mkdir -p $(START_RUNS)
	@status=0; $(foreach fill,ones zeros,$(foreach test,$(START_TESTS),\
		{ $(call start_run,$(START)/obj/sim,$(START_RUNS)/$(fill)_$(test),$(START_VALUE_$(fill)),\
			+start=$(START_VALUE_$(fill)) +test=$(test)); $(call start_pass,$(START_RUNS)/$(fill)_$(test)); } \
		|| status=1;)) \
		$(foreach fill,ones zeros,sed -n 's/^START /start state: $(fill) at 0.1 ns: /p' $(START_RUNS)/$(fill)_basic.log;) \
		exit $$status

# start_fault NAME FILE TEXT INSTANCE: the condition of the check on the line of FILE that holds TEXT forced after
# the reset must fail the run with that check's message. Forced from before the first clock edge until the reset
# is asserted, over at least one clk_smp edge, the check must stay silent and the run must pass.
define start_fault
	@$(call start_run,$(START)/obj/sim,$(START_SELFTEST)/after_$(1),1,+start=1 +test=basic +fault=$(1))
	@line=$$(grep -n -F '$(3)' rtl/$(2) | cut -d: -f1); test "$$(echo $$line | wc -w)" -eq 1 \
		|| { echo "start state self-test: no single '$(3)' line in rtl/$(2)"; exit 1; }; \
		log=$(START_SELFTEST)/after_$(1).log; forced=$$(grep -n -m 1 "^FAULT $(1) forced" $$log | cut -d: -f1); \
		failed=$$(grep -n -m 1 "Assertion failed" $$log | cut -d: -f1); \
		test "$$(cat $(START_SELFTEST)/after_$(1).status)" -ne 0 && test -n "$$forced" && test -n "$$failed" \
		&& test "$$failed" -gt "$$forced" && grep -m 1 "^FAULT $(1) forced" $$log && grep -m 1 "Assertion failed" $$log \
		| grep -F "%Error: $(2):$$line: Assertion failed in start_state_tb.bench.dut.$(4):" \
		|| { echo "start state self-test: the check at rtl/$(2):$$line did not fail the run after the reset"; exit 1; }
	@$(call start_run,$(START)/obj/sim,$(START_SELFTEST)/before_$(1),1,+start=1 +test=basic +fault=$(1) +fault_early=1)
	@$(call start_pass,$(START_SELFTEST)/before_$(1)) \
		|| { echo "start state self-test: the check of fault $(1) was not silent before the reset"; exit 1; }
	@grep -E "^FAULT $(1) released .* after [1-9][0-9]* clk_smp edges before the reset" $(START_SELFTEST)/before_$(1).log
endef

# Each of the four checks is forced once; a start of zeros that the wrapper expects as ones must fail; and a copy
# of the RTL with the checks' former guard (the domain's reset alone) must fire before the reset from all ones.
START_GUARDED := acq_seq.sv acq_power.sv acq_cfar.sv

sim-start-selftest: $(START)/obj/sim
	@rm -rf $(START_SELFTEST) $(START_OLD) && mkdir -p $(START_SELFTEST) $(START_OLD)
	$(call start_fault,seq,acq_seq.sv,group_folded && corr_active,u_seq)
	$(call start_fault,power_full,acq_power.sv,magnitude_valid && occupancy ==,u_power)
	$(call start_fault,power_order,acq_power.sv,cfar_step && head_valid,u_power)
	$(call start_fault,cfar,acq_cfar.sv,surface_done && state != IDLE,u_cfar)
	@$(call start_run,$(START)/obj/sim,$(START_SELFTEST)/wrong_start,0,+start=1 +test=basic)
	@$(call start_fails,$(START_SELFTEST)/wrong_start,START STATE FAIL)
	@for file in $(START_GUARDED); do \
		sed 's/if (reset_seen && !rst) begin/if (!rst) begin/' rtl/$$file > $(START_OLD)/$$file; \
		test "$$(diff rtl/$$file $(START_OLD)/$$file | grep -c '^>')" -eq 1 \
			|| { echo "start state self-test: no single guard changed in rtl/$$file"; exit 1; }; \
	done
	$(call start_build,$(START_OLD),$(filter-out $(addprefix rtl/,$(START_GUARDED)),$(RTL)) \
		$(addprefix $(START_OLD)/,$(START_GUARDED)))
	@$(call start_run,$(START_OLD)/obj/sim,$(START_OLD)/ones_basic,1,+start=1 +test=basic)
	@$(call start_fails,$(START_OLD)/ones_basic,Assertion failed)

# A metal-only change checks its routed layout against its base release's floorplan, with the change's chain report.
CHECK_FLOORPLAN_DEF := $(BUILD)/floorplan.def
CHECK_PLACED_DB := $(BUILD)/place.odb
CHECK_PLACED_DEF := $(BUILD)/place.def
CHECK_FLOORPLAN_OPTIONS :=

check-floorplan: $(CHECK_PLACED_DB) $(RULES)
	python3 checks/floorplan_check.py --floorplan $(CHECK_FLOORPLAN_DEF) --placed $(CHECK_PLACED_DEF) \
		--lef-dir $(KIT_LEF) --rules $(RULES) --flow-dir flow --chains $(SCAN_CHAINS) $(CHECK_FLOORPLAN_OPTIONS)

# The check must refuse a layout whose fold macro faces away from its channel.
check-floorplan-selftest: $(BUILD)/place.odb
	@mkdir -p $(BUILD)/selftest
	sed -E '0,/fakeram7_128x64 \+ (FIXED|FIRM|PLACED) \( ([0-9]+) ([0-9]+) \) FN/s//fakeram7_128x64 + \1 ( \2 \3 ) N/' \
		$(BUILD)/place.def > $(BUILD)/selftest/turned_macro.def
	! cmp -s $(BUILD)/place.def $(BUILD)/selftest/turned_macro.def
	! python3 checks/floorplan_check.py --floorplan $(BUILD)/floorplan.def --placed $(BUILD)/selftest/turned_macro.def \
		--lef-dir $(KIT_LEF) --rules $(RULES) --flow-dir flow --chains $(SCAN_CHAINS) > $(BUILD)/selftest/turned_macro.txt
	grep "orientation" $(BUILD)/selftest/turned_macro.txt

# SIGN-OFF SCRIPTS
# What the sign-off command does not measure, on the routed layout: the rules report, the clock's skew and
# insertion delay, the SLVT share and the scan shift through every chain (its recipe is in tools/tools.mk).
# Each has a self-test that plants one fault in a copy of its input and must see it fail.
.PHONY: signoff rules-report rules-report-selftest clock-report clock-report-selftest slvt-share slvt-share-selftest
.PHONY: scan-shift scan-shift-selftest check-floorplan-outline-selftest check-floorplan-die-selftest \
	check-floorplan-macro-selftest
FINAL_DEF := $(BUILD)/final.def
FINAL_NETLIST := $(BUILD)/final.v
SIGNOFF_CHECKS := rules-report clock-report slvt-share scan-shift sim-reset check-floorplan check-abstract check-models \
	worst-paths power-table spare-report gate-activity
SCAN_SHIFT := $(CHECKS)/scan_shift
SCAN_BROKEN_CHAIN := 5
SLVT_MAX_PERCENT := 35
CLOCK_ENV := CLOCK_SDC=$(FUNC_SDC) CLOCK_NAME=clk_smp CLOCK_SKEW_LIMIT_PS=80 CLOCK_INSERTION_LIMIT_PS=350 \
	CLOCK_THREADS=$(THREADS) CLOCK_PARASITICS=extract
RULES_LEFS := $(foreach vt,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(KIT_LEF)/fakeram7_128x64.lef $(KIT_LEF)/fakeram_256x128.lef
RULES_REPORT := python3 checks/rules_report.py --tech-lef $(KIT_LEF)/asap7_tech_1x_201209.lef \
	$(addprefix --lef ,$(RULES_LEFS)) --sdc $(FUNC_SDC) --sdc $(SHIFT_SDC)

rules-report clock-report slvt-share scan-shift: $(BUILD)/final.odb
rules-report-selftest clock-report-selftest slvt-share-selftest scan-shift-selftest: $(BUILD)/final.odb

# The whole flow to GDS with the hand-off views, the sign-off command's full run at the release bars and
# every script of the project's own. Only a last line that starts with SIGNOFF PASS passes: SIGNOFF OPEN,
# which the command gives with exit 0 when every failing item is listed in signoff/pending, fails here.
# The command runs in the background with its own pool of SIGNOFF_JOBS jobs while nothing else runs: with 7
# jobs each, two such runs side by side took the machine's 47 GB, and one run at 4 jobs peaked at about 32 GB.
# signoff_start CONFIG LOG: the sign-off command at the release bars on CONFIG in the background, its exit status
# into LOG.status.
SIGNOFF_JOBS := 4

define signoff_start
	{ start=$$(date +%s); signoff run $(1) --release -j $(SIGNOFF_JOBS) > $(2) 2>&1; echo "$$? $$(( $$(date +%s) - start ))" \
		> $(2).status; } &
endef

# signoff_level CONFIG LOG MAKE CHECKS: the verdict of CONFIG's command once it has ended, then each script of
# CHECKS through MAKE; failures are added to the shell variable failed.
define signoff_level
	read -r code seconds < $(2).status || code=1; last=$$(tail -n 1 $(2)); \
	echo "sign-off command: $(1): exit $$code in $$seconds s, $$last"; \
	{ test $$code -eq 0 && echo "$$last" | grep -Eq '^SIGNOFF PASS '; } || failed="$$failed $(1)"; \
	for check in $(4); do \
		$(3) $$check || failed="$$failed $(notdir $(basename $(1))):$$check"; \
	done
endef

signoff: $(BUILD)/final.gds $(PACKAGE)/MANIFEST $(FROZEN_START)
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/signoff.log.status
	@failed=""; \
	$(call signoff_start,signoff/$(TOP).toml,$(CHECKS)/signoff.log) \
	wait; \
	$(call signoff_level,signoff/$(TOP).toml,$(CHECKS)/signoff.log,$(MAKE) --no-print-directory,$(SIGNOFF_CHECKS)); \
	echo "sign-off failures: $${failed:-none}"; test -z "$$failed"

rules-report:
	@mkdir -p $(CHECKS)/rules
	@$(RULES_REPORT) $(FINAL_DEF) > $(CHECKS)/rules/rules_report.txt; code=$$?; \
		cat $(CHECKS)/rules/rules_report.txt; exit $$code

# rules_fault FAULT FIGURE: the report on a copy with FAULT planted must exit 1 with FIGURE above the
# original's.
define rules_fault
	python3 checks/rules_corrupt.py $(FINAL_DEF) $(CHECKS)/rules_selftest/$(1).def --fault $(1) \
		--tech-lef $(KIT_LEF)/asap7_tech_1x_201209.lef $(addprefix --lef ,$(RULES_LEFS)) --sdc $(FUNC_SDC) --sdc $(SHIFT_SDC)
	@$(RULES_REPORT) $(CHECKS)/rules_selftest/$(1).def > $(CHECKS)/rules_selftest/$(1).txt; \
		test $$? -eq 1 || { echo "rules self-test: $(1) did not end with exit 1"; exit 1; }
	@grep "^$(2) " $(CHECKS)/rules_selftest/$(1).txt
	@awk '$$1 == "$(2)" { print FILENAME, $$2 }' $(CHECKS)/rules_selftest/original.txt $(CHECKS)/rules_selftest/$(1).txt \
		| awk 'NR == 1 { before = $$2 } NR == 2 { after = $$2 } END { exit !(NR == 2 && after > before) }' \
		|| { echo "rules self-test: $(2) did not rise with the $(1) fault"; exit 1; }
endef

rules-report-selftest:
	@rm -rf $(CHECKS)/rules_selftest && mkdir -p $(CHECKS)/rules_selftest
	-@$(RULES_REPORT) $(FINAL_DEF) > $(CHECKS)/rules_selftest/original.txt
	@grep -q "^rules report: " $(CHECKS)/rules_selftest/original.txt
	$(call rules_fault,reserved,reserved_track_shapes)
	$(call rules_fault,trunk,trunk_length_off_M6_M7_um)
	$(call rules_fault,padding,missing_padding)

clock-report:
	@mkdir -p $(CHECKS)/clock
	@env $(CLOCK_ENV) CLOCK_DEF=$(FINAL_DEF) CLOCK_SPEF=$(CHECKS)/clock/final.spef $(LAYOUT_TOOL) -exit checks/clock_report.tcl > $(CHECKS)/clock/clock.log 2>&1; \
		code=$$?; grep -E "^(clock report|sinks|earliest|latest|memory|clk_smp_)" $(CHECKS)/clock/clock.log; \
		grep -q "^clock report: pass" $(CHECKS)/clock/clock.log && test $$code -eq 0

# One leaf buffer of clk_smp's tree made a hold buffer, which is far slower: skew must fail. The new
# cell's pins no longer meet the routed wires, which the extraction refuses as an open net, so this
# copy is timed with the placement estimate of the wires; the arrivals and limits are the same code.
CLOCK_SELFTEST_LEAF := 0
clock-report-selftest:
	@mkdir -p $(CHECKS)/clock_selftest
	sed -E 's/^( *- clkbuf_leaf_$(CLOCK_SELFTEST_LEAF)_clk_smp )BUFx[0-9a-z]+_ASAP7_75t_[A-Z]+ /\1HB1xp67_ASAP7_75t_L /' \
		$(FINAL_DEF) > $(CHECKS)/clock_selftest/slow_leaf.def
	! cmp -s $(FINAL_DEF) $(CHECKS)/clock_selftest/slow_leaf.def
	@env $(CLOCK_ENV) CLOCK_PARASITICS=placement CLOCK_DEF=$(CHECKS)/clock_selftest/slow_leaf.def \
		$(LAYOUT_TOOL) -exit checks/clock_report.tcl > $(CHECKS)/clock_selftest/clock.log 2>&1; code=$$?; \
		grep -E "^(clock report|earliest|latest|clk_smp_)" $(CHECKS)/clock_selftest/clock.log; \
		test $$code -eq 1 && grep -q "^clk_smp_skew_ps .* FAIL" $(CHECKS)/clock_selftest/clock.log

slvt-share:
	python3 checks/slvt_share.py $(FINAL_NETLIST) --max-percent $(SLVT_MAX_PERCENT)

# Every RVT cell of the final netlist made SLVT: the share must fail.
slvt-share-selftest:
	@mkdir -p $(CHECKS)/slvt_selftest
	sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)R /\1SL /' $(FINAL_NETLIST) > $(CHECKS)/slvt_selftest/all_slvt.v
	! cmp -s $(FINAL_NETLIST) $(CHECKS)/slvt_selftest/all_slvt.v
	! python3 checks/slvt_share.py $(CHECKS)/slvt_selftest/all_slvt.v --max-percent $(SLVT_MAX_PERCENT) \
		> $(CHECKS)/slvt_selftest/share.txt
	cat $(CHECKS)/slvt_selftest/share.txt
	grep -q "^slvt_percent .* FAIL" $(CHECKS)/slvt_selftest/share.txt

# The power of the sign-off run by unit and by kind (clock, sequential, combinational, macro) from its
# power/instances.tsv, every line read, the kinds, parts, total and counts held to the run's report.json;
# the IR figures per macro are the limits file's. POWER_BASELINE=DIR, a sign-off run folder, is printed
# beside with the change (POWER_LABEL and POWER_BASELINE_LABEL name the two).
.PHONY: power-table power-table-selftest
POWER_BASELINE :=
POWER_LABEL := run
POWER_BASELINE_LABEL := baseline
POWER_MACRO_MW = $(shell python3 -c 'import tomllib; print(" ".join("%s=%s" % item for item in \
	tomllib.load(open("signoff/$(TOP).limits.toml", "rb"))["power"]["macro_mw"].items()))')
POWER_TABLE = python3 checks/power_table.py $(addprefix --macro-mw ,$(POWER_MACRO_MW)) $(POWER_TABLE_OPTIONS)
power-table:
	@test -s $(SIGNOFF_RUN)/power/instances.tsv || { echo "power table: no sign-off run in $(SIGNOFF_RUN)"; exit 1; }
	@mkdir -p $(CHECKS)/power
	@$(POWER_TABLE) --run $(SIGNOFF_RUN) --label $(POWER_LABEL) $(if $(POWER_BASELINE),--baseline $(POWER_BASELINE) \
		--baseline-label $(POWER_BASELINE_LABEL)) -o $(CHECKS)/power/power_table.txt

# A copy with one row's last field cut off must fail on that line; a copy without the first macro's row must
# fail on the macro and grand totals against the report.
power-table-selftest:
	@test -s $(SIGNOFF_RUN)/power/instances.tsv || { echo "power table: no sign-off run in $(SIGNOFF_RUN)"; exit 1; }
	@rm -rf $(CHECKS)/power_selftest && mkdir -p $(CHECKS)/power_selftest
	awk -F'\t' -v OFS='\t' 'NR == 1000 { NF = 5 } { print }' $(SIGNOFF_RUN)/power/instances.tsv \
		> $(CHECKS)/power_selftest/cut_field.tsv
	! $(POWER_TABLE) --instances $(CHECKS)/power_selftest/cut_field.tsv --report $(SIGNOFF_RUN)/report.json \
		> $(CHECKS)/power_selftest/cut_field.txt
	grep -E "^power_table: FAIL: .*cut_field.tsv:1000: 5 fields, expected 6" $(CHECKS)/power_selftest/cut_field.txt
	awk -F'\t' '!($$2 ~ /^fakeram/ && !dropped++)' $(SIGNOFF_RUN)/power/instances.tsv \
		> $(CHECKS)/power_selftest/dropped_macro.tsv
	! cmp -s $(SIGNOFF_RUN)/power/instances.tsv $(CHECKS)/power_selftest/dropped_macro.tsv
	! $(POWER_TABLE) --instances $(CHECKS)/power_selftest/dropped_macro.tsv --report $(SIGNOFF_RUN)/report.json \
		> $(CHECKS)/power_selftest/dropped_macro.txt
	grep -E "^power_table: FAIL: .*macro_power_mw .* differs from the sign-off's macro_power_mw" \
		$(CHECKS)/power_selftest/dropped_macro.txt
	grep -E "^power_table: FAIL: .*power_mw \(grand total\) .* differs from the sign-off's power_mw" \
		$(CHECKS)/power_selftest/dropped_macro.txt

# The floorplan check must refuse an outline whose top quarter of rows is gone: utilization and aspect ratio.
check-floorplan-outline-selftest: $(BUILD)/place.odb
	@mkdir -p $(CHECKS)/floorplan_selftest
	awk '/^DIEAREA/ { top = $$8 } !($$1 == "ROW" && $$5 > top * 3 / 4)' $(BUILD)/floorplan.def \
		> $(CHECKS)/floorplan_selftest/short_core.def
	! cmp -s $(BUILD)/floorplan.def $(CHECKS)/floorplan_selftest/short_core.def
	! python3 checks/floorplan_check.py --floorplan $(CHECKS)/floorplan_selftest/short_core.def --placed $(BUILD)/place.def \
		--lef-dir $(KIT_LEF) --rules $(RULES) --flow-dir flow --chains $(SCAN_CHAINS) > $(CHECKS)/floorplan_selftest/check.txt
	grep -E "utilization .* is outside|aspect ratio .* is outside" $(CHECKS)/floorplan_selftest/check.txt

# The floorplan check must refuse a die that has moved off the frozen outline: one M7 pitch wider.
check-floorplan-die-selftest: $(BUILD)/place.odb
	@mkdir -p $(CHECKS)/floorplan_selftest
	sed -E 's/^DIEAREA \( 0 0 \) \( 227136 152820 \)/DIEAREA ( 0 0 ) ( 227200 152820 )/' $(BUILD)/floorplan.def \
		> $(CHECKS)/floorplan_selftest/wide_die.def
	! cmp -s $(BUILD)/floorplan.def $(CHECKS)/floorplan_selftest/wide_die.def
	! python3 checks/floorplan_check.py --floorplan $(CHECKS)/floorplan_selftest/wide_die.def --placed $(BUILD)/place.def \
		--lef-dir $(KIT_LEF) --rules $(RULES) --flow-dir flow --chains $(SCAN_CHAINS) > $(CHECKS)/floorplan_selftest/die.txt
	grep -E "is not the frozen die" $(CHECKS)/floorplan_selftest/die.txt
	grep -E "die area .* is above 34711" $(CHECKS)/floorplan_selftest/die.txt

# The floorplan check must refuse a fold macro moved off the plan's place by one site (0.054 um, the kit's
# asap7sc7p5t site) to the east.
check-floorplan-macro-selftest: $(BUILD)/place.odb
	@mkdir -p $(CHECKS)/floorplan_selftest
	grep -A2 '^SITE asap7sc7p5t' $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef | grep -q 'SIZE 0.054 BY 0.270 ;'
	awk '!moved && $$3 == "fakeram7_128x64" && $$6 == "(" { $$7 += 54; moved = 1; print "moved", $$2 > "/dev/stderr" } \
		{ print } END { exit !moved }' $(BUILD)/place.def > $(CHECKS)/floorplan_selftest/moved_macro.def
	! cmp -s $(BUILD)/place.def $(CHECKS)/floorplan_selftest/moved_macro.def
	! python3 checks/floorplan_check.py --floorplan $(BUILD)/floorplan.def --placed $(CHECKS)/floorplan_selftest/moved_macro.def \
		--lef-dir $(KIT_LEF) --rules $(RULES) --flow-dir flow --chains $(SCAN_CHAINS) > $(CHECKS)/floorplan_selftest/macro.txt
	grep -E "^FAIL placed: macro u_fold\.u_fold_ram[0-7]\.u_ram at \([0-9.]+, [0-9.]+\) is not at the plan's place" \
		$(CHECKS)/floorplan_selftest/macro.txt

# WORST PATHS
# The worst path of each group (the array, each memory kind both ways, each port group) on the routed
# database, timed with the extraction and effective constraints of a whole sign-off run: setup in func at
# SS, hold in func and shift at FF. Run after make signoff; the run records quote these reports.
SIGNOFF_RUN := build/signoff/$(TOP)
.PHONY: worst-paths
worst-paths: $(BUILD)/final.odb
	@test -s $(SIGNOFF_RUN)/timing/func/SS/effective.sdc || { echo "worst paths: no sign-off run in $(SIGNOFF_RUN)"; exit 1; }
	$(call run_layout,flow/report_paths.tcl,$(BUILD)/logs/paths_func_SS.log,PATHS_SIGNOFF=$(SIGNOFF_RUN) PATHS_MODE=func PATHS_CORNER=SS PATHS_DELAY=max PATHS_REPORT=$(REPORTS)/worst_paths_func_SS_setup.txt)
	$(call run_layout,flow/report_paths.tcl,$(BUILD)/logs/paths_func_FF.log,PATHS_SIGNOFF=$(SIGNOFF_RUN) PATHS_MODE=func PATHS_CORNER=FF PATHS_DELAY=min PATHS_REPORT=$(REPORTS)/worst_paths_func_FF_hold.txt)
	$(call run_layout,flow/report_paths.tcl,$(BUILD)/logs/paths_shift_FF.log,PATHS_SIGNOFF=$(SIGNOFF_RUN) PATHS_MODE=shift PATHS_CORNER=FF PATHS_DELAY=min PATHS_REPORT=$(REPORTS)/worst_paths_shift_FF_hold.txt)
	@grep -h "^GROUP" $(REPORTS)/worst_paths_func_SS_setup.txt $(REPORTS)/worst_paths_func_FF_hold.txt $(REPORTS)/worst_paths_shift_FF_hold.txt

# ECO
# The scripted ECO stage on the routed database (flow/stage_eco.tcl), for violations that the sign-off or
# the reports leave: make eco repairs the final database with the functional constraints into
# build/flow/eco.*, and reports setup and hold before and after on extracted wires. The final database
# of this release has nothing to repair, so the sign-off reads it directly.
ECO_MARGIN_PS := 3
ECO_ENV = ECO_FROM=final ECO_REPORT=$(REPORTS)/$(1)_figures.txt ECO_NAME=$(1) ECO_SDC=$(2) ECO_MARGIN_PS=$(ECO_MARGIN_PS)

eco: $(BUILD)/final.odb
	$(call run_layout,flow/stage_eco.tcl,$(BUILD)/logs/eco.log,$(call ECO_ENV,eco,$(FUNC_SDC)))
	@cat $(REPORTS)/eco_figures.txt
	python3 flow/require.py $(REPORTS)/eco_figures.txt 'setup_after_ps>=0' 'hold_after_ps>=0' router_violations=0

# The same stage on constraints with 26 ps of hold uncertainty in place of 8, which leave hold misses
# of a few ps on the final database: it must see them, repair them and route clean.
eco-selftest: $(BUILD)/final.odb
	@mkdir -p $(BUILD)/selftest
	{ cat $(FUNC_SDC); echo 'set_clock_uncertainty -hold 26 [all_clocks]'; } > $(BUILD)/selftest/eco_hold.sdc
	$(call run_layout,flow/stage_eco.tcl,$(BUILD)/logs/eco_selftest.log,$(call ECO_ENV,eco_selftest,$(BUILD)/selftest/eco_hold.sdc))
	@cat $(REPORTS)/eco_selftest_figures.txt
	python3 flow/require.py $(REPORTS)/eco_selftest_figures.txt 'hold_before_ps<=-0.1' repaired=1 'hold_after_ps>=0' \
		'setup_after_ps>=0' router_violations=0

# RELEASES
# A release rebuilt from its commit: a worktree of that commit under the build folder, with an empty build
# folder of its own, then its own make with RELEASE_TARGET (default synth), such as
# make release RELEASE=1.1 RELEASE_TARGET=signoff. The commits are those the README names.
RELEASE_COMMIT_1.0 := 09c20be69ec841d405f773747a66d40a3721e6f1
RELEASE_COMMIT_1.1 := d2e5607b09558d580766f0c829f70eb00d81621c
RELEASE_COMMIT_1.2 := 4ce448e0ffe80bb2e58fc172755e26b7db9bb137
RELEASE_COMMIT_1.3 := 95106be8d7c26893c562d85190e21236932c4bc7
RELEASE_COMMIT_1.4 := 93fa33a1044d572034a82c2de96e8f2c73655567
RELEASE_COMMIT_1.5 := cb4fe8a5016d8ceaf0419bf1c579a159e2038b8a
# Release 1.5 is the metal-only change on release 1.4's layout: its default target builds that change (make
# metal at its commit), which first builds the 1.4 layout in the same worktree.
RELEASE_TARGET_1.5 := metal
RELEASE_TARGET = $(if $(RELEASE_TARGET_$(RELEASE)),$(RELEASE_TARGET_$(RELEASE)),synth)
RELEASE_DIR = build/releases/$(RELEASE)

.PHONY: release
release:
	@test -n "$(RELEASE_COMMIT_$(RELEASE))" || { echo "release: no commit for release '$(RELEASE)'"; exit 1; }
	@git cat-file -e $(RELEASE_COMMIT_$(RELEASE))^{commit} || { echo "release: commit of $(RELEASE) not in this clone"; exit 1; }
	@if test -d $(RELEASE_DIR); then \
		test "$$(git -C $(RELEASE_DIR) rev-parse HEAD)" = "$(RELEASE_COMMIT_$(RELEASE))" \
			|| { echo "release: $(RELEASE_DIR) holds another commit"; exit 1; }; \
	else \
		git worktree prune && git worktree add --detach $(RELEASE_DIR) $(RELEASE_COMMIT_$(RELEASE)); \
	fi
	@echo "release $(RELEASE): commit $$(git -C $(RELEASE_DIR) rev-parse HEAD), make $(RELEASE_TARGET) in $(RELEASE_DIR)"
	$(MAKE) -C $(RELEASE_DIR) $(RELEASE_TARGET)

# Release 1.5 rebuilt from its commit against its release run: the metal stage's final DEF must equal, byte for
# byte, the one that the release run of commit cb4fe8a signed off (its MD5 in the run record "Release 1.5").
RELEASE_1_5_DEF := build/releases/1.5/build/metal/final.def
RELEASE_1_5_DEF_MD5 := 260e98bb3aa0aaab8c90dae86a5cf3ff
.PHONY: release-1.5-compare
release-1.5-compare:
	$(MAKE) release RELEASE=1.5
	@sum=$$(md5sum $(RELEASE_1_5_DEF) | cut -d ' ' -f 1); echo "release 1.5 rebuild: $(RELEASE_1_5_DEF) md5 $$sum"; \
		test "$$sum" = "$(RELEASE_1_5_DEF_MD5)" || { echo "release 1.5 rebuild: FAIL: md5 is not the release run's $(RELEASE_1_5_DEF_MD5)"; exit 1; }
	@echo "release 1.5 rebuild: PASS: byte for byte the release run's final DEF"

# Picture of release 1.5's change on the routed block, beside the run record "Release 1.5": the spares taken in
# red, the flag's flop in yellow, the changed nets' new wire segments in blue, drawn from the rebuild of release
# 1.5 (generated by make runs/metal_change.png; committed with this rule and flow/metal_picture.py; written
# without a date, so that it repeats byte for byte).
RELEASE_1_5_BUILD := build/releases/1.5/build
runs/metal_change.png: flow/metal_picture.py flow/density_picture.py
	$(MAKE) release RELEASE=1.5
	python3 flow/metal_picture.py --def $(RELEASE_1_5_BUILD)/metal/final.def --before $(RELEASE_1_5_BUILD)/flow/final.def \
		--nets $(RELEASE_1_5_BUILD)/metal/reports/metal_nets.txt --flop spare_c1_r5_dff0 --lef-dir $(KIT_LEF) \
		-o $(RELEASE_1_5_BUILD)/metal/metal_change.ppm
	convert $(RELEASE_1_5_BUILD)/metal/metal_change.ppm -colors 16 -strip -define png:exclude-chunks=date,time $@

# The start of the sign-off's frozen table: release 1.1's placed layout, whose pins are those of its routed layout.
$(FROZEN_START):
	$(MAKE) release RELEASE=1.1 RELEASE_TARGET=place

# The pins of release 1.1's placed layout as place_pin commands, which the floorplan script reads (generated;
# committed with this rule and flow/frozen_pins.py).
.PHONY: frozen-pins
frozen-pins: $(FROZEN_START)
	python3 flow/frozen_pins.py $(FROZEN_START) -o flow/frozen_pins.tcl \
		--source "the placed layout of release 1.1 (commit d2e5607), by make frozen-pins"

# GDS
# KLayout merges the cells' layouts into the routed DEF. The kit has no layout for the memories, which
# stay black boxes with their LEF pins.
KIT_GDS := $(FLOW_HOME)/platforms/asap7/gds
PYTHON_EXE ?= python3

# gds_merge DEF GDS LOG
define gds_merge
	@start=$$(date +%s); $(PYTHON_EXE) flow/gds_merge.py --def $(1) --top $(TOP) \
		--tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --lef $(KIT_LEF)/asap7_tech_1x_201209.lef \
		$(foreach vt,L R SL,--lef $(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$(foreach macro,fakeram7_128x64 fakeram_256x128,--lef $(KIT_LEF)/$(macro).lef) \
		$(foreach vt,L R SL,--gds $(KIT_GDS)/asap7sc7p5t_28_$(vt)_220121a.gds) --allow-empty 'fakeram.*' \
		-o $(2) > $(3) 2>&1 || { tail -20 $(3); rm -f $(2); exit 1; }; \
		tail -3 $(3); echo "gds: took $$(( $$(date +%s) - start )) s"
endef

$(BUILD)/final.gds: $(BUILD)/final.odb flow/gds_merge.py
	$(call gds_merge,$(BUILD)/final.def,$@,$(BUILD)/logs/gds.log)

# HAND-OFF VIEWS
# What chip integration takes: the GDS, the final netlist, its parasitics (one extraction with the
# kit's typical RC rules), an abstract LEF with the reserved M7 tracks open, timing models at SS and FF
# (each corner in a session of its own), and the constraints of each mode as the timer holds them.
# The abstract and the models are also committed under views/, and the sign-off compares them with
# these ([[rebuilt]]). The models' first line is replaced by one that names their generator.
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(TOP),.gds .v .spef .lef _ss.lib _ff.lib _func.sdc _shift.sdc)

# make handoff builds the package of the release that the sources make, with its abstract checked.
handoff: $(PACKAGE)/MANIFEST check-abstract

.PHONY: handoff-package
handoff-package: $(PACKAGE)/MANIFEST

# The package that chip integration receives: the views, the clock arrivals at the port registers at SS
# and FF, and the rules report and the spare report (the spare clusters' places and cells) on the routed
# database, with a manifest of each file's size and SHA-256.
PACKAGE_FILES := $(HANDOFF_VIEWS) $(HANDOFF)/clock_arrival_SS.txt $(HANDOFF)/clock_arrival_FF.txt $(PACKAGE_EXTRA)

$(PACKAGE)/MANIFEST: $(HANDOFF)/stamp
	@rm -rf $(PACKAGE) && mkdir -p $(PACKAGE)
	cp $(PACKAGE_FILES) $(PACKAGE)/
	$(RULES_REPORT) $(FINAL_DEF) > $(PACKAGE)/rules_report.txt
	$(SPARE_REPORT) $(FINAL_DEF) > $(PACKAGE)/spare_report.txt
	@cd $(PACKAGE) && files=$$(ls | sort) && for file in $$files; do \
		printf '%s  %12d  %s\n' "$$(sha256sum $$file | cut -d ' ' -f 1)" "$$(stat -c %s $$file)" "$$file"; \
	done > MANIFEST.tmp && mv MANIFEST.tmp MANIFEST
	@cat $@

# model_header CORNER: the first line of a timing model, which must be the generator's comment.
define model_header
	@head -n 1 $(HANDOFF)/model_$(1).lib | grep -qE '^/\* generated-by: .* \*/$$' \
		|| { echo "handoff: model_$(1).lib does not open with the generator's comment"; exit 1; }
	@{ echo "/* Timing model of $(TOP) at $(1), generated by make handoff (flow/handoff_timing.tcl) from the routed block; do not edit. */"; \
		tail -n +2 $(HANDOFF)/model_$(1).lib; } > $(HANDOFF)/$(TOP)_$(shell echo $(1) | tr A-Z a-z).lib
endef

$(HANDOFF)/stamp: $(STAMPS)/handoff.sha256
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	$(call run_layout,flow/handoff_abstract.tcl,$(BUILD)/logs/handoff_abstract.log,HANDOFF_DIR=$(HANDOFF))
	python3 flow/abstract.py --raw $(HANDOFF)/abstract_raw.lef --rules $(RULES) \
		--tech $(KIT_LEF)/asap7_tech_1x_201209.lef -o $(HANDOFF)/$(TOP).lef
	$(call run_layout,flow/handoff_timing.tcl,$(BUILD)/logs/handoff_SS.log,HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=SS)
	$(call run_layout,flow/handoff_timing.tcl,$(BUILD)/logs/handoff_FF.log,HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=FF)
	$(call model_header,SS)
	$(call model_header,FF)
	$(call run_layout,flow/handoff_sdc.tcl,$(BUILD)/logs/handoff_func.log,HANDOFF_DIR=$(HANDOFF) HANDOFF_MODE=func HANDOFF_SDC=$(FUNC_SDC))
	$(call run_layout,flow/handoff_sdc.tcl,$(BUILD)/logs/handoff_shift.log,HANDOFF_DIR=$(HANDOFF) HANDOFF_MODE=shift HANDOFF_SDC=$(SHIFT_SDC))
	$(call run_layout,flow/handoff_clock.tcl,$(BUILD)/logs/handoff_clock_SS.log,HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=SS)
	$(call run_layout,flow/handoff_clock.tcl,$(BUILD)/logs/handoff_clock_FF.log,HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=FF)
	cp $(BUILD)/final.gds $(HANDOFF)/$(TOP).gds
	cp $(BUILD)/final.v $(HANDOFF)/$(TOP).v
	cp $(BUILD)/final.spef $(HANDOFF)/$(TOP).spef
	@for view in $(HANDOFF_VIEWS); do test -s $$view || { echo "handoff: $$view missing"; exit 1; }; done
	@touch $@
	@ls -l $(HANDOFF_VIEWS)

# The committed copies under views/, renewed by hand after a change that moves them.
views: $(HANDOFF)/stamp
	@mkdir -p $(VIEWS_DIR)
	cp $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP)_ss.lib $(HANDOFF)/$(TOP)_ff.lib $(VIEWS_DIR)/

# The abstract against the routed DEF and the reserved tracks; its self-test gives it the raw abstract,
# which covers the reserved tracks and lacks the pin windows, and must see it fail.
check-abstract: $(HANDOFF)/stamp
	python3 checks/abstract_check.py --lef $(HANDOFF)/$(TOP).lef --def $(FINAL_DEF) --rules $(RULES)

check-abstract-selftest: $(HANDOFF)/stamp
	! python3 checks/abstract_check.py --lef $(HANDOFF)/abstract_raw.lef --def $(FINAL_DEF) --rules $(RULES) \
		> $(HANDOFF)/abstract_check_selftest.txt
	grep "reserved track" $(HANDOFF)/abstract_check_selftest.txt

# TIMING MODEL CHECK
# Each model against the routed block's own timing at its corner, with the block's constraints as the
# model was written from them, timed once with the path exceptions and once without, so that the figures
# that an exception changes are known. The model is read as Liberty, and then timed in a top of its
# ports with the chip's constraints that the comparison derives (model_SS.txt, model_SS_top.txt).
MODEL_CHECK := $(CHECKS)/models
MODEL_BLOCK_FIGURES := $(foreach corner,SS FF,$(foreach exceptions,keep drop,$(MODEL_CHECK)/block_$(corner)_$(exceptions).txt))

$(MODEL_BLOCK_FIGURES): $(BUILD)/final.odb $(FUNC_SDC) checks/model_compare.tcl flow/handoff_libraries.tcl
	@mkdir -p $(@D)
	$(call run_layout,checks/model_compare.tcl,$(@:.txt=.log),MODEL_DESIGN=block MODEL_FIGURES=$@ \
		MODEL_CORNER=$(word 2,$(subst _, ,$(basename $(@F)))) MODEL_EXCEPTIONS=$(word 3,$(subst _, ,$(basename $(@F)))))

# model_check CORNER LIB: LIB against the block's figures at CORNER, as Liberty and in a top; a miss is
# noted in the list of failures, so that the other corner is still compared.
define model_check
	python3 checks/model_compare.py --lib $(2) --block $(MODEL_CHECK)/block_$(1)_keep.txt \
		--raw $(MODEL_CHECK)/block_$(1)_drop.txt --sdc $(MODEL_CHECK)/block_$(1)_keep.sdc \
		--wrapper-dir $(MODEL_CHECK)/top_$(1) --report $(MODEL_CHECK)/model_$(1).txt \
		|| echo "$(1) model" >> $(MODEL_CHECK)/failures
	$(call run_layout,checks/model_compare.tcl,$(MODEL_CHECK)/top_$(1).log,MODEL_DESIGN=wrapper MODEL_LIB=$(2) \
		MODEL_WRAPPER=$(MODEL_CHECK)/top_$(1)/wrapper.v MODEL_WRAPPER_TOP=$(TOP)_wrapper \
		MODEL_WRAPPER_SDC=$(MODEL_CHECK)/top_$(1)/chip.sdc MODEL_FIGURES=$(MODEL_CHECK)/top_$(1).txt)
	python3 checks/model_compare.py --wrapper $(MODEL_CHECK)/top_$(1).txt --block $(MODEL_CHECK)/block_$(1)_keep.txt \
		--raw $(MODEL_CHECK)/block_$(1)_drop.txt --report $(MODEL_CHECK)/model_$(1)_top.txt \
		|| echo "$(1) top" >> $(MODEL_CHECK)/failures
endef

check-models: $(MODEL_BLOCK_FIGURES) $(HANDOFF)/stamp
	@rm -f $(MODEL_CHECK)/failures
	$(call model_check,SS,$(HANDOFF)/$(TOP)_ss.lib)
	$(call model_check,FF,$(HANDOFF)/$(TOP)_ff.lib)
	@test ! -s $(MODEL_CHECK)/failures || { echo "model check: FAIL:" $$(cat $(MODEL_CHECK)/failures); exit 1; }
	@echo "model check: PASS at SS and FF, as Liberty and in a top"

# Copies of the SS model with one fault each must fail: the setup arc of smp_data[0] taken out, the late
# clock-to-output delays of rpt_valid 2% short, and the file cut in half. The model's generator must also
# refuse to write an exception from rpt_ready alone, whose bound names only one of the 72 registers that
# the port reaches.
MODEL_SELFTEST := $(CHECKS)/models_selftest

check-models-selftest: $(MODEL_BLOCK_FIGURES) $(HANDOFF)/stamp
	@rm -rf $(MODEL_SELFTEST) && mkdir -p $(MODEL_SELFTEST)/generator
	python3 checks/model_fault.py $(HANDOFF)/$(TOP)_ss.lib $(MODEL_SELFTEST)/no_setup.lib \
		--remove setup_rising --pin 'smp_data[0]'
	python3 checks/model_fault.py $(HANDOFF)/$(TOP)_ss.lib $(MODEL_SELFTEST)/short.lib \
		--scale 0.98 --late rising_edge --pin rpt_valid
	python3 checks/model_fault.py $(HANDOFF)/$(TOP)_ss.lib $(MODEL_SELFTEST)/cut.lib --cut 0.5
	@for fault in no_setup short cut; do \
		python3 checks/model_compare.py --lib $(MODEL_SELFTEST)/$$fault.lib --block $(MODEL_CHECK)/block_SS_keep.txt \
			--raw $(MODEL_CHECK)/block_SS_drop.txt --sdc $(MODEL_CHECK)/block_SS_keep.sdc \
			> $(MODEL_SELFTEST)/$$fault.txt; echo $$? > $(MODEL_SELFTEST)/$$fault.status; \
		echo "$$fault: exit $$(cat $(MODEL_SELFTEST)/$$fault.status)"; grep -E "^MISS|cannot run|: FAIL" $(MODEL_SELFTEST)/$$fault.txt; \
	done
	test "$$(cat $(MODEL_SELFTEST)/no_setup.status)" -eq 1
	grep -q '^MISS smp_data\[0\] setup rise: no arc in the model' $(MODEL_SELFTEST)/no_setup.txt
	grep -q '^MISS smp_data\[0\] setup fall: no arc in the model' $(MODEL_SELFTEST)/no_setup.txt
	test "$$(grep -c '^MISS smp_data\[0\] ' $(MODEL_SELFTEST)/no_setup.txt)" -eq 2
	test "$$(cat $(MODEL_SELFTEST)/short.status)" -eq 1
	grep -q '^MISS rpt_valid co_max rise: .* looser than the block, beyond 1.0 ps' $(MODEL_SELFTEST)/short.txt
	test "$$(grep -c '^MISS rpt_valid ' $(MODEL_SELFTEST)/short.txt)" -eq 2
	test "$$(cat $(MODEL_SELFTEST)/cut.status)" -eq 1
	grep -q '^model compare: cannot run: ' $(MODEL_SELFTEST)/cut.txt
	{ cat $(FUNC_SDC); echo 'set_false_path -hold -from [get_ports rpt_ready] -to [get_pins {u_cfar.rpt_valid*/D}]'; } \
		> $(MODEL_SELFTEST)/generator/func.sdc
	! env $(LAYOUT_ENV) FLOW_SDC=$(MODEL_SELFTEST)/generator/func.sdc HANDOFF_DIR=$(MODEL_SELFTEST)/generator \
		HANDOFF_CORNER=SS $(LAYOUT_TOOL) -exit flow/handoff_timing.tcl > $(MODEL_SELFTEST)/generator/handoff.log 2>&1
	grep -m 1 'handoff: rpt_ready reaches .*, outside ' $(MODEL_SELFTEST)/generator/handoff.log
	@echo "model check self-test: every planted fault was found"

# LAYOUT PICTURE
# Drawn by OpenROAD from the routed DEF and reduced to 16 colours by ImageMagick, to keep the committed
# file small (generated; committed with this rule and flow/picture.tcl).
doc/layout.png: $(BUILD)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/final.def PICTURE_PNG=$(BUILD)/layout_full.png \
		openroad -exit -threads $(THREADS) flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1 \
		|| { tail -20 $(BUILD)/logs/picture.log; exit 1; }
	convert $(BUILD)/layout_full.png -colors 16 $@

# Standard-cell density of the routed layout in bins of 8 rows, macros in grey (generated; committed with
# this rule and flow/density_picture.py).
doc/density.png: $(BUILD)/final.odb flow/density_picture.py
	python3 flow/density_picture.py $(FINAL_DEF) --lef-dir $(KIT_LEF) -o $(BUILD)/density.ppm
	convert $(BUILD)/density.ppm -scale 600% -colors 64 $@

# CONTENT STAMPS
# A stage is redone when the content of its inputs or its settings change, not their dates: each
# stamp holds their hashes and is rewritten only when these differ.
INPUTS_synth := $(RTL) tools/synth.tcl $(FUNC_SDC)
SETTINGS_synth := $(PARAMETERS) $(UNITS) $(SYNTH_VT) $(SYNTH_EFFORT)
INPUTS_floorplan := $(NETLIST) $(RULES) flow/setup.tcl flow/floorplan.tcl flow/frozen_pins.tcl flow/pdn.tcl flow/spares.tcl flow/scan.tcl \
	flow/stage_floorplan.tcl $(FUNC_SDC)
INPUTS_place := $(BUILD)/floorplan.def $(RULES) flow/setup.tcl flow/place.tcl flow/scan.tcl flow/stage_place.tcl \
	$(FUNC_SDC)
SETTINGS_place := $(PLACE_DENSITY)
INPUTS_shift := $(BUILD)/place.def flow/setup.tcl flow/report_shift.tcl $(SHIFT_SDC)
INPUTS_cts := $(BUILD)/place.def $(RULES) flow/setup.tcl flow/clock_nets.tcl flow/cts.tcl flow/stage_cts.tcl \
	flow/stage_cts_shift.tcl $(FUNC_SDC) $(SHIFT_SDC)
SETTINGS_cts := $(LAYOUT_CTS_OPTIONS)
INPUTS_groute := $(BUILD)/cts.def $(RULES) flow/setup.tcl flow/clock_nets.tcl flow/groute.tcl flow/stage_groute.tcl \
	flow/scan_enable.tcl tools/trunk_layers.tcl \
	$(FUNC_SDC)
SETTINGS_groute := $(LAYOUT_REPAIR_DESIGN_OPTIONS)
INPUTS_route := $(BUILD)/groute.def $(RULES) flow/setup.tcl flow/clock_nets.tcl flow/route.tcl flow/stage_route.tcl \
	flow/scan_enable.tcl tools/trunk_layers.tcl \
	flow/report_route_shift.tcl $(FUNC_SDC) $(SHIFT_SDC)
SETTINGS_route := $(ROUTE_THREADS) $(LAYOUT_REPAIR_DESIGN_OPTIONS)
INPUTS_handoff := $(BUILD)/final.def $(BUILD)/final.gds $(RULES) flow/setup.tcl flow/handoff_abstract.tcl \
	flow/handoff_libraries.tcl flow/handoff_timing.tcl flow/handoff_sdc.tcl flow/handoff_clock.tcl flow/abstract.py \
	$(FUNC_SDC) $(SHIFT_SDC)

$(STAMPS)/floorplan.sha256: $(NETLIST) $(RULES)
$(STAMPS)/place.sha256: $(BUILD)/floorplan.odb
$(STAMPS)/shift.sha256: $(BUILD)/place.odb
$(STAMPS)/cts.sha256: $(BUILD)/place.odb
$(STAMPS)/groute.sha256: $(BUILD)/cts.odb
$(STAMPS)/route.sha256: $(BUILD)/groute.odb
$(STAMPS)/handoff.sha256: $(BUILD)/final.gds $(RULES)

$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@{ echo "$(THREADS) $(SETTINGS_$*)"; sha256sum $(INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# The bench's own checks.
include tests/bench.mk
include tests/zero_chip.mk
include checks/spares.mk
include checks/gate_activity.mk
include checks/gds_layers.mk
