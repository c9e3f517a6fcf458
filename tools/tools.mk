# Tool commands and the synthesis rules

SYNTH   ?= gatesyn
PNR     ?= laypnr
SIM     ?= poppy
EQCHECK ?= eqcheck

BUILD       ?= build

# Hooks that the layout scripts source for the tool's own options
export FLOW_TOOL_HOOKS := $(CURDIR)/tools/hooks
RTL_SOURCES ?= $(wildcard rtl/*.sv)

# Build the mesh port logic for the ECO's 515 ps, because the ECO may not change logic.
# Sign-off and the layout keep the constraints' own default of 425 ps.
SYNTH_MESH_BUDGET_PS ?= 515

# Equivalence job: $(EQCHECK_JOB) NETLIST WORK_DIR [DEPTH|-] [scan]
EQCHECK_JOB = SYNTH=$(SYNTH) EQCHECK=$(EQCHECK) bash tools/eqcheck.sh

SYNTH_INPUTS = $(RTL_SOURCES) constraints/func.sdc tools/synth.tcl

# Synthesize into folder $(1), with DEPTH $(2) or else as the RTL sets it, and
# the environment settings $(3)
define synthesize
	@mkdir -p $(1)
	@echo "synthesis: DEPTH $(or $(2),from the RTL), mesh budget $(SYNTH_MESH_BUDGET_PS) ps, log in $(1)/synth.log"
	@$(3) MESH_BUDGET_PS=$(SYNTH_MESH_BUDGET_PS) $(SYNTH) tools/synth.tcl $(1) $(2) > $(1)/synth.log 2>&1 \
		|| { tail -n 30 $(1)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)|FLOW-04[0-6]' $(1)/synth.log || true
endef

$(BUILD)/synth/joliet_xp.v: $(SYNTH_INPUTS)
	$(call synthesize,$(BUILD)/synth,)

# Synthesis of the release 1.4 RTL, the write-strobe patch applied to a copy
$(BUILD)/strobe/synth/joliet_xp.v: $(BUILD)/strobe/design.json constraints/func.sdc tools/synth.tcl
	$(call synthesize,$(BUILD)/strobe/synth,,SYNTH_RTL_DIR=$(BUILD)/strobe/rtl)

$(BUILD)/synth_depth5/joliet_xp.v: $(SYNTH_INPUTS)
	$(call synthesize,$(BUILD)/synth_depth5,5)

.PHONY: synth-depth5 equivalence-synth equivalence-synth-depth5

synth-depth5: $(BUILD)/synth_depth5/joliet_xp.v

equivalence-synth: $(BUILD)/synth/joliet_xp.v
	$(EQCHECK_JOB) $< $(BUILD)/eqcheck/synth -

equivalence-synth-depth5: $(BUILD)/synth_depth5/joliet_xp.v
	$(EQCHECK_JOB) $< $(BUILD)/eqcheck/synth_depth5 5

# Placed netlist with stitched scan chains, the last netlist of the flow in CI
EQCHECK_FLOW_NETLIST ?= $(BUILD)/flow/6_place.v

.PHONY: equivalence-flow

equivalence-flow: $(BUILD)/flow/6_place.odb
	$(EQCHECK_JOB) $(EQCHECK_FLOW_NETLIST) $(BUILD)/eqcheck/flow - scan

# Routed netlists of the base and of the ECO
.PHONY: equivalence-final equivalence-eco

equivalence-final: $(BUILD)/flow/final.v
	$(EQCHECK_JOB) $< $(BUILD)/eqcheck/final - scan

equivalence-eco: $(BUILD)/eco/final.v
	$(EQCHECK_JOB) $< $(BUILD)/eqcheck/eco - scan

# Sign-off mutants that the testbench leaves, each synthesized and proved against the frozen RTL.
# The first case is one that the testbench catches, and has to be found not equivalent.
MUTANT_OBSERVABLE ?= tests/cases/mutant_0_request_address_bit9.patch
MUTANT_SURVIVORS ?= tests/cases/mutant_28_partner_up_reset.patch tests/cases/mutant_92_flush0_gate_enable.patch \
	tests/cases/mutant_101_store0_changed.patch tests/cases/mutant_110_low_cycles_bit0.patch
MUTANT_WALL_S ?= 540

.PHONY: mutant-equivalence

mutant-equivalence:
	@SYNTH=$(SYNTH) EQCHECK=$(EQCHECK) MESH_BUDGET_PS=$(SYNTH_MESH_BUDGET_PS) MUTANT_WALL_S=$(MUTANT_WALL_S) \
		bash tools/mutant_equivalence.sh $(BUILD)/mutants $(MUTANT_OBSERVABLE) $(MUTANT_SURVIVORS)
