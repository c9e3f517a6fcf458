# Own checks of the netlist, the RTL and the layout

include tools/sim.mk

CHECKS := $(BUILD)/checks
CHECK_SEED ?= 1

.PHONY: scan-shift scan-shift-wrong x-check x-check-wrong slvt slvt-wrong utilization own-checks \
	clock-report clock-report-wrong timing-515 timing-515-wrong eco-pin-order eco-pin-order-wrong \
	eco-changes eco-changes-wrong eco-slvt eco-checks

# Scan shift through every chain of the routed netlist
SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_REPORT ?= $(BUILD)/flow/reports/scan_chains.rpt

scan_shift = python3 scripts/scan_shift.py --netlist $(1) --report $(SCAN_REPORT) --work $(2) \
	--seed $(CHECK_SEED) -- $(call sim_netlist,$(2)/files.f,scan_shift_tb,$(CHECK_SEED))

scan-shift:
	@$(call scan_shift,$(SCAN_NETLIST),$(CHECKS)/scan_shift)

# Swap the scan inputs of the first and last flop of chain 0
scan-shift-wrong:
	@mkdir -p $(CHECKS)/scan_shift_wrong
	@python3 tests/cases/scan_swap_netlist.py --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) \
		--chain 0 --out $(CHECKS)/scan_shift_wrong/swapped.v
	@set -o pipefail; if $(call scan_shift,$(CHECKS)/scan_shift_wrong/swapped.v,$(CHECKS)/scan_shift_wrong) \
		| tee $(CHECKS)/scan_shift_wrong/check.log; then \
		echo "scan-shift-wrong: the check passed a broken chain"; echo "scan-shift-wrong: FAIL"; exit 1; fi
	@failed=$$(grep -cE '^ +[0-9]+ .* FAIL$$' $(CHECKS)/scan_shift_wrong/check.log || true); \
	if [ "$$failed" != 1 ] || ! grep -qE '^ +0 .* FAIL$$' $(CHECKS)/scan_shift_wrong/check.log; then \
		echo "scan-shift-wrong: expected chain 0 alone to fail, $$failed chains failed"; \
		echo "scan-shift-wrong: FAIL"; exit 1; fi
	@echo "scan-shift-wrong: PASS, the check failed on chain 0 alone"

# Control outputs after reset
x_check = python3 scripts/x_check.py --design design.json --work $(1) $(2) \
	-- $(call sim_rtl,$(1)/files.f,x_check_tb,$(CHECK_SEED))

x-check:
	@$(call x_check,$(CHECKS)/x_check,)

x-check-wrong:
	@mkdir -p $(CHECKS)
	@set -o pipefail; if $(call x_check,$(CHECKS)/x_check_wrong,--patch tests/cases/x_check_no_reset.patch) \
		| tee $(CHECKS)/x_check_wrong.log; then \
		echo "x-check-wrong: the check passed an unreset cfg_bvalid"; echo "x-check-wrong: FAIL"; exit 1; fi
	@grep -q '^x check: control cfg_bvalid unknown' $(CHECKS)/x_check_wrong.log \
		|| { echo "x-check-wrong: cfg_bvalid was not found unknown"; echo "x-check-wrong: FAIL"; exit 1; }
	@if $(call x_check,$(CHECKS)/x_check_wrong_request,--patch tests/cases/lost_reset_axi_request.patch) \
		> $(CHECKS)/x_check_wrong_request.log; then \
		echo "x-check-wrong: the check passed an unreset AXI request"; echo "x-check-wrong: FAIL"; exit 1; fi
	@grep -q '^x-check: 2 of 2 AXI transfers were not taken' $(CHECKS)/x_check_wrong_request.log \
		|| { echo "x-check-wrong: the unreset AXI request did not stop the port"; echo "x-check-wrong: FAIL"; exit 1; }
	@echo "x-check-wrong: PASS, the check failed on cfg_bvalid, and on an unreset AXI request that left no transfer taken"

# SLVT share of the standard cells, on the routed netlist that is handed over
SLVT_NETLIST ?= $(FINAL_NETLIST)
SLVT_LIMIT ?= 32

slvt:
	@python3 scripts/slvt_share.py --limit $(SLVT_LIMIT) $(SLVT_NETLIST)

slvt-wrong:
	@mkdir -p $(CHECKS)
	@set -o pipefail; if python3 scripts/slvt_share.py --limit $(SLVT_LIMIT) tests/cases/slvt_heavy.v \
		| tee $(CHECKS)/slvt_wrong.log; then \
		echo "slvt-wrong: the check passed tests/cases/slvt_heavy.v"; echo "slvt-wrong: FAIL"; exit 1; fi
	@grep -q '^slvt: SLVT share .* above' $(CHECKS)/slvt_wrong.log \
		|| { echo "slvt-wrong: the check stopped before it measured the share"; echo "slvt-wrong: FAIL"; exit 1; }
	@echo "slvt-wrong: PASS, the check failed on tests/cases/slvt_heavy.v"

# Utilization of the placed and routed databases
UTILIZATION_PLACED_DB ?= $(BUILD)/flow/6_place.odb
UTILIZATION_ROUTED_DB ?= $(FINAL_DB)

utilization:
	@mkdir -p $(CHECKS)
	@failed=0; \
	for entry in placed=$(UTILIZATION_PLACED_DB) routed=$(UTILIZATION_ROUTED_DB); do \
		stage=$${entry%%=*}; database=$${entry#*=}; \
		if [ -z "$$database" ] || [ ! -f "$$database" ]; then \
			echo "utilization: no $$stage database ($${database:-none given})"; \
			failed=1; continue; fi; \
		echo "utilization: reading $$database"; \
		if ! UTILIZATION_STAGE=$$stage UTILIZATION_DB=$$database $(PNR) -exit scripts/utilization.tcl \
			> $(CHECKS)/utilization_$$stage.log 2>&1; then \
			tail -n 20 $(CHECKS)/utilization_$$stage.log; failed=1; continue; fi; \
		grep '^utilization' $(CHECKS)/utilization_$$stage.log || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "utilization: FAIL"; exit 1; fi; \
	echo "utilization: PASS"

# Final database with its extracted parasitics
FINAL_DB ?= $(BUILD)/flow/10_final.odb
FINAL_SPEF ?= $(BUILD)/flow/views/joliet_xp.spef
FINAL_NETLIST ?= $(BUILD)/flow/final.v

# Run a script on the final views, with $(1) its environment and $(2) its log
final_session = $(1) FLOW_NETLIST=$(FINAL_NETLIST) $(PNR) -exit $(3) > $(2) 2>&1

# Clock trees of the final database, one corner a session
CLOCK_CORNERS ?= SS FF TT

# $(call clock_report,NAME,WORK,LIMITS)
clock_report = mkdir -p $(2); failed=0; \
	for file in $(FINAL_DB) $(FINAL_SPEF) $(FINAL_NETLIST); do \
		if [ ! -f $$file ]; then echo "$(1): no file $$file"; echo "$(1): FAIL"; exit 1; fi; done; \
	for corner in $(CLOCK_CORNERS); do \
		log=$(2)/clock_report_$$corner.log; \
		echo "$(1): $$corner, log in $$log"; \
		if $(call final_session,CLOCK_CORNER=$$corner CLOCK_DB=$(FINAL_DB) CLOCK_SPEF=$(FINAL_SPEF) \
			CLOCK_LIMITS=$(3),$$log,scripts/clock_report.tcl); then status=0; else status=1; fi; \
		grep '^clock-report' $$log || true; \
		if ! grep -q '^clock-report .*: macro lead ' $$log; then \
			tail -n 20 $$log; echo "$(1): the report at $$corner did not finish"; failed=1; \
		elif [ $$status -ne 0 ]; then failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "$(1): FAIL"; exit 1; fi; \
	echo "$(1): PASS"

clock-report:
	@$(call clock_report,clock-report,$(CHECKS)/clock_report,)

# Ask for a macro lead that no tree can give
clock-report-wrong:
	@mkdir -p $(CHECKS)/clock_report_wrong
	@set -o pipefail; if ( $(call clock_report,clock-report,$(CHECKS)/clock_report_wrong,tests/cases/clock_report_tight_limits.tcl) ) \
		| tee $(CHECKS)/clock_report_wrong/check.log; then \
		echo "clock-report-wrong: the check passed tests/cases/clock_report_tight_limits.tcl"; \
		echo "clock-report-wrong: FAIL"; exit 1; fi
	@corners=$(words $(CLOCK_CORNERS)); \
	failed=$$(grep -cE '^clock-report [A-Z]+: macro lead FAIL' $(CHECKS)/clock_report_wrong/check.log || true); \
	others=$$(grep -E '^clock-report [A-Z]+: .* FAIL' $(CHECKS)/clock_report_wrong/check.log | grep -vc 'macro lead' || true); \
	if [ "$$failed" != "$$corners" ] || [ "$$others" != 0 ]; then \
		echo "clock-report-wrong: expected the macro lead alone to fail at $$corners corners," \
			"it failed at $$failed with $$others other failures"; \
		echo "clock-report-wrong: FAIL"; exit 1; fi
	@echo "clock-report-wrong: PASS, the check failed on the macro lead at every corner"

# Routed timing at the ECO's mesh budget, one corner and mode a session
TIMING_MESH_BUDGET ?= 515
TIMING_CORNERS ?= SS FF

# $(call timing_check,NAME,WORK,BUDGET): func at BUDGET decides, func at 425 and shift are reported
timing_check = mkdir -p $(2); failed=0; \
	for file in $(FINAL_DB) $(FINAL_SPEF) $(FINAL_NETLIST); do \
		if [ ! -f $$file ]; then echo "$(1): no file $$file"; echo "$(1): FAIL"; exit 1; fi; done; \
	printf '%s: %-5s %6s %-6s %9s %10s %7s %9s %10s %7s  %s\n' $(1) mode budget corner \
		"setup" "TNS" failing "hold" "TNS" failing ""; \
	for corner in $(TIMING_CORNERS); do \
		for run in func:$(3):checked func:425:reported shift:-:reported; do \
			IFS=: read mode budget role <<< "$$run"; \
			if [ $$role = reported ] && [ $$budget = $(3) ]; then continue; fi; \
			name=$$mode; [ $$budget = - ] || name=$${name}_$$budget; name=$${name}_$$corner; \
			if $(call final_session,TIMING_CORNER=$$corner TIMING_MODE=$$mode MESH_BUDGET_PS=$$budget \
				TIMING_DB=$(FINAL_DB) TIMING_SPEF=$(FINAL_SPEF) TIMING_REPORT=$(2)/$$name.rpt \
				FLOW_SDC=constraints/$$mode.sdc,$(2)/$$name.log,scripts/timing_check.tcl); \
			then status=0; else status=1; fi; \
			row=$$(grep '^timing row ' $(2)/$$name.log || true); \
			if [ -z "$$row" ]; then \
				tail -n 20 $(2)/$$name.log; echo "$(1): $$mode $$budget $$corner did not finish"; failed=1; continue; fi; \
			set -- $${row\#timing row }; \
			printf '%s: %-5s %6s %-6s %9.1f %10.1f %7d %9.1f %10.1f %7d  %s\n' $(1) "$$@" $$role; \
			if [ $$status -ne 0 ] && { [ $$role = checked ] || ! grep -qE ' -[0-9]' <<< "$$row"; }; then failed=1; fi; \
		done; \
	done; \
	echo "$(1): worst paths in $(2)/*.rpt"; \
	if [ $$failed -ne 0 ]; then echo "$(1): FAIL"; exit 1; fi; \
	echo "$(1): PASS"

timing-515:
	@$(call timing_check,timing-515,$(CHECKS)/timing_515,$(TIMING_MESH_BUDGET))

# Run the check at a mesh budget of 800 ps, which no layout meets
timing-515-wrong:
	@mkdir -p $(CHECKS)/timing_515_wrong
	@set -o pipefail; if ( $(call timing_check,timing-515,$(CHECKS)/timing_515_wrong,800) ) \
		| tee $(CHECKS)/timing_515_wrong/check.log; then \
		echo "timing-515-wrong: the check passed a mesh budget of 800 ps"; echo "timing-515-wrong: FAIL"; exit 1; fi
	@if ! grep -qE '^timing-515: func +800 [A-Z]+ +-[0-9.]+ .* checked$$' $(CHECKS)/timing_515_wrong/check.log; then \
		echo "timing-515-wrong: no setup miss at the 800 ps budget"; echo "timing-515-wrong: FAIL"; exit 1; fi
	@echo "timing-515-wrong: PASS, the check failed on setup at a mesh budget of 800 ps"

# Device port 1 pins of the ECO against the base, read from the pin order views
ECO_BASE_DEF ?= $(BUILD)/flow/final.def
ECO_DEF ?= $(BUILD)/eco/final.def
ECO_BASE_PINS ?= $(BUILD)/flow/views/joliet_xp_pins.txt
ECO_PINS ?= $(BUILD)/eco/views/joliet_xp_pins.txt
ECO_NETLIST ?= $(BUILD)/eco/final.v
ECO_CHANGE_LIMIT ?= 4.0

eco-pin-order:
	@for view in $(ECO_BASE_PINS) $(ECO_PINS); do \
		[ -f $$view ] || { echo "eco-pin-order: no pin order view $$view"; echo "eco check pin-order: FAIL"; exit 1; }; done
	@python3 scripts/eco_check.py pin-order $(ECO_BASE_PINS) $(ECO_PINS)

# Swap two port 1 pins of the ECO and write its view again
eco-pin-order-wrong:
	@mkdir -p $(CHECKS)/eco_pin_order_wrong
	@python3 tests/cases/swap_def_pins.py $(ECO_DEF) $(CHECKS)/eco_pin_order_wrong/swapped.def \
		'dev1_inj_flit[0]' 'dev1_rel_data[0]'
	@python3 scripts/views.py pin-order $(CHECKS)/eco_pin_order_wrong/swapped.def \
		$(CHECKS)/eco_pin_order_wrong/swapped_pins.txt --label "the ECO layout with two pins swapped"
	@set -o pipefail; if python3 scripts/eco_check.py pin-order $(ECO_BASE_PINS) $(CHECKS)/eco_pin_order_wrong/swapped_pins.txt \
		| tee $(CHECKS)/eco_pin_order_wrong/check.log; then \
		echo "eco-pin-order-wrong: the check passed two swapped pins"; echo "eco-pin-order-wrong: FAIL"; exit 1; fi
	@grep -q '^eco check: the sequence differs' $(CHECKS)/eco_pin_order_wrong/check.log \
		|| { echo "eco-pin-order-wrong: the sequence was not found changed"; echo "eco-pin-order-wrong: FAIL"; exit 1; }
	@echo "eco-pin-order-wrong: PASS, the check failed on the sequence"

# Cells added, removed, resized or moved by the ECO
eco-changes:
	@python3 scripts/eco_check.py changes $(ECO_BASE_DEF) $(ECO_DEF) --limit $(ECO_CHANGE_LIMIT)

# Hold the same ECO to a limit of 0.5%
eco-changes-wrong:
	@mkdir -p $(CHECKS)
	@set -o pipefail; if python3 scripts/eco_check.py changes $(ECO_BASE_DEF) $(ECO_DEF) --limit 0.5 \
		| tee $(CHECKS)/eco_changes_wrong.log; then \
		echo "eco-changes-wrong: the check passed a limit of 0.5%"; echo "eco-changes-wrong: FAIL"; exit 1; fi
	@echo "eco-changes-wrong: PASS, the check failed at a limit of 0.5%"

# SLVT share of the routed ECO netlist
eco-slvt:
	@python3 scripts/slvt_share.py --limit $(SLVT_LIMIT) $(ECO_NETLIST)

# Every check and its failure on a bad input
OWN_CHECKS := scan-shift scan-shift-wrong x-check x-check-wrong slvt slvt-wrong utilization \
	clock-report clock-report-wrong timing-515 timing-515-wrong
ECO_CHECKS := eco-pin-order eco-pin-order-wrong eco-changes eco-changes-wrong eco-slvt

# Run a list of checks to the end and count them: $(call run_checks,NAME,CHECKS)
define run_checks
	@passed=0; failed=0; failed_checks=""; \
	for check in $(2); do \
		echo "$(1): $$check"; \
		if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); failed_checks="$$failed_checks $$check"; fi; \
	done; \
	echo "$(1): failed:$${failed_checks:- none}"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

own-checks:
	$(call run_checks,own-checks,$(OWN_CHECKS))

eco-checks:
	$(call run_checks,eco-checks,$(ECO_CHECKS))
