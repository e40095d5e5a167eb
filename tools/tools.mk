# The Makefile sets TOP, BUILD, REPORTS, STAMPS, NETLIST, RTL, PARAMETERS, UNITS, THREADS, PLACE_DENSITY,
# FUNC_SDC and SHIFT_SDC before it includes this file.

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SYNTH_VT := LVT RVT SLVT
SYNTH_EFFORT := medium
SYNTH_MACROS := fakeram7_128x64 fakeram_256x128

LAYOUT_ENV = FLOW_DIR=flow FLOW_BUILD=$(BUILD) FLOW_THREADS=$(THREADS) FLOW_TOP=$(TOP) FLOW_NETLIST=$(NETLIST) \
	FLOW_SDC=$(FUNC_SDC) FLOW_SHIFT_SDC=$(SHIFT_SDC) FLOW_PLACE_DENSITY=$(PLACE_DENSITY)

# run_layout SCRIPT LOG: one layout session, then its log held to the rules of tools/check_log.py.
define run_layout
	@mkdir -p $(BUILD)/logs
	@echo "layout: $(1)"
	@start=$$(date +%s); env $(LAYOUT_ENV) $(LAYOUT_TOOL) -exit $(1) > $(2) 2>&1 \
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
