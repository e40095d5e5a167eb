# GDS LAYERS
# Rules of the layer comparison for a metal-only change, included by the Makefile. A release made in metal
# alone must leave every layer below M1 as the base release drew it; the report lists the masks to remake.
.PHONY: gds-layers gds-layers-selftest
GDS_LAYERS_BASE ?= build/flow/final.gds
GDS_LAYERS_CHANGED ?= build/metal/final.gds
GDS_LAYERS_REPORT := build/metal/checks/gds_layers.txt
GDS_LAYERS_WORK := build/metal/gds_layers_work
GDS_LAYERS := $(PYTHON_EXE) checks/gds_layers.py --lyp $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	--lyt $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --threads $(THREADS)

# gds_layers BASE CHANGED REPORT: the comparison into REPORT, printed, with the run time; its exit status is the recipe's.
define gds_layers
	@mkdir -p $(dir $(3))
	@start=$$(date +%s); $(GDS_LAYERS) --base $(1) --changed $(2) > $(3) 2>&1; code=$$?; \
		cat $(3); echo "gds layers run: exit $$code in $$(( $$(date +%s) - start )) s"; exit $$code
endef

gds-layers:
	$(call gds_layers,$(GDS_LAYERS_BASE),$(GDS_LAYERS_CHANGED),$(GDS_LAYERS_REPORT))

# A copy of the routed DEF with one spare cell moved east by one site (0.054 um, the asap7sc7p5t site), streamed
# by the same merge as the unmoved copy, must fail on a layer below M1 around that cell; the unmoved stream
# compared with itself must pass with no layer changed. It runs on the routed layout of the sources
# (GDS_LAYERS_SELFTEST_DEF), or on a metal-only change's with GDS_LAYERS_SELFTEST_DEF=build/metal/final.def.
GDS_LAYERS_SELFTEST_DEF ?= build/flow/final.def

gds-layers-selftest:
	@rm -rf $(GDS_LAYERS_WORK)/selftest && mkdir -p $(GDS_LAYERS_WORK)/selftest
	grep -A2 '^SITE asap7sc7p5t' $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef | grep -q 'SIZE 0.054 BY 0.270 ;'
	grep -q '^UNITS DISTANCE MICRONS 1000 ;' $(GDS_LAYERS_SELFTEST_DEF)
	awk '!moved && $$1 == "-" && $$2 ~ /^spare_c[0-9]+_r[0-9]+_/ && $$6 == "(" { \
		print $$2, $$7, $$8 > "$(GDS_LAYERS_WORK)/selftest/moved_cell.txt"; $$7 += 54; moved = 1 } \
		{ print } END { exit !moved }' $(GDS_LAYERS_SELFTEST_DEF) > $(GDS_LAYERS_WORK)/selftest/moved.def
	! cmp -s $(GDS_LAYERS_SELFTEST_DEF) $(GDS_LAYERS_WORK)/selftest/moved.def
	@echo "gds layers self-test: moved $$(cat $(GDS_LAYERS_WORK)/selftest/moved_cell.txt) (name, DEF x and y) by 54 DEF units east"
	$(call gds_merge,$(GDS_LAYERS_SELFTEST_DEF),$(GDS_LAYERS_WORK)/selftest/unmoved.gds,$(GDS_LAYERS_WORK)/selftest/unmoved_gds.log)
	$(call gds_merge,$(GDS_LAYERS_WORK)/selftest/moved.def,$(GDS_LAYERS_WORK)/selftest/moved.gds,$(GDS_LAYERS_WORK)/selftest/moved_gds.log)
# Unmoved against itself
	@start=$$(date +%s); $(GDS_LAYERS) --base $(GDS_LAYERS_WORK)/selftest/unmoved.gds \
		--changed $(GDS_LAYERS_WORK)/selftest/unmoved.gds > $(GDS_LAYERS_WORK)/selftest/same.txt 2>&1; code=$$?; \
		echo "gds layers self-test: unmoved against itself, exit $$code in $$(( $$(date +%s) - start )) s"; \
		test $$code -eq 0 || { cat $(GDS_LAYERS_WORK)/selftest/same.txt; exit 1; }
	@tail -n 1 $(GDS_LAYERS_WORK)/selftest/same.txt | grep -E "^gds layers: PASS no layer below M1 differs; 0 of [0-9]+ layers changed$$" \
		|| { echo "gds layers self-test: the unmoved layout against itself changed a layer"; exit 1; }
# Moved against unmoved
	@start=$$(date +%s); $(GDS_LAYERS) --base $(GDS_LAYERS_WORK)/selftest/unmoved.gds \
		--changed $(GDS_LAYERS_WORK)/selftest/moved.gds > $(GDS_LAYERS_WORK)/selftest/moved.txt 2>&1; code=$$?; \
		echo "gds layers self-test: moved against unmoved, exit $$code in $$(( $$(date +%s) - start )) s"; \
		test $$code -eq 1 || { cat $(GDS_LAYERS_WORK)/selftest/moved.txt; exit 1; }
	@tail -n 1 $(GDS_LAYERS_WORK)/selftest/moved.txt | grep -E "^gds layers: FAIL (a layer|[0-9]+ layers) below M1 differs?: " \
		|| { echo "gds layers self-test: no FAIL line names a layer below M1"; exit 1; }
# Every front-end difference within 5 um of the moved cell
	@read name x y < $(GDS_LAYERS_WORK)/selftest/moved_cell.txt; \
		awk -v x=$$x -v y=$$y '/^[0-9]+\/[0-9]+ / && / front-end / && /\(/ { found++; split($$0, box, /[(;,)]/); \
			if (box[2] < x / 1000 - 5 || box[4] > x / 1000 + 5 || box[3] < y / 1000 - 5 || box[5] > y / 1000 + 5) far++ } \
			END { exit !(found > 0 && !far) }' $(GDS_LAYERS_WORK)/selftest/moved.txt \
		|| { echo "gds layers self-test: no front-end difference, or one away from the moved cell"; exit 1; }
	@grep -E "^M1 differs:" $(GDS_LAYERS_WORK)/selftest/moved.txt
