# RELEASE 1.5: THE METAL-ONLY CHANGE (plan sections "Release 1.5" and "Metal-only changes")
# The frozen sources stay as they are. The change's patches in eco/ are applied to a copy in build/metal/src, which
# the metal level's bench, synthesis and sign-off read; the copy is remade when a patch or a source changes.
METAL_PATCHES := $(sort $(wildcard eco/*.patch))
METAL_COPIED := rtl tb model tests doc design.json
METAL_RTL := $(addprefix $(METAL_SRC)/,$(filter rtl/%,$(RTL)))
INPUTS_metal_src := $(METAL_PATCHES) $(sort $(shell find rtl tb model tests doc -type f)) design.json

# The metal level's own make: the Makefile's scripts with the change's build folder in place of the 1.4 one,
# checked against the 1.4 floorplan. It never remakes the change's layout, its synthesis or the copy, which the
# rules below make.
METAL_MAKE := $(MAKE) --no-print-directory METAL_LEVEL=1 BUILD=$(METAL_DIR) CHECKS=$(METAL_DIR)/checks \
	RTL="$(METAL_RTL)" PACKAGE=build/handoff/1.5 SIGNOFF_RUN=build/signoff/$(TOP)_metal \
	CHECK_FLOORPLAN_DEF=$(BUILD)/floorplan.def CHECK_PLACED_DB=$(METAL_DIR)/final.odb \
	CHECK_PLACED_DEF=$(METAL_DIR)/final.def CHECK_FLOORPLAN_OPTIONS="--chain-report $(METAL_DIR)/reports/scan_chains.txt" \
	PACKAGE_EXTRA="$(METAL_DIR)/reports/scan_chains.txt $(METAL_DIR)/checks/gds_layers.txt" \
	-o $(METAL_DIR)/final.odb -o $(METAL_DIR)/final.gds -o $(METAL_NETLIST)

# The level's checks beyond the Makefile's scripts, run by make signoff after both levels.
METAL_CHECKS := metal-equiv metal-sim-reset metal-abstract metal-bench

# The equivalence proof pairs registers by name, and the flag's spare flop keeps its cluster's, so a copy of the
# netlist gives it the name that synthesis gives the RTL's register; the pairing is then proved like any other.
METAL_FLOP_PAIR := spare_c1_r5_dff0 'u_regs.smp_gap$$_DFF_P_'

# On the metal level the flag's spare flop is a register, which the power table counts with the registers.
ifdef METAL_LEVEL
POWER_TABLE_OPTIONS := --taken $(firstword $(METAL_FLOP_PAIR))
endif

# metal-TARGET: TARGET on the metal level, such as make metal-rules-report.
metal-%: $(METAL_DIR)/final.gds $(METAL_NETLIST)
	@$(METAL_MAKE) $*

.PHONY: metal-src
metal-src: $(METAL_SRC)/stamp

$(STAMPS)/metal_src.sha256: FORCE

$(METAL_SRC)/stamp: $(STAMPS)/metal_src.sha256
	@rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	@cp -r $(METAL_COPIED) $(METAL_SRC)/
	@for file in $(METAL_PATCHES); do \
		patch -s -p1 -d $(METAL_SRC) --no-backup-if-mismatch < $$file || { echo "metal: $$file does not apply"; exit 1; }; \
	done
	@test -z "$$(find $(METAL_SRC) -name '*.rej' -o -name '*.orig')" || { echo "metal: rejected hunks"; exit 1; }
	@echo "metal: $(words $(METAL_PATCHES)) patches applied in $(METAL_SRC)"
	@touch $@

# The patched RTL synthesized with the 1.4 script and settings: the reference of the equivalence checks and of
# the sign-off's netlist checks.
ifndef METAL_LEVEL
$(METAL_NETLIST): $(METAL_SRC)/stamp
	@$(MAKE) --no-print-directory METAL_LEVEL=1 BUILD=$(METAL_DIR) RTL="$(METAL_RTL)" $@

# THE CHANGE ON THE 1.4 ROUTED DATABASE
# flow/stage_metal.tcl joins the spare cells of flow/metal_change.tcl, puts the flag's flop on a chain and routes
# the changed nets; its DEF, netlist and extraction are the metal level's layout.
INPUTS_metal := $(BUILD)/final.def $(REPORTS)/scan_chains.txt flow/setup.tcl flow/clock_nets.tcl flow/metal_change.tcl \
	flow/stage_metal.tcl flow/metal_def.py flow/stage_metal_route.tcl flow/stage_metal_final.tcl $(FUNC_SDC) $(SHIFT_SDC)
SETTINGS_metal := $(ROUTE_THREADS)

$(STAMPS)/metal.sha256: $(BUILD)/final.odb

.PHONY: metal
metal: $(METAL_DIR)/final.gds

$(METAL_DIR)/final.odb: $(STAMPS)/metal.sha256
	@mkdir -p $(METAL_DIR)/logs
	$(call run_layout,flow/stage_metal.tcl,$(METAL_DIR)/logs/metal_edit.log,FLOW_BUILD=$(METAL_DIR) METAL_BASE=$(BUILD))
	@cat $(METAL_DIR)/reports/metal_edit_figures.txt
	python3 flow/require.py $(METAL_DIR)/reports/metal_edit_figures.txt trunk_nets_changed=0
	python3 flow/metal_def.py hold $(METAL_DIR)/metal_edit.def --changed $(METAL_DIR)/reports/metal_nets.txt \
		--tech-lef $(KIT_LEF)/asap7_tech_1x_201209.lef -o $(METAL_DIR)/metal_held.def
	$(call run_layout,flow/stage_metal_route.tcl,$(METAL_DIR)/logs/metal_route.log,FLOW_BUILD=$(METAL_DIR) \
		METAL_HELD_DEF=$(METAL_DIR)/metal_held.def)
	python3 flow/metal_def.py splice --edited $(METAL_DIR)/metal_edit.def --routed $(METAL_DIR)/metal_route.def \
		--start $(FINAL_DEF) --changed $(METAL_DIR)/reports/metal_nets.txt -o $(METAL_DIR)/metal_spliced.def
	$(call run_layout,flow/stage_metal_final.tcl,$(METAL_DIR)/logs/metal_final.log,FLOW_BUILD=$(METAL_DIR) \
		METAL_DEF=$(METAL_DIR)/metal_spliced.def)
	@cat $(METAL_DIR)/reports/metal_figures.txt $(METAL_DIR)/reports/metal_paths.txt
	python3 flow/require.py $(METAL_DIR)/reports/metal_figures.txt router_violations=0 trunk_long_access=0

$(METAL_DIR)/final.gds: $(METAL_DIR)/final.odb flow/gds_merge.py
	$(call gds_merge,$(METAL_DIR)/final.def,$@,$(METAL_DIR)/logs/gds.log)

# The join's budget on the 1.4 routed database (plan section "Release 1.5"): setup at SS and hold at FF into the
# read data registers that the change joins, and at the terms it reads, timed with the 1.4 level's sign-off run.
.PHONY: metal-budget
METAL_BUDGET_ENDPOINTS := u_regs.held_rdata[5]$$_DFFE_PP_/D u_regs.held_rdata[8]$$_DFFE_PP_/D \
	u_regs.held_rdata[9]$$_DFFE_PP_/D
METAL_BUDGET_PINS := u_regs.cfg_run$$_DFFE_PP_/QN u_input.sample_valid$$_SDFF_PP0_/QN _4413_/Y _4104_/Y u_cfar._09420_/Y \
	_3646_/Y _3598_/Y rebuffer9219/Y _3802_/Y _3792_/Y _3715_/A1 _3715_/A2 _3726_/Y _3734_/Y
metal-budget: $(BUILD)/final.odb
	@test -s $(SIGNOFF_RUN)/parasitics/SS.spef || { echo "metal budget: no sign-off run in $(SIGNOFF_RUN)"; exit 1; }
	@mkdir -p $(METAL_DIR)/reports
	$(foreach corner,SS FF,$(call run_layout,flow/metal_budget.tcl,$(METAL_DIR)/logs/budget_$(corner).log,\
		BUDGET_CORNER=$(corner) BUDGET_DB=$(BUILD)/final.odb BUDGET_SIGNOFF=$(SIGNOFF_RUN) \
		BUDGET_REPORT=$(METAL_DIR)/reports/budget_$(corner).txt BUDGET_ENDPOINTS='$(METAL_BUDGET_ENDPOINTS)' \
		BUDGET_PINS='$(METAL_BUDGET_PINS)'))
	@grep -H -E "^(endpoint|pin)" $(METAL_DIR)/reports/budget_SS.txt $(METAL_DIR)/reports/budget_FF.txt

# The changed netlist against the patched RTL, with the patched synthesis's stages as hints.
.PHONY: metal-equiv metal-sim-reset
metal-equiv: $(METAL_DIR)/final.odb $(METAL_NETLIST)
	@$(MAKE) --no-print-directory METAL_LEVEL=1 BUILD=$(METAL_DIR) RTL="$(METAL_RTL)" -o $(METAL_DIR)/final.odb \
		-o $(METAL_NETLIST) metal-equiv-run

# The change's abstract must be byte for byte the one that the chip floorplan holds, release 1.4's in views/.
.PHONY: metal-abstract
metal-abstract:
	@$(METAL_MAKE) $(METAL_DIR)/handoff/stamp
	cmp $(METAL_DIR)/handoff/$(TOP).lef $(VIEWS_DIR)/$(TOP).lef
	@echo "metal abstract: byte for byte $(VIEWS_DIR)/$(TOP).lef"

# The four-state reset simulation of the changed netlist. The routed netlist holds taps and fill, which get the
# empty modules that the scan check writes for them, and its scan outputs are the chains' last flops, which no
# reset sets, so they are left out of the check.
metal-sim-reset: RESET_SIM_PARAMETERS := -G CHECK_SCAN_OUT=0
metal-sim-reset: $(METAL_DIR)/final.odb
	@mkdir -p $(METAL_DIR)/checks/reset_stubs
	python3 checks/scan_chains.py $(METAL_DIR)/final.v --report $(METAL_DIR)/reports/scan_chains.txt \
		-o $(METAL_DIR)/checks/reset_stubs/chains.hex --stubs $(METAL_DIR)/checks/reset_stubs/physical.v > /dev/null
	$(call run_reset_sim,$(METAL_DIR)/checks/reset_final,$(METAL_DIR)/final.v $(METAL_DIR)/checks/reset_stubs/physical.v)
	@cat $(METAL_DIR)/checks/reset_final/sim.log
	@test "$$(cat $(METAL_DIR)/checks/reset_final/status)" -eq 0 && ! grep -q "RESET X FAIL" \
		$(METAL_DIR)/checks/reset_final/sim.log && grep -q "^RESET X PASS" $(METAL_DIR)/checks/reset_final/sim.log
else
.PHONY: metal-equiv-run
metal-equiv-run:
	@mkdir -p $(BUILD)/checks/equiv_input
	@set -- $(METAL_FLOP_PAIR); sed -E "s/^( *SDFH[A-Za-z0-9_]+ )$$1 \(/\1\\\\$$2  (/" $(BUILD)/final.v \
		> $(BUILD)/checks/equiv_input/final.v; test "$$(grep -cF " \\$$2  (" $(BUILD)/checks/equiv_input/final.v)" -eq 1 \
		|| { echo "metal equivalence: $$1 not renamed"; exit 1; }
	$(call run_equiv,$(BUILD)/checks/equiv,$(BUILD)/checks/equiv_input/final.v)
	@test "$$(cat $(BUILD)/checks/equiv/status)" -eq 0
endif
