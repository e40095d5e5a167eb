# SPARE CELLS
# Rules of the spare report, included by the Makefile.
.PHONY: spare-report spare-report-placed spare-report-selftest
SPARE_DEF ?= $(FINAL_DEF)
SPARE_SELFTEST_DEF ?= $(BUILD)/place.def
SPARE_DROP ?= spare_c8_r5
SPARE_LEFS := $(foreach vt,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(KIT_LEF)/fakeram7_128x64.lef $(KIT_LEF)/fakeram_256x128.lef
SPARE_REPORT_COMMAND := python3 checks/spare_report.py --tech-lef $(KIT_LEF)/asap7_tech_1x_201209.lef \
	$(addprefix --lef ,$(SPARE_LEFS))
# On a metal-only change's level (METAL_LEVEL set) the report lists the spares that the change took and the reach
# of the free ones.
SPARE_REPORT := $(SPARE_REPORT_COMMAND) $(if $(METAL_LEVEL),--metal-change)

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

# SPARE FLOPS ON CHAINS AND TAKEN SPARES (plan section "Release 1.5")
# A metal-only change may put a spare flop on a clk_smp chain, after chain flop k, where its chain report lists
# it with a spare_chained line. The self-tests splice one spare flop into the routed netlist and DEF of the
# release they change, as the change does it, and list it in a copy of the chain report.
SPARE_WORK := $(METAL_DIR)/scan_work
SPARE_SPLICE := $(SPARE_WORK)/splice
SPARE_SPLICE_FLOP ?= spare_c4_r2_dff0
SPARE_SPLICE_CHAIN ?= 5
# After flop 484 the spare is flop 485 of 971, the middle flop, whose scan input scan_break.py ties low.
SPARE_SPLICE_POSITION ?= 484
SPARE_SECOND_FLOP ?= spare_c2_r1_dff1
SPARE_SECOND_CHAIN ?= 9
SPARE_SECOND_POSITION ?= 100
SPARE_TAKE_CELL ?= spare_c3_r2_nand0
SPARE_TAKE_NET ?= smp_valid
SCAN_CHAINS_CHECK := python3 checks/scan_chains.py
FLOORPLAN_CHECK := python3 checks/floorplan_check.py --floorplan $(BUILD)/floorplan.def --lef-dir $(KIT_LEF) \
	--rules $(RULES) --flow-dir flow --chains $(SCAN_CHAINS)

.PHONY: scan-spares-chained-selftest floorplan-spares-chained-selftest spare-report-taken-selftest \
	scan-shift-spliced-selftest

# The spliced netlist and DEF, and three copies of the chain report with the chain one flop longer: one that
# lists the spare, one without its spare_chained line and one that lists it at the head of the chain.
$(SPARE_SPLICE)/spliced.v: $(BUILD)/final.odb checks/spare_splice.py checks/spare_take.py checks/scan_chains.py
	@rm -rf $(SPARE_SPLICE) && mkdir -p $(SPARE_SPLICE)
	python3 checks/spare_splice.py $(FINAL_NETLIST) $(SPARE_SPLICE)/spliced.v --spare $(SPARE_SPLICE_FLOP) \
		--chain $(SPARE_SPLICE_CHAIN) --position $(SPARE_SPLICE_POSITION) --report $(REPORTS)/scan_chains.txt \
		--report-out $(SPARE_SPLICE)/listed.txt --def $(FINAL_DEF) --def-out $(SPARE_SPLICE)/spliced.def
	grep -v '^spare_chained ' $(SPARE_SPLICE)/listed.txt > $(SPARE_SPLICE)/unlisted.txt
	awk '$$1 == "spare_chained" { $$6 = "scan_in[$(SPARE_SPLICE_CHAIN)]" } { print }' $(SPARE_SPLICE)/listed.txt \
		> $(SPARE_SPLICE)/elsewhere.txt
	@! cmp -s $(SPARE_SPLICE)/listed.txt $(SPARE_SPLICE)/unlisted.txt && ! cmp -s $(SPARE_SPLICE)/listed.txt $(SPARE_SPLICE)/elsewhere.txt

# scan_chains_case NAME NETLIST REPORT: the trace of NETLIST against REPORT into SPARE_SCAN/NAME.txt, with its
# exit status in NAME.status.
SPARE_SCAN := $(SPARE_WORK)/scan_selftest
define scan_chains_case
	@code=0; $(SCAN_CHAINS_CHECK) $(2) --report $(3) -o $(SPARE_SCAN)/$(1).hex > $(SPARE_SCAN)/$(1).txt 2>&1 || code=$$?; \
		echo $$code > $(SPARE_SCAN)/$(1).status; echo "scan chains on $(1): exit $$code"
endef

# The scan trace must take the listed spare, with the chain one flop longer and its inversion turned, and fail
# on the same netlist without the spare_chained line, with the spare listed at another place, with a second
# spare spliced in but not listed, and with the spare's SE left on its tie.
scan-spares-chained-selftest: $(SPARE_SPLICE)/spliced.v
	@rm -rf $(SPARE_SCAN) && mkdir -p $(SPARE_SCAN)
	python3 checks/spare_splice.py $(SPARE_SPLICE)/spliced.v $(SPARE_SCAN)/second.v --spare $(SPARE_SECOND_FLOP) \
		--chain $(SPARE_SECOND_CHAIN) --position $(SPARE_SECOND_POSITION) --report $(SPARE_SPLICE)/listed.txt \
		--report-out $(SPARE_SCAN)/second_report.txt --unlisted
	python3 checks/spare_splice.py $(FINAL_NETLIST) $(SPARE_SCAN)/tied.v --spare $(SPARE_SPLICE_FLOP) \
		--chain $(SPARE_SPLICE_CHAIN) --position $(SPARE_SPLICE_POSITION) --tied-enable
	$(call scan_chains_case,original,$(FINAL_NETLIST),$(REPORTS)/scan_chains.txt)
	$(call scan_chains_case,listed,$(SPARE_SPLICE)/spliced.v,$(SPARE_SPLICE)/listed.txt)
	$(call scan_chains_case,unlisted,$(SPARE_SPLICE)/spliced.v,$(SPARE_SPLICE)/unlisted.txt)
	$(call scan_chains_case,elsewhere,$(SPARE_SPLICE)/spliced.v,$(SPARE_SPLICE)/elsewhere.txt)
	$(call scan_chains_case,second,$(SPARE_SCAN)/second.v,$(SPARE_SCAN)/second_report.txt)
	$(call scan_chains_case,tied,$(SPARE_SCAN)/tied.v,$(SPARE_SPLICE)/listed.txt)
	@test "$$(cat $(SPARE_SCAN)/original.status)" -eq 0 && test "$$(cat $(SPARE_SCAN)/listed.status)" -eq 0 \
		|| { echo "scan spares chained self-test: the original or the listed splice did not pass"; exit 1; }
	@grep -h "^chain $(SPARE_SPLICE_CHAIN) " $(SPARE_SCAN)/original.txt $(SPARE_SCAN)/listed.txt
	@grep "^spare_chained $(SPARE_SPLICE_FLOP) chain $(SPARE_SPLICE_CHAIN) after .* (listed)$$" $(SPARE_SCAN)/listed.txt
	@awk '$$1 == "chain" && $$2 == $(SPARE_SPLICE_CHAIN) { count[++files] = $$4; turn[files] = ($$0 !~ /not inverting/) } \
		END { exit !(files == 2 && count[2] == count[1] + 1 && turn[2] != turn[1]) }' \
		$(SPARE_SCAN)/original.txt $(SPARE_SCAN)/listed.txt \
		|| { echo "scan spares chained self-test: chain $(SPARE_SPLICE_CHAIN) is not one flop longer with its inversion turned"; exit 1; }
	@for name in unlisted elsewhere second tied; do \
		test "$$(cat $(SPARE_SCAN)/$$name.status)" -eq 1 \
			|| { echo "scan spares chained self-test: $$name did not end with exit 1"; exit 1; }; \
	done
	@grep "^FAIL 1 spare flops are on a chain .*$(SPARE_SPLICE_FLOP)" $(SPARE_SCAN)/unlisted.txt \
		&& grep "^FAIL $(SPARE_SPLICE_FLOP) is listed on chain $(SPARE_SPLICE_CHAIN) after scan_in" $(SPARE_SCAN)/elsewhere.txt \
		&& grep "^FAIL 1 spare flops are on a chain .*$(SPARE_SECOND_FLOP)" $(SPARE_SCAN)/second.txt \
		&& ! grep "^FAIL .*$(SPARE_SPLICE_FLOP)" $(SPARE_SCAN)/second.txt \
		&& grep "^FAIL SE of $(SPARE_SPLICE_FLOP) does not come from scan_en" $(SPARE_SCAN)/tied.txt \
		|| { echo "scan spares chained self-test: a copy failed without its message"; exit 1; }
	@test "$$(grep -c '^FAIL' $(SPARE_SCAN)/unlisted.txt $(SPARE_SCAN)/elsewhere.txt $(SPARE_SCAN)/second.txt \
		$(SPARE_SCAN)/tied.txt | awk -F: '{ sum += $$2 } END { print sum }')" -eq 4 \
		|| { echo "scan spares chained self-test: a copy failed on more than its one fault"; exit 1; }

# The floorplan check on the spliced DEF: the listed spare passes the chain rule, and the unlisted one, or one
# listed at another place, fails it.
SPARE_FLOORPLAN := $(SPARE_WORK)/floorplan_selftest
floorplan-spares-chained-selftest: $(SPARE_SPLICE)/spliced.v $(RULES)
	@rm -rf $(SPARE_FLOORPLAN) && mkdir -p $(SPARE_FLOORPLAN)
	@for name in listed unlisted elsewhere; do \
		code=0; start=$$(date +%s); $(FLOORPLAN_CHECK) --placed $(SPARE_SPLICE)/spliced.def \
			--chain-report $(SPARE_SPLICE)/$$name.txt > $(SPARE_FLOORPLAN)/$$name.txt 2>&1 || code=$$?; \
		echo $$code > $(SPARE_FLOORPLAN)/$$name.status; \
		echo "floorplan check on $$name: exit $$code in $$(( $$(date +%s) - start )) s"; \
	done
	@test "$$(cat $(SPARE_FLOORPLAN)/listed.status)" -eq 0 && grep "^scan: " $(SPARE_FLOORPLAN)/listed.txt \
		&& grep -q "^scan: 92 spare flops, 91 on no chain, 1 on a chain: $(SPARE_SPLICE_FLOP)$$" $(SPARE_FLOORPLAN)/listed.txt \
		|| { echo "floorplan spares chained self-test: the listed spare did not pass"; exit 1; }
	@test "$$(cat $(SPARE_FLOORPLAN)/unlisted.status)" -eq 1 && test "$$(cat $(SPARE_FLOORPLAN)/elsewhere.status)" -eq 1 \
		&& grep "^FAIL scan: 1 spare flops are on a chain .*$(SPARE_SPLICE_FLOP)" $(SPARE_FLOORPLAN)/unlisted.txt \
		&& grep "^FAIL scan: $(SPARE_SPLICE_FLOP) is listed on chain $(SPARE_SPLICE_CHAIN) after scan_in" $(SPARE_FLOORPLAN)/elsewhere.txt \
		&& test "$$(grep -c '^FAIL' $(SPARE_FLOORPLAN)/unlisted.txt)" -eq 1 && test "$$(grep -c '^FAIL' $(SPARE_FLOORPLAN)/elsewhere.txt)" -eq 1 \
		|| { echo "floorplan spares chained self-test: a copy did not fail on its one fault"; exit 1; }

# The spare report of a metal-only change on copies of the placed layout (so that CI can run it): one NAND2
# input moved off its tie net must be listed as taken (and fail the release's own report, where no spare may
# be taken); every spare of one cluster taken must fail the reach over the clusters with a free cell.
SPARE_TAKEN := $(SPARE_WORK)/spare_taken_selftest
SPARE_CLUSTER_INPUTS := dff0/D dff1/D nand0/A nand1/A nand2/A nor0/A nor1/A nor2/A inv0/A inv1/A inv2/A aoi0/A1 aoi1/A1 \
	oai0/A1 oai1/A1 xor0/A xor1/A buf0/A
spare-report-taken-selftest: $(BUILD)/place.odb
	@rm -rf $(SPARE_TAKEN) && mkdir -p $(SPARE_TAKEN)
	python3 checks/spare_take.py $(SPARE_SELFTEST_DEF) $(SPARE_TAKEN)/taken.def --move $(SPARE_TAKE_CELL)/A=$(SPARE_TAKE_NET)
	python3 checks/spare_take.py $(SPARE_SELFTEST_DEF) $(SPARE_TAKEN)/emptied.def \
		$(foreach pin,$(SPARE_CLUSTER_INPUTS),--move $(SPARE_DROP)_$(pin)=$(SPARE_TAKE_NET))
	@for case in original:$(SPARE_SELFTEST_DEF) taken:$(SPARE_TAKEN)/taken.def emptied:$(SPARE_TAKEN)/emptied.def; do \
		name=$${case%%:*}; file=$${case#*:}; code=0; \
		$(SPARE_REPORT_COMMAND) --metal-change $$file > $(SPARE_TAKEN)/$$name.txt || code=$$?; echo $$code > $(SPARE_TAKEN)/$$name.status; \
		echo "spare report --metal-change on $$name: exit $$code"; \
	done
	@code=0; $(SPARE_REPORT_COMMAND) $(SPARE_TAKEN)/taken.def > $(SPARE_TAKEN)/taken_release.txt || code=$$?; \
		echo "spare report on taken: exit $$code"; test $$code -eq 1 \
		|| { echo "spare taken self-test: the release's report did not fail on a taken spare"; exit 1; }
	@test "$$(cat $(SPARE_TAKEN)/original.status)" -eq 0 && grep -qx "spare_taken 0" $(SPARE_TAKEN)/original.txt \
		|| { echo "spare taken self-test: the original does not pass with no spare taken"; exit 1; }
	@test "$$(cat $(SPARE_TAKEN)/taken.status)" -eq 0 && grep -qx "spare_taken 1" $(SPARE_TAKEN)/taken.txt \
		&& grep -E "^spare_c[0-9]+_r[0-9]+ +$(SPARE_TAKE_CELL) +NAND2x1 +A=$(SPARE_TAKE_NET) B=tie; Y open$$" $(SPARE_TAKEN)/taken.txt \
		|| { echo "spare taken self-test: $(SPARE_TAKE_CELL) is not listed as the one taken spare"; exit 1; }
	@grep "^FAIL input $(SPARE_TAKE_CELL)/A is on $(SPARE_TAKE_NET), not on its cluster's TIELO net" $(SPARE_TAKEN)/taken_release.txt
	@test "$$(cat $(SPARE_TAKEN)/emptied.status)" -eq 1 && grep "^FAIL free reach " $(SPARE_TAKEN)/emptied.txt \
		&& test "$$(grep -c '^FAIL' $(SPARE_TAKEN)/emptied.txt)" -eq 1 \
		|| { echo "spare taken self-test: taking every spare of $(SPARE_DROP) did not fail the free reach alone"; exit 1; }

# The scan shift simulation (its recipe is in tools/tools.mk) on the spliced netlist: it must pass with the
# chain table traced from that netlist, and fail on the spliced chain alone with the release's table (one flop
# short, inversion turned) and with the spare's scan input tied low.
SPARE_SHIFT := $(SPARE_WORK)/scan_shift
scan-shift-spliced-selftest: $(SPARE_SPLICE)/spliced.v
	@rm -rf $(SPARE_SHIFT) && mkdir -p $(SPARE_SHIFT)
	python3 checks/scan_chains.py $(SPARE_SPLICE)/spliced.v --report $(SPARE_SPLICE)/listed.txt -o $(SPARE_SHIFT)/chains.hex \
		--stubs $(SPARE_SHIFT)/physical.v > $(SPARE_SHIFT)/chains.txt
	python3 checks/scan_chains.py $(FINAL_NETLIST) --report $(REPORTS)/scan_chains.txt -o $(SPARE_SHIFT)/release.hex > /dev/null
	python3 checks/scan_break.py $(SPARE_SPLICE)/spliced.v $(SPARE_SHIFT)/broken.v --chain $(SPARE_SPLICE_CHAIN) \
		> $(SPARE_SHIFT)/broken.txt
	@cat $(SPARE_SHIFT)/broken.txt; grep -q "flop $$(( $(SPARE_SPLICE_POSITION) + 1 )) of .* ($(SPARE_SPLICE_FLOP))" \
		$(SPARE_SHIFT)/broken.txt || { echo "scan shift spliced self-test: the tied scan input is not the spare's"; exit 1; }
	$(call run_scan_shift,$(SPARE_SHIFT)/spliced,$(SPARE_SPLICE)/spliced.v,$(SPARE_SHIFT)/chains.hex,$(SPARE_SHIFT)/physical.v)
	$(call run_scan_shift,$(SPARE_SHIFT)/release_table,$(SPARE_SPLICE)/spliced.v,$(SPARE_SHIFT)/release.hex,$(SPARE_SHIFT)/physical.v)
	$(call run_scan_shift,$(SPARE_SHIFT)/broken,$(SPARE_SHIFT)/broken.v,$(SPARE_SHIFT)/chains.hex,$(SPARE_SHIFT)/physical.v)
	@grep "^SCAN chain $(SPARE_SPLICE_CHAIN) \|^SCAN PASS\|^SCAN FAIL" $(SPARE_SHIFT)/spliced/sim.log
	@test "$$(cat $(SPARE_SHIFT)/spliced/status)" -eq 0 && ! grep -q "SCAN FAIL" $(SPARE_SHIFT)/spliced/sim.log \
		&& grep -q "^SCAN PASS" $(SPARE_SHIFT)/spliced/sim.log \
		|| { echo "scan shift spliced self-test: the spliced netlist did not pass"; exit 1; }
	@for run in release_table broken; do \
		grep -m 2 "SCAN MISMATCH" $(SPARE_SHIFT)/$$run/sim.log; grep "SCAN FAIL" $(SPARE_SHIFT)/$$run/sim.log; \
		test "$$(cat $(SPARE_SHIFT)/$$run/status)" -ne 0 \
			&& test "$$(grep -c '^SCAN chain .* [1-9][0-9]* wrong$$' $(SPARE_SHIFT)/$$run/sim.log)" -eq 1 \
			&& grep -q '^SCAN chain $(SPARE_SPLICE_CHAIN) .* [1-9][0-9]* wrong$$' $(SPARE_SHIFT)/$$run/sim.log \
			|| { echo "scan shift spliced self-test: $$run did not fail on chain $(SPARE_SPLICE_CHAIN) alone"; exit 1; }; \
	done
