# Own checks of the netlist, the RTL and the layout

include tools/sim.mk

CHECKS := $(BUILD)/checks
CHECK_SEED ?= 1

.PHONY: scan-shift scan-shift-wrong x-check x-check-wrong slvt slvt-wrong utilization own-checks

# Scan shift through every chain
SCAN_NETLIST ?= $(BUILD)/flow/6_place.v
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
	@echo "x-check-wrong: PASS, the check failed on cfg_bvalid"

# SLVT share of the standard cells
SLVT_NETLIST ?= $(BUILD)/flow/6_place.v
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
UTILIZATION_ROUTED_DB ?= $(lastword $(sort $(wildcard $(BUILD)/flow/*_route.odb)))

utilization:
	@mkdir -p $(CHECKS)
	@failed=0; \
	for entry in placed=$(UTILIZATION_PLACED_DB) routed=$(UTILIZATION_ROUTED_DB); do \
		stage=$${entry%%=*}; database=$${entry#*=}; \
		if [ -z "$$database" ] || [ ! -f "$$database" ]; then \
			echo "utilization: no $$stage database ($${database:-none matches $(BUILD)/flow/*_route.odb})"; \
			failed=1; continue; fi; \
		echo "utilization: reading $$database"; \
		if ! UTILIZATION_STAGE=$$stage UTILIZATION_DB=$$database $(PNR) -exit scripts/utilization.tcl \
			> $(CHECKS)/utilization_$$stage.log 2>&1; then \
			tail -n 20 $(CHECKS)/utilization_$$stage.log; failed=1; continue; fi; \
		grep '^utilization' $(CHECKS)/utilization_$$stage.log || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "utilization: FAIL"; exit 1; fi; \
	echo "utilization: PASS"

# Every check and its failure on a bad input
OWN_CHECKS := scan-shift scan-shift-wrong x-check x-check-wrong slvt slvt-wrong utilization

own-checks:
	@passed=0; failed=0; failed_checks=""; \
	for check in $(OWN_CHECKS); do \
		echo "own-checks: $$check"; \
		if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); failed_checks="$$failed_checks $$check"; fi; \
	done; \
	echo "own-checks: failed:$${failed_checks:- none}"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
