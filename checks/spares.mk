# SPARE CELLS
# Rules of the spare report, included by the Makefile.
.PHONY: spare-report spare-report-placed spare-report-selftest
SPARE_DEF ?= $(FINAL_DEF)
SPARE_SELFTEST_DEF ?= $(BUILD)/place.def
SPARE_DROP ?= spare_c8_r5
SPARE_LEFS := $(foreach vt,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(KIT_LEF)/fakeram7_128x64.lef $(KIT_LEF)/fakeram_256x128.lef
SPARE_REPORT := python3 checks/spare_report.py --tech-lef $(KIT_LEF)/asap7_tech_1x_201209.lef $(addprefix --lef ,$(SPARE_LEFS))

# spare_report DEF DIR: the report on DEF into DIR/spare_report.txt, printed; its exit status is the recipe's.
define spare_report
	@mkdir -p $(2)
	@start=$$(date +%s); $(SPARE_REPORT) $(1) > $(2)/spare_report.txt; code=$$?; \
		cat $(2)/spare_report.txt; echo "spare report run: exit $$code in $$(( $$(date +%s) - start )) s"; exit $$code
endef

# The clusters on the routed layout against their table, grid, reach, ties, clocks and the port-register
# keep-out. On the routed layout the flops' clocks are traced through the tree's buffers.
spare-report: $(BUILD)/final.odb
	$(call spare_report,$(SPARE_DEF),$(CHECKS)/spares)

# The same on the placed layout, where CI stops; the flops' clocks sit on clk_smp's port net there.
spare-report-placed: $(BUILD)/place.odb
	$(call spare_report,$(BUILD)/place.def,$(CHECKS)/spares_placed)

# A copy of the placed layout (so that CI can run it) with one whole cluster left out must fail on that
# grid point, with a reach no lower and failed if above its limit. The original need only give a verdict.
spare-report-selftest: $(BUILD)/place.odb
	@rm -rf $(CHECKS)/spares_selftest && mkdir -p $(CHECKS)/spares_selftest
	@$(SPARE_REPORT) $(SPARE_SELFTEST_DEF) > $(CHECKS)/spares_selftest/original.txt || true
	@grep -qE "^spare report: (pass|FAIL)$$" $(CHECKS)/spares_selftest/original.txt && \
		! grep -q "^FAIL cannot read" $(CHECKS)/spares_selftest/original.txt \
		|| { echo "spare self-test: the report cannot read $(SPARE_SELFTEST_DEF)"; exit 1; }
	python3 checks/spare_drop.py $(SPARE_SELFTEST_DEF) $(CHECKS)/spares_selftest/dropped.def --cluster $(SPARE_DROP)
	! cmp -s $(SPARE_SELFTEST_DEF) $(CHECKS)/spares_selftest/dropped.def
	@$(SPARE_REPORT) $(CHECKS)/spares_selftest/dropped.def > $(CHECKS)/spares_selftest/dropped.txt; \
		test $$? -eq 1 || { echo "spare self-test: the copy without $(SPARE_DROP) did not end with exit 1"; exit 1; }
	@! grep -q "^FAIL grid point $(SPARE_DROP) " $(CHECKS)/spares_selftest/original.txt \
		|| { echo "spare self-test: $(SPARE_DROP) is missing from the original already"; exit 1; }
	@grep "^FAIL grid point $(SPARE_DROP) " $(CHECKS)/spares_selftest/dropped.txt \
		|| { echo "spare self-test: no FAIL line names $(SPARE_DROP)"; exit 1; }
	@awk '$$1 == "reach_um" { print $$2 }' $(CHECKS)/spares_selftest/original.txt $(CHECKS)/spares_selftest/dropped.txt \
		| awk 'NR == 1 { before = $$1 } NR == 2 { after = $$1 } END { exit !(NR == 2 && after >= before) }' \
		|| { echo "spare self-test: the reach fell or is missing without $(SPARE_DROP)"; exit 1; }
	@grep -E "^(reach_um|FAIL reach) " $(CHECKS)/spares_selftest/dropped.txt
	@awk '$$1 == "reach_um" { reach = $$2 } $$1 == "reach_limit_um" { limit = $$2 } /^FAIL reach / { failed = 1 } \
		END { exit !(limit > 0 && (reach <= limit || failed)) }' $(CHECKS)/spares_selftest/dropped.txt \
		|| { echo "spare self-test: the reach is above its limit without a FAIL line"; exit 1; }
	@tail -n 1 $(CHECKS)/spares_selftest/dropped.txt

# The scan chain trace counts the spare flops apart from the chains: a chain report that claims one spare
# flop fewer than the placed netlist holds must fail on that count. It runs on the placed netlist, so CI
# can run it.
.PHONY: scan-spares-selftest
scan-spares-selftest: $(BUILD)/place.odb
	@rm -rf $(CHECKS)/scan_spares_selftest && mkdir -p $(CHECKS)/scan_spares_selftest
	python3 checks/scan_chains.py $(BUILD)/place.v --report $(REPORTS)/scan_chains.txt \
		-o $(CHECKS)/scan_spares_selftest/original.hex > $(CHECKS)/scan_spares_selftest/original.txt
	@grep "^spare flops" $(CHECKS)/scan_spares_selftest/original.txt
	awk '$$1 == "spare_flops" { $$2 = $$2 - 1 } { print }' $(REPORTS)/scan_chains.txt > $(CHECKS)/scan_spares_selftest/report.txt
	! cmp -s $(REPORTS)/scan_chains.txt $(CHECKS)/scan_spares_selftest/report.txt
	@python3 checks/scan_chains.py $(BUILD)/place.v --report $(CHECKS)/scan_spares_selftest/report.txt \
		-o $(CHECKS)/scan_spares_selftest/copy.hex > $(CHECKS)/scan_spares_selftest/copy.txt; \
		test $$? -eq 1 || { echo "scan spares self-test: the short count did not end with exit 1"; exit 1; }
	@grep "^FAIL .* spare flops in the netlist, the report says" $(CHECKS)/scan_spares_selftest/copy.txt
