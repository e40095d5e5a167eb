TOP := danube_acq
LANES := 10
SCAN_CHAINS := 18
PARAMETERS := LANES=$(LANES) SCAN_CHAINS=$(SCAN_CHAINS)
THREADS := 4
PLACE_DENSITY := 0.60
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

BUILD := build/flow
REPORTS := $(BUILD)/reports
STAMPS := $(BUILD)/stamps
NETLIST := $(BUILD)/synth/$(TOP).v
RULES := $(BUILD)/rules.tcl
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# Modules kept whole in synthesis, so that cells count by unit; the units whose registers the
# constraints name are flattened.
UNITS := acq_input acq_fold acq_dft acq_seq acq_beam acq_power acq_cfar

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place check-floorplan check-floorplan-selftest trial-route FORCE
.PHONY: equiv equiv-selftest sim-odd sim-odd-selftest sim-reset sim-reset-selftest

all: place check-floorplan

include tools/tools.mk

# STAGES
synth: $(NETLIST)

floorplan: $(BUILD)/floorplan.odb

place: $(BUILD)/place.odb $(REPORTS)/place_shift_checks.txt
	python3 flow/require.py $(REPORTS)/place_checks.txt macros=10 illegal_macros=0 open_supply_pins=0 \
		broken_supply_grids=0 func_constraint_gaps=0 'slvt_percent<=35'
	python3 flow/require.py $(REPORTS)/place_shift_checks.txt shift_constraint_gaps=0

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
	@grep -qE '^\s*$(2) = $(ODD_LANES)\b' $(3)/$(notdir $(1)) || { echo "odd lanes: $(1) not changed"; exit 1; }
endef

# odd_lanes_build DIR BENCH: the RTL with DIR's copy of the top, the memory and clock gate models, and BENCH.
define odd_lanes_build
	@start=$$(date +%s); $(VERILATOR_BENCH) $(filter-out rtl/$(TOP).sv,$(RTL)) $(1)/$(TOP).sv $(SIM_MODELS) $(2) \
		--Mdir $(1)/obj -o sim > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }; \
		echo "odd lanes: LANES=$(ODD_LANES) built in $$(( $$(date +%s) - start )) s"
endef

# odd_lanes_run DIR TEST: one bench run, which passes only with BENCH PASS as its last line and no BENCH FAIL.
define odd_lanes_run
	start=$$(date +%s); timeout 300 $(1)/obj/sim +test=$(2) +period_ns=$(SMP_PERIOD_NS) > $(1)/$(2).log 2>&1; \
		status=$$?; echo "odd lanes: test=$(2) exit $$status in $$(( $$(date +%s) - start )) s, last line: $$(tail -n 1 $(1)/$(2).log)"; \
		test $$status -eq 0 && ! grep -q "BENCH FAIL" $(1)/$(2).log && tail -n 1 $(1)/$(2).log | grep -qx "BENCH PASS"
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

check-floorplan: $(BUILD)/place.odb
	python3 checks/floorplan_check.py --floorplan $(BUILD)/floorplan.def --placed $(BUILD)/place.def \
		--lef-dir $(KIT_LEF) --rules $(RULES) --flow-dir flow --chains $(SCAN_CHAINS)

# The check must refuse a layout whose fold macro faces away from its channel.
check-floorplan-selftest: $(BUILD)/place.odb
	@mkdir -p $(BUILD)/selftest
	sed -E '0,/fakeram7_128x64 \+ (FIXED|FIRM|PLACED) \( ([0-9]+) ([0-9]+) \) FN/s//fakeram7_128x64 + \1 ( \2 \3 ) N/' \
		$(BUILD)/place.def > $(BUILD)/selftest/turned_macro.def
	! cmp -s $(BUILD)/place.def $(BUILD)/selftest/turned_macro.def
	! python3 checks/floorplan_check.py --floorplan $(BUILD)/floorplan.def --placed $(BUILD)/selftest/turned_macro.def \
		--lef-dir $(KIT_LEF) --rules $(RULES) --flow-dir flow --chains $(SCAN_CHAINS) > $(BUILD)/selftest/turned_macro.txt
	grep "orientation" $(BUILD)/selftest/turned_macro.txt

# CONTENT STAMPS
# A stage is redone when the content of its inputs or its settings change, not their dates: each
# stamp holds their hashes and is rewritten only when these differ.
INPUTS_synth := $(RTL) tools/synth.tcl $(FUNC_SDC)
SETTINGS_synth := $(PARAMETERS) $(UNITS) $(SYNTH_VT) $(SYNTH_EFFORT)
INPUTS_floorplan := $(NETLIST) $(RULES) flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl \
	flow/stage_floorplan.tcl $(FUNC_SDC)
INPUTS_place := $(BUILD)/floorplan.def $(RULES) flow/setup.tcl flow/place.tcl flow/scan.tcl flow/stage_place.tcl \
	$(FUNC_SDC)
SETTINGS_place := $(PLACE_DENSITY)
INPUTS_shift := $(BUILD)/place.def flow/setup.tcl flow/report_shift.tcl $(SHIFT_SDC)

$(STAMPS)/floorplan.sha256: $(NETLIST) $(RULES)
$(STAMPS)/place.sha256: $(BUILD)/floorplan.odb
$(STAMPS)/shift.sha256: $(BUILD)/place.odb

$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@{ echo "$(THREADS) $(SETTINGS_$*)"; sha256sum $(INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:
