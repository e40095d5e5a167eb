# The Makefile sets TOP, BUILD, REPORTS, STAMPS, NETLIST, RTL, PARAMETERS, UNITS, THREADS, ROUTE_THREADS, PLACE_DENSITY,
# FUNC_SDC and SHIFT_SDC before it includes this file.

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SYNTH_VT := LVT RVT SLVT
SYNTH_EFFORT := medium
SYNTH_MACROS := fakeram7_128x64 fakeram_256x128

# Options of laypnr's own beyond OpenROAD's, which the flow's scripts take from the environment: the
# tree builder spends skew on timing unless -max_skew bounds it, -max_slew is its aim at the registers
# at the slow corner (60 ps typical at sign-off), and -no_inverters keeps the tree to the listed buffers;
# -case_ports lets repair_design build scan_en's tree, which its case analysis would else leave whole.
LAYOUT_CTS_OPTIONS := -max_skew 40 -max_slew 60 -no_inverters
LAYOUT_REPAIR_DESIGN_OPTIONS := -case_ports

LAYOUT_ENV = FLOW_DIR=flow FLOW_BUILD=$(BUILD) FLOW_THREADS=$(THREADS) FLOW_TOP=$(TOP) FLOW_NETLIST=$(NETLIST) \
	FLOW_SDC=$(FUNC_SDC) FLOW_SHIFT_SDC=$(SHIFT_SDC) FLOW_PLACE_DENSITY=$(PLACE_DENSITY) \
	FLOW_ROUTE_THREADS=$(ROUTE_THREADS) FLOW_CTS_OPTIONS="$(LAYOUT_CTS_OPTIONS)" \
	FLOW_REPAIR_DESIGN_OPTIONS="$(LAYOUT_REPAIR_DESIGN_OPTIONS)" FLOW_ROUTE_HOOK=tools/trunk_layers.tcl

# run_layout SCRIPT LOG [VARIABLES]: one layout session, with VARIABLES (NAME=VALUE ...) added to its
# environment, then its log held to the rules of tools/check_log.py.
define run_layout
	@mkdir -p $(BUILD)/logs
	@echo "layout: $(1)"
	@start=$$(date +%s); env $(LAYOUT_ENV) $(3) $(LAYOUT_TOOL) -exit $(1) > $(2) 2>&1 \
		|| { tail -20 $(2); echo "layout: $(1) failed, see $(2)"; exit 1; }; \
		echo "layout: $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(2)
	@python3 tools/check_log.py $(2)
endef

$(NETLIST): $(STAMPS)/synth.sha256
	@mkdir -p $(@D) $(BUILD)/logs
	@echo "synthesis: $(TOP)"
	@start=$$(date +%s); env SYNTH_TOP=$(TOP) SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) SYNTH_VT="$(SYNTH_VT)" \
		SYNTH_MACROS="$(SYNTH_MACROS)" SYNTH_PARAMETERS="$(PARAMETERS)" SYNTH_SOURCES="$(RTL)" SYNTH_UNITS="$(UNITS)" \
		SYNTH_SDC=$(FUNC_SDC) SYNTH_EFFORT=$(SYNTH_EFFORT) \
		$(SYNTH_TOOL) tools/synth.tcl > $(BUILD)/logs/synth.log 2>&1 \
		|| { tail -20 $(BUILD)/logs/synth.log; exit 1; }; \
		echo "synthesis took $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/logs/synth.log
	@grep -E "FLOW-040|^(cells|registers|area|worst slack)" $(BUILD)/logs/synth.log

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan.sha256
	$(call run_layout,flow/stage_floorplan.tcl,$(BUILD)/logs/floorplan.log)

$(BUILD)/place.odb: $(STAMPS)/place.sha256
	$(call run_layout,flow/stage_place.tcl,$(BUILD)/logs/place.log)

$(REPORTS)/place_shift_checks.txt: $(STAMPS)/shift.sha256
	$(call run_layout,flow/report_shift.tcl,$(BUILD)/logs/shift.log)

# The tree and the functional repair, then hold repair in the shift mode.
$(BUILD)/cts.odb: $(STAMPS)/cts.sha256
	$(call run_layout,flow/stage_cts.tcl,$(BUILD)/logs/cts.log)
	$(call run_layout,flow/stage_cts_shift.tcl,$(BUILD)/logs/cts_shift.log)

# Global routing with repair, then detailed routing to the final database and the shift mode's timing on it.
$(BUILD)/groute.odb: $(STAMPS)/groute.sha256
	$(call run_layout,flow/stage_groute.tcl,$(BUILD)/logs/groute.log)

$(BUILD)/final.odb: $(STAMPS)/route.sha256
	$(call run_layout,flow/stage_route.tcl,$(BUILD)/logs/route.log)
	$(call run_layout,flow/report_route_shift.tcl,$(BUILD)/logs/route_shift.log)

$(REPORTS)/trial_route_congestion.rpt: $(BUILD)/place.odb
	$(call run_layout,flow/trial_route.tcl,$(BUILD)/logs/trial_route.log)

# The tools on PATH, with their versions.
.PHONY: tools-check
tools-check:
	@$(SYNTH_TOOL) --version
	@$(LAYOUT_TOOL) -version

# The layout's log check must stop the flow on a constraint that names nothing: the floorplan stage runs
# on constraints with one such exception added, and its log must fail the check.
.PHONY: check-flow-selftest
check-flow-selftest: $(NETLIST) $(RULES)
	@mkdir -p $(BUILD)/selftest/reports
	cp $(RULES) $(BUILD)/selftest/rules.tcl
	{ cat $(FUNC_SDC); echo 'set_false_path -to [get_cells no_such_register*]'; } > $(BUILD)/selftest/unmatched.sdc
	env $(LAYOUT_ENV) FLOW_BUILD=$(BUILD)/selftest FLOW_SDC=$(BUILD)/selftest/unmatched.sdc \
		$(LAYOUT_TOOL) -exit flow/stage_floorplan.tcl > $(BUILD)/selftest/unmatched.log 2>&1
	! python3 tools/check_log.py $(BUILD)/selftest/unmatched.log
	grep -q "no_such_register" $(BUILD)/selftest/unmatched.log

# EQUIVALENCE CHECK
EQUIV_TOOL := eqcheck
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,$(SYNTH_VT),$(foreach group,SIMPLE INVBUF AO OA SEQ,\
	$(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) $(foreach macro,$(SYNTH_MACROS),$(KIT_LIB)/$(macro).lib)
comma := ,

# run_equiv DIR NETLIST: the reference written from the RTL, a copy of NETLIST without the scan outputs and the
# synthesis stages go into DIR/in, and the proof runs in DIR, with its exit status left in DIR/status.
# eqcheck refuses a path through a symbolic link and inputs in its working folder, so DIR is resolved first.
define run_equiv
	@rm -rf $(1) && mkdir -p $(1)/in
	@test $(words $(EQUIV_LIBS)) -eq $$(( 5 * $(words $(SYNTH_VT)) + $(words $(SYNTH_MACROS)) )) \
		|| { echo "equivalence: libraries missing in $(KIT_LIB)"; exit 1; }
	@$(SYNTH_TOOL) ref --top $(TOP) $(addprefix -G ,$(PARAMETERS)) $(addprefix --lib ,$(EQUIV_LIBS)) \
		--remove-port scan_out --threads $(THREADS) -o $(1)/in/ref.v --findings $(1)/in/ref_findings.txt $(RTL) \
		> $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	@python3 checks/remove_outputs.py $(2) $(1)/in/net.v --port scan_out
	@test -f $(dir $(NETLIST))stages/hints.lec || { echo "equivalence: no synthesis stages"; exit 1; }
	@cp -r $(dir $(NETLIST))stages $(1)/in/stages
	@{ cat tools/equiv.yaml; echo "verilog_design1_top: '$(TOP)'"; echo "verilog_design2_top: '$(TOP)'"; \
		echo "liberty_files: [$(subst ' ','$(comma) ',$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; } > $(1)/job.yaml
	@cd $$(realpath $(1)) || exit 1; start=$$(date +%s); $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
		echo $$? > status; echo "equivalence: exit $$(cat status) in $$(( $$(date +%s) - start )) s"; \
		grep -m 1 "Verdict:" run.log || tail -5 run.log
endef

# Only exit 0 passes: 1 is a difference, 2 no answer within the budget, 3 to 5 inputs or a tool that could not run.
equiv:
	$(call run_equiv,$(CHECKS)/equiv,$(BUILD)/place.v)
	@test "$$(cat $(CHECKS)/equiv/status)" -eq 0

# An inverter added behind the driver of reg_ack must be found as a difference (exit 1). A fault deep in the
# report path is not a fair test: mode replace lets the reference power up in whatever state serves, so a
# difference has to show within a short run, and reports take thousands of cycles to change.
equiv-selftest:
	@mkdir -p $(CHECKS)/equiv_selftest_input
	sed -e 's/^\( *\)output reg_ack;/&\n\1wire reg_ack_inverted;/' -e 's/\.Y(reg_ack)/.Y(reg_ack_inverted)/' \
		-e 's/^endmodule/ INVx1_ASAP7_75t_R selftest_inverter (.A(reg_ack_inverted), .Y(reg_ack));\nendmodule/' \
		$(BUILD)/place.v > $(CHECKS)/equiv_selftest_input/inverted.v
	test "$$(grep -c 'reg_ack_inverted' $(CHECKS)/equiv_selftest_input/inverted.v)" -eq 3
	$(call run_equiv,$(CHECKS)/equiv_selftest,$(CHECKS)/equiv_selftest_input/inverted.v)
	@grep -m 1 "Found difference for" $(CHECKS)/equiv_selftest/run.log
	@test "$$(cat $(CHECKS)/equiv_selftest/status)" -eq 1

# SIMULATOR
SIM_TOOL := poppy
KIT_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

RESET_SIM_PARAMETERS :=

# run_reset_sim DIR NETLIST: tests/reset_x_tb.sv on NETLIST in four states, without delays, with the status left in
# DIR/status. The kit models its RVT cells only, so the LVT and SLVT cells are wrappers written around them; the
# clock gate and the memories take the project's own models.
define run_reset_sim
	@rm -rf $(1) && mkdir -p $(1)
	@python3 checks/cell_variants.py $(KIT_MODELS) --suffix L --suffix SL --except-in sram/ICGx1_ASAP7_75t_L.sv \
		-o $(1)/cell_variants.v > /dev/null
	@{ echo tests/reset_x_tb.sv $(2) $(wildcard sram/*.sv) $(1)/cell_variants.v; \
		for model in $(KIT_MODELS); do echo "-v $$model"; done; } > $(1)/files.f
	@start=$$(date +%s); $(SIM_TOOL) sim -f $(1)/files.f -nospecify --timescale 1ns/1ps --top reset_x_tb \
		-G SCAN_CHAINS=$(SCAN_CHAINS) $(RESET_SIM_PARAMETERS) --seed 1 --threads $(THREADS) > $(1)/sim.log 2>&1; \
		echo $$? > $(1)/status; echo "reset simulation: exit $$(cat $(1)/status) in $$(( $$(date +%s) - start )) s"
endef

sim-reset:
	$(call run_reset_sim,$(CHECKS)/reset,$(NETLIST))
	@cat $(CHECKS)/reset/sim.log
	@test "$$(cat $(CHECKS)/reset/status)" -eq 0 && ! grep -q "RESET X FAIL" $(CHECKS)/reset/sim.log \
		&& grep -q "^RESET X PASS" $(CHECKS)/reset/sim.log

# The report valid register fed from its own output keeps its unknown start, which the simulation must report.
sim-reset-selftest:
	@mkdir -p $(CHECKS)/reset_selftest_input
	python3 checks/cut_reset.py $(NETLIST) $(CHECKS)/reset_selftest_input/cut.v --register u_cfar.rpt_valid
	$(call run_reset_sim,$(CHECKS)/reset_selftest,$(CHECKS)/reset_selftest_input/cut.v)
	@grep -m 4 "RESET X FAIL" $(CHECKS)/reset_selftest/sim.log
	@test "$$(cat $(CHECKS)/reset_selftest/status)" -ne 0 && grep -q "RESET X FAIL rpt_valid" $(CHECKS)/reset_selftest/sim.log

# SCAN SHIFT SIMULATION
# FINAL_NETLIST, SCAN_SHIFT and SCAN_BROKEN_CHAIN are set in the Makefile's CHECKS section.
# run_scan_shift DIR NETLIST TABLE STUBS: tests/scan_shift_tb.sv on NETLIST in four states, without delays, with
# the chain table from checks/scan_chains.py and the empty modules it wrote for the taps; the status is left in
# DIR/status. Cell models as for the reset simulation.
define run_scan_shift
	@rm -rf $(1) && mkdir -p $(1)
	@python3 checks/cell_variants.py $(KIT_MODELS) --suffix L --suffix SL --except-in sram/ICGx1_ASAP7_75t_L.sv \
		-o $(1)/cell_variants.v > /dev/null
	@{ echo tests/scan_shift_tb.sv $(2) $(wildcard sram/*.sv) $(1)/cell_variants.v $(4); \
		for model in $(KIT_MODELS); do echo "-v $$model"; done; } > $(1)/files.f
	@start=$$(date +%s); $(SIM_TOOL) sim -f $(1)/files.f -nospecify --timescale 1ns/1ps --top scan_shift_tb \
		-G SCAN_CHAINS=$(SCAN_CHAINS) +chains=$(3) --seed 1 --threads $(THREADS) > $(1)/sim.log 2>&1; \
		echo $$? > $(1)/status; echo "scan shift simulation: exit $$(cat $(1)/status) in $$(( $$(date +%s) - start )) s"
endef

scan-shift:
	@mkdir -p $(SCAN_SHIFT)
	python3 checks/scan_chains.py $(FINAL_NETLIST) --report $(REPORTS)/scan_chains.txt -o $(SCAN_SHIFT)/chains.hex \
		--stubs $(SCAN_SHIFT)/physical.v
	$(call run_scan_shift,$(SCAN_SHIFT)/sim,$(FINAL_NETLIST),$(SCAN_SHIFT)/chains.hex,$(SCAN_SHIFT)/physical.v)
	@grep "SCAN" $(SCAN_SHIFT)/sim/sim.log
	@test "$$(cat $(SCAN_SHIFT)/sim/status)" -eq 0 && ! grep -q "SCAN FAIL" $(SCAN_SHIFT)/sim/sim.log \
		&& grep -q "^SCAN PASS" $(SCAN_SHIFT)/sim/sim.log

# The chain table of the final netlist against a copy with one scan input in the middle of a chain tied low:
# that chain, and only that one, must fail.
scan-shift-selftest:
	@mkdir -p $(SCAN_SHIFT)_selftest
	python3 checks/scan_chains.py $(FINAL_NETLIST) --report $(REPORTS)/scan_chains.txt -o $(SCAN_SHIFT)_selftest/chains.hex \
		--stubs $(SCAN_SHIFT)_selftest/physical.v > /dev/null
	python3 checks/scan_break.py $(FINAL_NETLIST) $(SCAN_SHIFT)_selftest/broken.v --chain $(SCAN_BROKEN_CHAIN)
	$(call run_scan_shift,$(SCAN_SHIFT)_selftest/sim,$(SCAN_SHIFT)_selftest/broken.v,$(SCAN_SHIFT)_selftest/chains.hex,$(SCAN_SHIFT)_selftest/physical.v)
	@grep -m 3 "SCAN MISMATCH" $(SCAN_SHIFT)_selftest/sim/sim.log; grep "SCAN FAIL" $(SCAN_SHIFT)_selftest/sim/sim.log
	@test "$$(cat $(SCAN_SHIFT)_selftest/sim/status)" -ne 0
	@test "$$(grep -c '^SCAN chain .* [1-9][0-9]* wrong$$' $(SCAN_SHIFT)_selftest/sim/sim.log)" -eq 1 \
		&& grep -q '^SCAN chain $(SCAN_BROKEN_CHAIN) .* [1-9][0-9]* wrong$$' $(SCAN_SHIFT)_selftest/sim/sim.log
