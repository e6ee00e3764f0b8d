# SRAM clock pin accesses and clock gate duty of a bench run, where a failed checker fails the target
POWER_BUILD ?= $(BUILD)/power
POWER_TEST ?= workload
# netlist whose flops are counted behind each clock gate, and the gate-level netlist that is run
POWER_FLOPS ?= $(NETLIST)
POWER_NETLIST ?= $(FINAL_NETLIST)
POWER_BAD_PATCH ?= tests/power/bad_sram_gate.patch
POWER = python3 tests/power/access.py --design design.json --test $(POWER_TEST) --period-ps $(PERIOD_PS)

.PHONY: macro_access macro_access_gates macro_access_bad

# The include leaves make's default goal as it found it.
POWER_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# The report's pin table, its failures and its verdict
define power_summary
	grep -A11 '^Macro clock pins' $(1); grep '^FAIL' $(1) | head -8; tail -1 $(1)
endef

macro_access:
	@test -f $(POWER_FLOPS) || { echo "no $(POWER_FLOPS) to count the flops behind the gates (make synth)"; exit 1; }
	@$(POWER) --simulator "$(SIM_RTL)" --rtl $(FILE_LIST) --models $(FOUR_STATE_MODELS) --flops $(POWER_FLOPS) \
		--work $(POWER_BUILD)/rtl --report $(POWER_BUILD)/macro_access.rpt > /dev/null; status=$$?; \
	$(call power_summary,$(POWER_BUILD)/macro_access.rpt); exit $$status

macro_access_gates:
	@test -f $(POWER_NETLIST) || { echo "no netlist $(POWER_NETLIST) (make gds)"; exit 1; }
	@$(POWER) --simulator "$(SIM_GATES)" --netlist $(POWER_NETLIST) --models $(GATE_MODELS) --timeout 600 \
		--work $(POWER_BUILD)/gates --report $(POWER_BUILD)/macro_access_gates.rpt > /dev/null; status=$$?; \
	$(call power_summary,$(POWER_BUILD)/macro_access_gates.rpt); exit $$status

# The line SRAM clock gated by its write enable alone must fail the macro monitor. The target passes
# only when the run fails with a MACRO MONITOR FAIL line, not for any other reason.
macro_access_bad:
	@$(POWER) --simulator "$(SIM_RTL)" --rtl $(FILE_LIST) --models $(FOUR_STATE_MODELS) --patch $(POWER_BAD_PATCH) \
		--work $(POWER_BUILD)/bad --report $(POWER_BUILD)/macro_access_bad.rpt > /dev/null; status=$$?; \
	grep '^FAIL MACRO MONITOR FAIL' $(POWER_BUILD)/macro_access_bad.rpt | head -4; \
	if test $$status -ne 0 && grep -q '^FAIL MACRO MONITOR FAIL' $(POWER_BUILD)/macro_access_bad.rpt; then \
		echo "PASS macro_access_bad: the monitor failed on $(POWER_BAD_PATCH)"; \
	else \
		tail -3 $(POWER_BUILD)/macro_access_bad.rpt; \
		echo "FAIL macro_access_bad: the monitor did not fail on $(POWER_BAD_PATCH)"; exit 1; \
	fi

.DEFAULT_GOAL := $(POWER_DEFAULT_GOAL)
