# Joliet-XP build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

BUILD ?= build
include tools/tools.mk
include scripts/checks.mk
include model/murphi/model.mk

OPENROAD ?= openroad
SIGNOFF ?= signoff

# Layout flow
FLOW := $(BUILD)/flow
NETLIST := $(BUILD)/synth/joliet_xp.v
FLOW_SDC := constraints/func.sdc
FLOW_COMMON := flow/settings.tcl flow/load.tcl flow/utilization.tcl
MESH_BUDGETS := 425 515

export FLOW_BUILD := $(FLOW)
export FLOW_NETLIST := $(NETLIST)
export FLOW_SDC

# Run one stage of the flow, keeping its log and printing its summary lines
# $(call run_stage,SCRIPT,LOG_SUFFIX,ENVIRONMENT,FOLDER), the folder by default $(FLOW)
define run_stage
	@mkdir -p $(or $(4),$(FLOW))/logs
	@echo "flow: $(1) started"
	@start=$$(date +%s); \
	log=$(or $(4),$(FLOW))/logs/$(1)$(2).log; \
	$(3) $(PNR) -exit flow/$(1).tcl > $$log 2>&1 \
		|| { tail -n 40 $$log; echo "flow: $(1) failed, log in $$log"; exit 1; }; \
	grep -E '^(floorplan|pins|utilization|power grid|scan|repair|timing|check|constraints|flow checks|clock tree|clock power|route|fill|final|eco|spares|metal eco)' $$log || true; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$(1)$(2) $$seconds s" >> $(or $(4),$(FLOW))/logs/times.txt; \
	echo "flow: $(1)$(2) done in $$seconds s"
endef

.PHONY: synth floorplan pdn place spares ci-flow check-floorplan check-floorplan-wrong picture early clean-flow \
	ci bench early-ci check-floorplan-ci check-floorplan-wrong-ci signoff-sources place-ci \
	cts global-route detail-route final gds routed-picture layout signoff-layout signoff signoff-1.3 readme-picture views \
	eco signoff-eco eco-checks strobe-source strobe-bench metal-eco metal-eco-wrong strobe-views strobe-eco-checks \
	strobe-own-checks strobe-handoff handoff handoff-wrong hold-report clock-stages clock-power

synth: $(NETLIST)

$(FLOW)/1_floorplan.odb: $(NETLIST) $(FLOW_SDC) flow/floorplan.tcl $(FLOW_COMMON)
	$(call run_stage,floorplan)

$(FLOW)/2_pdn.odb: $(FLOW)/1_floorplan.odb flow/pdn.tcl $(FLOW_COMMON)
	$(call run_stage,pdn)

$(FLOW)/3_scan_swap.odb: $(FLOW)/2_pdn.odb flow/scan_swap.tcl $(FLOW_COMMON)
	$(call run_stage,scan_swap)

$(FLOW)/4_global_place.odb: $(FLOW)/3_scan_swap.odb flow/global_place.tcl $(FLOW_COMMON)
	$(call run_stage,global_place)

$(FLOW)/5_scan_stitch.odb: $(FLOW)/4_global_place.odb flow/scan_stitch.tcl flow/clock_trace.tcl $(FLOW_COMMON)
	$(call run_stage,scan_stitch)

$(FLOW)/6_place.odb: $(FLOW)/5_scan_stitch.odb flow/detail_place.tcl $(FLOW_COMMON)
	$(call run_stage,detail_place)

$(FLOW)/6_place.def: $(FLOW)/6_place.odb

$(FLOW)/reports/timing_%.rpt: $(FLOW)/6_place.odb flow/report_timing.tcl $(FLOW_SDC) $(FLOW_COMMON)
	$(call run_stage,report_timing,_$*,MESH_BUDGET_PS=$*)

# Clock tree, routing and the final views
LATE_COMMON := $(FLOW_COMMON) flow/corners.tcl tools/hooks/repair.tcl $(FLOW_SDC)

# Spare cells, placed and fixed before the clock tree
$(FLOW)/6_spares.odb $(FLOW)/6_spares.def &: $(FLOW)/6_place.odb flow/spares.tcl $(FLOW_COMMON)
	$(call run_stage,spares)

spares: $(FLOW)/6_spares.odb

$(FLOW)/7_cts.odb: $(FLOW)/6_spares.odb flow/clock_tree.tcl tools/hooks/clock_tree.tcl tools/hooks/trunks.tcl $(LATE_COMMON)
	$(call run_stage,clock_tree)

$(FLOW)/8_route.odb: $(FLOW)/7_cts.odb flow/global_route.tcl $(LATE_COMMON)
	$(call run_stage,global_route)

$(FLOW)/9_detail_route.odb $(FLOW)/9_detail_route.def &: $(FLOW)/8_route.odb flow/detail_route.tcl $(LATE_COMMON)
	$(call run_stage,detail_route)

# Parasitics of the routed block, extracted as sign-off does, for its hold repair,
# and again after the trim of its hold cells for the repair that follows it
define extract_stage
	@echo "flow: extract of $< started"
	@EXTRACT_DEF=$< EXTRACT_SPEF=$@ FLOW_BUILD=$* $(OPENROAD) -no_splash -exit flow/extract.tcl > $*/logs/extract_$(1).log 2>&1 \
		|| { tail -n 20 $*/logs/extract_$(1).log; echo "flow: extract failed, log in $*/logs/extract_$(1).log"; exit 1; }
	@grep '^extract' $*/logs/extract_$(1).log
endef

%/9_detail_route.spef: %/9_detail_route.def %/9_detail_route.odb flow/extract.tcl $(FLOW_COMMON)
	$(call extract_stage,routed)

%/9_route_hold.spef: %/9_route_hold.def %/9_route_hold.odb flow/extract.tcl $(FLOW_COMMON)
	$(call extract_stage,route_hold)

%/9_route_mend.spef: %/9_route_mend.def %/9_route_mend.odb flow/extract.tcl $(FLOW_COMMON)
	$(call extract_stage,route_mend)

$(FLOW)/9_route_hold.odb $(FLOW)/9_route_hold.def &: $(FLOW)/9_detail_route.odb $(FLOW)/9_detail_route.spef \
		flow/route_hold.tcl $(LATE_COMMON)
	$(call run_stage,route_hold)

$(FLOW)/9_route_mend.odb $(FLOW)/9_route_mend.def &: $(FLOW)/9_route_hold.odb $(FLOW)/9_route_hold.spef \
		flow/route_mend.tcl $(LATE_COMMON)
	$(call run_stage,route_mend)

$(FLOW)/9_route_fix.odb: $(FLOW)/9_route_mend.odb $(FLOW)/9_route_mend.spef flow/route_fix.tcl $(LATE_COMMON)
	$(call run_stage,route_fix)

$(FLOW)/10_final.odb $(FLOW)/final.def $(FLOW)/final.v $(FLOW)/final.spef &: \
		$(FLOW)/9_route_fix.odb flow/final.tcl $(LATE_COMMON)
	$(call run_stage,final)

# Stream the cells' layouts into the routed design
# The staging macros have no layout and stay empty.
GDS_ALLOW_EMPTY := fakeregfile_.*

%/final.gds: %/final.def flow/merge_gds.py
	@mkdir -p $*/logs
	@echo "flow: gds of $* started"
	@start=$$(date +%s); \
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd def_file=$< -rd gds_file=$@ -r flow/merge_gds.py \
		> $*/logs/gds.log 2>&1 || { tail -n 20 $*/logs/gds.log; exit 1; }; \
	grep -E '^gds' $*/logs/gds.log || true; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "gds $$seconds s" >> $*/logs/times.txt; \
	echo "flow: gds of $* done in $$seconds s"

$(FLOW)/joliet_xp_routed.png: $(FLOW)/final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_ROUTES=1 QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl > $(FLOW)/logs/routed_picture.log 2>&1

cts: $(FLOW)/7_cts.odb

global-route: $(FLOW)/8_route.odb

detail-route: $(FLOW)/9_detail_route.odb

final: $(FLOW)/10_final.odb

gds: $(FLOW)/final.gds

routed-picture: $(FLOW)/joliet_xp_routed.png

layout: $(FLOW)/final.gds $(FLOW)/joliet_xp_routed.png

# Timing, clocks and layout of the routed block, without the long checks
signoff-layout: $(FLOW)/final.def $(FLOW)/final.gds
	$(SIGNOFF) run signoff/joliet_xp.toml --only slack,electrical,clocks,placement,routing --out $(BUILD)/signoff/backend -j 4

floorplan: $(FLOW)/1_floorplan.odb

pdn: $(FLOW)/2_pdn.odb

place: $(foreach budget,$(MESH_BUDGETS),$(FLOW)/reports/timing_$(budget).rpt)

# Checks of the flow through global placement
$(FLOW)/ci_checks.ok: $(FLOW)/5_scan_stitch.odb flow/ci_checks.tcl $(FLOW_COMMON)
	$(call run_stage,ci_checks)
	@touch $@

ci-flow: $(FLOW)/ci_checks.ok

$(FLOW)/5_scan_stitch.def: $(FLOW)/5_scan_stitch.odb

# Floorplan and scan targets on the placed block
FLOW_CHECK_DEF ?= $(FLOW)/6_place.def

check-floorplan: $(FLOW_CHECK_DEF) scripts/check_floorplan.tcl
	@echo "check-floorplan: $<"
	@CHECK_DEF=$< $(PNR) -exit scripts/check_floorplan.tcl 2>&1 | grep -vE '^(read |\[INFO ODB)'

# The check must fail on settings that break the targets
check-floorplan-wrong: $(FLOW_CHECK_DEF) scripts/check_floorplan.tcl tests/cases/floorplan_wrong_settings.tcl
	@echo "check-floorplan-wrong: expecting failures from tests/cases/floorplan_wrong_settings.tcl"
	@mkdir -p $(FLOW)/logs
	@if CHECK_DEF=$< FLOW_SETTINGS=tests/cases/floorplan_wrong_settings.tcl \
		$(PNR) -exit scripts/check_floorplan.tcl > $(FLOW)/logs/check_floorplan_wrong.log 2>&1; then \
		echo "check-floorplan-wrong: the check passed wrong settings"; exit 1; fi
	@grep -E '^check ' $(FLOW)/logs/check_floorplan_wrong.log
	@for name in settings-orientation settings-layers settings-chains; do \
		grep -q "^check $$name: FAIL" $(FLOW)/logs/check_floorplan_wrong.log \
			|| { echo "check-floorplan-wrong: $$name did not fail"; exit 1; }; \
	done
	@echo "check-floorplan-wrong: the check failed as expected"

# Placed layout picture
$(FLOW)/joliet_xp_placed.png: $(FLOW)/6_place.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl > $(FLOW)/logs/picture.log 2>&1

picture: $(FLOW)/joliet_xp_placed.png

# Constraints and taps of the placed block
early: $(FLOW)/6_place.def
	$(SIGNOFF) run signoff/joliet_xp.toml --early $<

clean-flow:
	rm -rf $(FLOW)

# Landing checks: the test command of the README
ci:
	bash scripts/ci.sh

# Testbench on the RTL
bench:
	bash tb/run_bench.sh

# The same bench with the stop built at DEPTH 3, in build/tb_depth3
.PHONY: bench-depth3
bench-depth3:
	BENCH_DEPTH=3 bash tb/run_bench.sh

# Run the bench from non-zero start states, in build/tb_start
# Every register, memory and uninitialised variable starts at one, then at
# random values from two seeds, so only the reset sets what the runs see.
BENCH_STARTS ?= ones random:1 random:2

.PHONY: bench-start bench-start-wrong
bench-start:
	BENCH_START="$(BENCH_STARTS)" bash tb/run_bench.sh

# Show those runs failing on a lost reset that the bench from zero passes
# The patch takes the AXI front end's request register out of its reset.
START_WRONG := $(BUILD)/bench_start_wrong
START_WRONG_PATCH := tests/cases/lost_reset_axi_request.patch

bench-start-wrong:
	@rm -rf $(START_WRONG) && mkdir -p $(START_WRONG) && cp -r rtl tb model $(START_WRONG)/
	@patch -p1 --forward --no-backup-if-mismatch -d $(START_WRONG) < $(START_WRONG_PATCH) \
		|| { echo "bench-start-wrong: $(START_WRONG_PATCH) does not apply"; echo "bench-start-wrong: FAIL"; exit 1; }
	@echo "bench-start-wrong: the RTL with $(START_WRONG_PATCH), from ones"
	@set -o pipefail; if BENCH_START=ones bash $(START_WRONG)/tb/run_bench.sh | tee $(START_WRONG)/check.log; then \
		echo "bench-start-wrong: every run passed a lost reset"; echo "bench-start-wrong: FAIL"; exit 1; fi
	@grep -q '^FAIL .*AXI .* not taken' $(START_WRONG)/check.log \
		|| { echo "bench-start-wrong: no run failed on the AXI port"; echo "bench-start-wrong: FAIL"; exit 1; }
	@echo "bench-start-wrong: PASS, $$(grep -c '^FAIL' $(START_WRONG)/check.log) runs failed, the AXI port stopped taking transfers"

# Take each reset assignment of the RTL out in turn and run the bench from
# each start, outside CI (about 6 minutes)
.PHONY: lost-reset-probe
lost-reset-probe:
	python3 scripts/lost_reset_probe.py --work $(BUILD)/lost_reset_probe --jobs 3

# Sign-off of the sources, the bench and its mutants
signoff-sources:
	$(SIGNOFF) run signoff/joliet_xp.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/sources

# The same checks on the placed design that CI builds
# CI's flow runs through detailed placement, because the keep-out and
# utilization targets hold only for legal placement.
early-ci: $(FLOW)/6_place.def
	$(SIGNOFF) run signoff/joliet_xp.toml --early $< --out $(BUILD)/signoff/early

check-floorplan-ci: $(FLOW)/6_place.def scripts/check_floorplan.tcl
	@$(MAKE) --no-print-directory check-floorplan FLOW_CHECK_DEF=$<

check-floorplan-wrong-ci: $(FLOW)/6_place.def scripts/check_floorplan.tcl
	@$(MAKE) --no-print-directory check-floorplan-wrong FLOW_CHECK_DEF=$<

# Full sign-off of the release 1.3 layouts, the project's own checks and the hand-off folders
# Run it from a clean checkout: make rebuilds every stage from the RTL first.
# The release bars leave nothing open. Every step runs even if one fails.
# make signoff, further down, builds these layouts too and signs off release 1.4.
SIGNOFF_FLAGS ?= --release -j 8

signoff-1.3: $(FLOW)/final.def $(FLOW)/final.gds views eco
	@failed=""; \
	$(SIGNOFF) run signoff/joliet_xp.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/joliet_xp || failed="$$failed base"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	$(SIGNOFF) run signoff/joliet_xp_eco.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/joliet_xp_eco || failed="$$failed eco"; \
	$(MAKE) --no-print-directory eco-checks || failed="$$failed eco-checks"; \
	$(MAKE) --no-print-directory handoff || failed="$$failed handoff"; \
	echo "signoff: failed:$${failed:- none}"; \
	[ -z "$$failed" ]

# Small picture of the routed block for the README, without wires, taps and fill
doc/joliet_xp.png: $(FLOW)/final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit flow/picture.tcl > $(FLOW)/logs/readme_picture.log 2>&1

readme-picture: doc/joliet_xp.png

# Placement for CI, without the timing reports
place-ci: $(FLOW)/6_place.def

# Hand-off timing views, one corner a session, and the abstract
VIEW_CORNERS := SS TT FF

# Parasitics for the views, extracted from the routed DEF by OpenROAD
# The layout tool's own extraction gave 6% more capacitance on a port net than
# sign-off's, so the views and the hand-off take the same extractor as sign-off.
%/views/joliet_xp.spef: %/final.def %/final.v flow/extract.tcl $(FLOW_COMMON)
	@mkdir -p $(@D) $*/logs
	@echo "flow: extract of $* started"
	@FLOW_BUILD=$* FLOW_NETLIST=$*/final.v $(OPENROAD) -no_splash -exit flow/extract.tcl > $*/logs/extract.log 2>&1 \
		|| { tail -n 20 $*/logs/extract.log; echo "flow: extract failed, log in $*/logs/extract.log"; exit 1; }
	@grep '^extract' $*/logs/extract.log

$(FLOW)/views/joliet_xp_%.lib: $(FLOW)/10_final.odb $(FLOW)/views/joliet_xp.spef flow/views.tcl $(FLOW_SDC) $(LATE_COMMON)
	$(call run_stage,views,_$*,VIEW_CORNER=$(shell echo $* | tr a-z A-Z))

# Pin order and scan chains of a routed layout
# The ECO leaves the chains as stitched, so both layouts are traced against the base's stitch report.
%/views/joliet_xp_pins.txt: %/final.def scripts/views.py
	@mkdir -p $(@D)
	python3 scripts/views.py pin-order $< $@ --label "the layout in $*"

%/views/joliet_xp_scan.txt: %/final.v $(FLOW)/reports/scan_chains.rpt scripts/views.py
	@mkdir -p $(@D)
	python3 scripts/views.py scan-chains $< $(FLOW)/reports/scan_chains.rpt $@ --label "the layout in $*"

VIEW_FILES := $(foreach corner,ss tt ff,views/joliet_xp_$(corner).lib) views/joliet_xp.spef \
	views/joliet_xp_pins.txt views/joliet_xp_scan.txt

views: $(addprefix $(FLOW)/,$(VIEW_FILES))

# Late ECO on the routed block: device port 1 to the north edge, mesh budgets at 515 ps
# The stages run in their own folder and keep their logs there.
ECO := $(BUILD)/eco
ECO_BUDGET_PS := 515

$(ECO)/9_detail_route.odb $(ECO)/9_detail_route.def &: $(FLOW)/10_final.odb flow/eco.tcl $(LATE_COMMON)
	@mkdir -p $(ECO)/logs
	$(call run_stage,eco,,FLOW_BUILD=$(ECO) ECO_BASE=$(FLOW)/10_final.odb,$(ECO))

$(ECO)/9_route_hold.odb $(ECO)/9_route_hold.def &: $(ECO)/9_detail_route.odb $(ECO)/9_detail_route.spef \
		flow/route_hold.tcl $(LATE_COMMON)
	$(call run_stage,route_hold,,FLOW_BUILD=$(ECO) MESH_BUDGET_PS=$(ECO_BUDGET_PS),$(ECO))

$(ECO)/9_route_mend.odb $(ECO)/9_route_mend.def &: $(ECO)/9_route_hold.odb $(ECO)/9_route_hold.spef \
		flow/route_mend.tcl $(LATE_COMMON)
	$(call run_stage,route_mend,,FLOW_BUILD=$(ECO) MESH_BUDGET_PS=$(ECO_BUDGET_PS),$(ECO))

$(ECO)/9_route_fix.odb: $(ECO)/9_route_mend.odb $(ECO)/9_route_mend.spef flow/route_fix.tcl $(LATE_COMMON)
	$(call run_stage,route_fix,,FLOW_BUILD=$(ECO) MESH_BUDGET_PS=$(ECO_BUDGET_PS),$(ECO))

$(ECO)/10_final.odb $(ECO)/final.def $(ECO)/final.v $(ECO)/final.spef &: \
		$(ECO)/9_route_fix.odb flow/final.tcl $(LATE_COMMON)
	$(call run_stage,final,,FLOW_BUILD=$(ECO),$(ECO))

$(ECO)/views/joliet_xp_%.lib: $(ECO)/10_final.odb $(ECO)/views/joliet_xp.spef flow/views.tcl $(LATE_COMMON)
	$(call run_stage,views,_$*,FLOW_BUILD=$(ECO) MESH_BUDGET_PS=$(ECO_BUDGET_PS) VIEW_CORNER=$(shell echo $* | tr a-z A-Z),$(ECO))

$(ECO)/joliet_xp_routed.png: $(ECO)/final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_ROUTES=1 QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl > $(ECO)/logs/routed_picture.log 2>&1

eco: $(ECO)/final.gds $(ECO)/joliet_xp_routed.png $(addprefix $(ECO)/,$(VIEW_FILES))

# Release 1.4: the write-strobe change, a patch applied to a copy of the sources
# rtl/ and tb/ stay as release 1.3 has them, so that make rebuilds its layouts.
STROBE := $(BUILD)/strobe
STROBE_PATCHES := eco/write_strobe_rtl.patch $(wildcard eco/write_strobe_bench.patch)

$(STROBE)/design.json: design.json $(wildcard rtl/*.sv tb/* model/*.sv model/*.v) $(STROBE_PATCHES) scripts/eco_source.py
	@rm -rf $(STROBE)/rtl $(STROBE)/tb $(STROBE)/model
	@mkdir -p $(STROBE)
	@cp -r rtl tb model $(STROBE)/
	@cp design.json $@
	@for patch in $(STROBE_PATCHES); do \
		echo "eco: applying $$patch"; \
		patch -p1 --no-backup-if-mismatch -d $(STROBE) < $$patch || exit 1; \
	done
	@python3 scripts/eco_source.py $@ $(STROBE)

strobe-source: $(STROBE)/design.json

# Testbench of release 1.4 on its RTL
strobe-bench: $(STROBE)/design.json
	bash $(STROBE)/tb/run_bench.sh

# Release 1.4: the same change as a metal-only ECO on each routed 1.3 layout,
# built from spare cells, with the change list of each
METAL_BASE := $(STROBE)/base
TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
METAL_ECO := $(STROBE)/eco

$(METAL_BASE)/10_final.odb $(METAL_BASE)/final.def $(METAL_BASE)/final.v &: $(FLOW)/10_final.odb \
		flow/metal_eco.tcl $(LATE_COMMON)
	@mkdir -p $(METAL_BASE)/logs
	$(call run_stage,metal_eco,,FLOW_BUILD=$(METAL_BASE) METAL_ECO_BASE=$(FLOW)/10_final.odb,$(METAL_BASE))

$(METAL_ECO)/10_final.odb $(METAL_ECO)/final.def $(METAL_ECO)/final.v &: $(ECO)/10_final.odb \
		flow/metal_eco.tcl $(LATE_COMMON)
	@mkdir -p $(METAL_ECO)/logs
	$(call run_stage,metal_eco,,FLOW_BUILD=$(METAL_ECO) METAL_ECO_BASE=$(ECO)/10_final.odb MESH_BUDGET_PS=$(ECO_BUDGET_PS),$(METAL_ECO))

# Keep the 1.4 GDS files, which make would take for intermediate files of the change lists
.SECONDARY: $(METAL_BASE)/final.gds $(METAL_ECO)/final.gds

# The change list from the two DEFs, and the GDS layers that differ, from the two GDS files
%/reports/metal_changes.txt: %/final.def %/final.gds scripts/metal_changes.py scripts/gds_layers.py
	@python3 scripts/metal_changes.py --before $(if $(findstring $(METAL_ECO),$*),$(ECO),$(FLOW)) --after $* \
		--spares $*/reports/metal_eco_spares.txt --tech-lef $(TECH_LEF) --output $@.tmp
	@klayout -zz -rd before=$(if $(findstring $(METAL_ECO),$*),$(ECO),$(FLOW))/final.gds -rd after=$*/final.gds \
		-r scripts/gds_layers.py > $*/reports/gds_layers.txt 2>&1 || { cat $*/reports/gds_layers.txt; exit 1; }
	@grep -E 'layers differ|differs in' $*/reports/gds_layers.txt
	@{ cat $@.tmp; echo; echo "GDS layers that differ, from the two GDS files (scripts/gds_layers.py)"; \
		sed -n 's/^gds layers: /  /p' $*/reports/gds_layers.txt | tail -n +2; } > $@
	@rm -f $@.tmp

# Each change list also reads the layout it was made on
$(METAL_BASE)/reports/metal_changes.txt: $(FLOW)/final.def $(FLOW)/final.gds
$(METAL_ECO)/reports/metal_changes.txt: $(ECO)/final.def $(ECO)/final.gds

metal-eco: $(METAL_BASE)/reports/metal_changes.txt $(METAL_ECO)/reports/metal_changes.txt
	@python3 scripts/metal_changes.py --same-spares $(METAL_BASE)/reports/metal_eco_spares.txt \
		$(METAL_ECO)/reports/metal_eco_spares.txt

# The change list must fail on a layout whose cells moved (the port ECO against
# the base), and on two layouts that used different spares
metal-eco-wrong: metal-eco
	@mkdir -p $(CHECKS)/metal_eco_wrong
	@set -o pipefail; if python3 scripts/metal_changes.py --before $(FLOW) --after $(ECO) \
		--spares $(METAL_BASE)/reports/metal_eco_spares.txt --tech-lef $(TECH_LEF) \
		--output $(CHECKS)/metal_eco_wrong/changes.txt > $(CHECKS)/metal_eco_wrong/changes.log; then \
		echo "metal-eco-wrong: the change list passed a layout with moved cells"; echo "metal-eco-wrong: FAIL"; exit 1; fi
	@grep 'metal changes: FAIL' $(CHECKS)/metal_eco_wrong/changes.log
	@sed '2s/spare_[a-z0-9_]*/spare_grid5_2_nand2_0/' $(METAL_ECO)/reports/metal_eco_spares.txt \
		> $(CHECKS)/metal_eco_wrong/spares.txt
	@if python3 scripts/metal_changes.py --same-spares $(METAL_BASE)/reports/metal_eco_spares.txt \
		$(CHECKS)/metal_eco_wrong/spares.txt > $(CHECKS)/metal_eco_wrong/spares.log; then \
		echo "metal-eco-wrong: the spares check passed two lists that differ"; echo "metal-eco-wrong: FAIL"; exit 1; fi
	@head -n 1 $(CHECKS)/metal_eco_wrong/spares.log
	@echo "metal-eco-wrong: PASS, both checks failed on the wrong inputs"

$(METAL_BASE)/views/joliet_xp_%.lib: $(METAL_BASE)/10_final.odb $(METAL_BASE)/views/joliet_xp.spef flow/views.tcl $(LATE_COMMON)
	$(call run_stage,views,_$*,FLOW_BUILD=$(METAL_BASE) VIEW_CORNER=$(shell echo $* | tr a-z A-Z),$(METAL_BASE))

$(METAL_ECO)/views/joliet_xp_%.lib: $(METAL_ECO)/10_final.odb $(METAL_ECO)/views/joliet_xp.spef flow/views.tcl $(LATE_COMMON)
	$(call run_stage,views,_$*,FLOW_BUILD=$(METAL_ECO) MESH_BUDGET_PS=$(ECO_BUDGET_PS) VIEW_CORNER=$(shell echo $* | tr a-z A-Z),$(METAL_ECO))

strobe-views: $(addprefix $(METAL_BASE)/,$(VIEW_FILES)) $(addprefix $(METAL_ECO)/,$(VIEW_FILES))

# Port ECO rules on the 1.4 pair (pin order and changed cells), and the change
# lists' checks on wrong inputs
strobe-eco-checks: strobe-views
	@failed=""; \
	$(MAKE) --no-print-directory eco-checks ECO_BASE_DEF=$(METAL_BASE)/final.def ECO_DEF=$(METAL_ECO)/final.def \
		ECO_BASE_PINS=$(METAL_BASE)/views/joliet_xp_pins.txt ECO_PINS=$(METAL_ECO)/views/joliet_xp_pins.txt \
		ECO_NETLIST=$(METAL_ECO)/final.v \
		|| failed="$$failed eco-checks"; \
	$(MAKE) --no-print-directory metal-eco-wrong || failed="$$failed metal-eco-wrong"; \
	echo "strobe-eco-checks: failed:$${failed:- none}"; \
	[ -z "$$failed" ]

# Own checks on the 1.4 base, whose tree and chains are those of 1.3
strobe-own-checks: strobe-views
	@$(MAKE) --no-print-directory own-checks FINAL_DB=$(METAL_BASE)/10_final.odb \
		FINAL_SPEF=$(METAL_BASE)/views/joliet_xp.spef FINAL_NETLIST=$(METAL_BASE)/final.v

# Hand-off folders of the 1.4 layouts, with their change lists
strobe-handoff: strobe-views metal-eco
	@failed=""; \
	HANDOFF_METAL_CHANGES=$(METAL_BASE)/reports/metal_changes.txt bash scripts/handoff.sh "1.4 base" $(METAL_BASE) 425 \
		$(BUILD)/signoff/joliet_xp_strobe $(HANDOFF)/strobe_base || failed="$$failed base"; \
	HANDOFF_METAL_CHANGES=$(METAL_ECO)/reports/metal_changes.txt bash scripts/handoff.sh "1.4 ECO" $(METAL_ECO) \
		$(ECO_BUDGET_PS) $(BUILD)/signoff/joliet_xp_strobe_eco $(HANDOFF)/strobe_eco $(METAL_BASE)/final.def \
		|| failed="$$failed eco"; \
	echo "strobe-handoff: failed:$${failed:- none}"; \
	[ -z "$$failed" ]

# Full sign-off of release 1.4: both 1.3 layouts, then their metal-only ECOs,
# signed off with the own checks, the port ECO's rules and the hand-off folders
# The three sign-off runs go side by side, each with its own log, because each
# spends most of its time in one single-threaded timing audit.
SIGNOFF_SIDE_FLAGS ?= --release -j 4
STROBE_CONFIGS := joliet_xp_strobe joliet_xp_strobe_eco joliet_xp_strobe_port

signoff: $(FLOW)/final.gds $(ECO)/final.gds $(STROBE)/synth/joliet_xp.v metal-eco strobe-views
	@mkdir -p $(BUILD)/signoff
	@failed=""; pids=""; \
	for config in $(STROBE_CONFIGS); do \
		$(SIGNOFF) run signoff/$$config.toml $(SIGNOFF_SIDE_FLAGS) --out $(BUILD)/signoff/$$config \
			> $(BUILD)/signoff/$$config.log 2>&1 & pids="$$pids $$!"; \
	done; \
	$(MAKE) --no-print-directory strobe-own-checks || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory strobe-eco-checks || failed="$$failed eco-checks"; \
	set -- $$pids; \
	for config in $(STROBE_CONFIGS); do \
		wait $$1 || failed="$$failed $$config"; shift; \
		cat $(BUILD)/signoff/$$config.log; \
	done; \
	$(MAKE) --no-print-directory strobe-handoff || failed="$$failed handoff"; \
	echo "signoff: failed:$${failed:- none}"; \
	[ -z "$$failed" ]

# Hold report of a routed layout: hold cells by unit and slot, port registers'
# clock arrival and hold slack, and the clk tree's levels
%/reports/hold_ports.rpt: %/10_final.odb %/views/joliet_xp.spef flow/hold_report.tcl $(LATE_COMMON)
	$(call run_stage,hold_report,,FLOW_BUILD=$*,$*)

hold-report: $(FLOW)/reports/hold_ports.rpt $(ECO)/reports/hold_ports.rpt

# Clock report of the routed base, and of its tree on placement parasitics
$(FLOW)/reports/clock_stages_10_final.rpt: $(FLOW)/10_final.odb $(FLOW)/views/joliet_xp.spef flow/clock_stages.tcl $(LATE_COMMON)
	$(call run_stage,clock_stages)

$(FLOW)/reports/clock_stages_7_cts.rpt: $(FLOW)/7_cts.odb flow/clock_stages.tcl $(LATE_COMMON)
	$(call run_stage,clock_stages,_7_cts,CLOCK_STAGE=7_cts)

clock-stages: $(FLOW)/reports/clock_stages_10_final.rpt $(FLOW)/reports/clock_stages_7_cts.rpt

# Clock network power at TT of the routed base, and of its tree on placement
# parasitics, on the workload activity of the last base sign-off
CLOCK_POWER_ACTIVITY ?= $(BUILD)/signoff/joliet_xp/activity/activity.tcl

$(FLOW)/reports/clock_power_10_final.rpt: $(FLOW)/10_final.odb $(FLOW)/views/joliet_xp.spef flow/clock_power.tcl $(LATE_COMMON)
	$(call run_stage,clock_power,,CLOCK_POWER_ACTIVITY=$(CLOCK_POWER_ACTIVITY))

$(FLOW)/reports/clock_power_7_cts.rpt: $(FLOW)/7_cts.odb flow/clock_power.tcl $(LATE_COMMON)
	$(call run_stage,clock_power,_7_cts,CLOCK_STAGE=7_cts CLOCK_POWER_ACTIVITY=$(CLOCK_POWER_ACTIVITY))

clock-power: $(FLOW)/reports/clock_power_10_final.rpt $(FLOW)/reports/clock_power_7_cts.rpt

# Sign-off of the ECO alone, then its own checks
signoff-eco: eco
	$(SIGNOFF) run signoff/joliet_xp_eco.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/joliet_xp_eco
	$(MAKE) --no-print-directory eco-checks

# Hand-off folders of both layouts, with stand-alone SDCs read back against sign-off
# Run it after both sign-offs, whose reports give the figures to compare.
HANDOFF := $(BUILD)/handoff
STA ?= sta
export PNR STA

handoff: views eco
	@failed=""; \
	bash scripts/handoff.sh base $(FLOW) 425 $(BUILD)/signoff/joliet_xp $(HANDOFF)/base || failed="$$failed base"; \
	bash scripts/handoff.sh ECO $(ECO) $(ECO_BUDGET_PS) $(BUILD)/signoff/joliet_xp_eco $(HANDOFF)/eco \
		$(FLOW)/final.def || failed="$$failed eco"; \
	$(MAKE) --no-print-directory handoff-wrong || failed="$$failed handoff-wrong"; \
	echo "handoff: failed:$${failed:- none}"; \
	[ -z "$$failed" ]

# Read back a base SDC with a clk period of 1000 ps, and one that names a port the block lacks
handoff-wrong:
	@for case in period port; do \
		folder=$(HANDOFF)/wrong_$$case; rm -rf $$folder $$folder.logs; cp -r $(HANDOFF)/base $$folder; \
		if [ $$case = period ]; then sed -i 's/^set clk_period 943$$/set clk_period 1000/' $$folder/joliet_xp_func.sdc; \
		else sed -i 's/^set_load 4 \[all_outputs\]$$/&\nset_load 4 [get_ports mesh_x_tx_valid]/' $$folder/joliet_xp_func.sdc; fi; \
		if cmp -s $$folder/joliet_xp_func.sdc $(HANDOFF)/base/joliet_xp_func.sdc; then \
			echo "handoff-wrong: the $$case case left the SDC unchanged"; echo "handoff-wrong: FAIL"; exit 1; fi; \
		if HANDOFF_STEPS="readback manifest" bash scripts/handoff.sh "base, wrong $$case" $(FLOW) 425 \
			$(BUILD)/signoff/joliet_xp $$folder > $$folder.log 2>&1; then \
			echo "handoff-wrong: the read-back passed the wrong $$case"; echo "handoff-wrong: FAIL"; exit 1; fi; \
		grep -E '^handoff .*: read-back func' $$folder.log | head -n 3; \
	done
	@grep -q 'setup differs from sign-off' $(HANDOFF)/wrong_period.log \
		|| { echo "handoff-wrong: the period was not found to differ"; echo "handoff-wrong: FAIL"; exit 1; }
	@grep -q 'mesh_x_tx_valid' $(HANDOFF)/wrong_port.log \
		|| { echo "handoff-wrong: the unknown port was not reported"; echo "handoff-wrong: FAIL"; exit 1; }
	@echo "handoff-wrong: PASS, the read-back failed on the wrong period and on the unknown port"

