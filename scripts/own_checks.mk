# ---------------------------------------------------------------------------
# own_checks.mk
# Timing, power, RC and clock checks beside sign-off
# ---------------------------------------------------------------------------

OWN_WORK     := $(BUILD)/ownchecks
OWN_CHECKS   := flat-timing idle-power power-breakdown rc-correlation stage-guards clock-report

# The levels may run in different flow variants, for example
# make own-checks OWN_VARIANTS="dfp_element=base dfp_top=v5"
OWN_VARIANTS ?= dfp_element=$(FLOW_VARIANT) dfp_top=$(FLOW_VARIANT)
OWN_OPTIONS   = --work $(OWN_WORK) $(addprefix --variant ,$(OWN_VARIANTS))

.PHONY: own-checks $(OWN_CHECKS) flat-timing-element

# Every check runs even when an earlier one fails, and the target fails if any did.
own-checks:
	@status=0; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# ---------------------------------------------------------------------------
# Flat timing of both levels
# ---------------------------------------------------------------------------

flat-timing:
	python3 scripts/flat_timing.py --selftest $(OWN_OPTIONS)
	python3 scripts/flat_timing.py --level dfp_top $(OWN_OPTIONS)

flat-timing-element:
	python3 scripts/flat_timing.py --level dfp_element $(OWN_OPTIONS)

# ---------------------------------------------------------------------------
# Idle power, RC correlation, stage guards and clock trees
# ---------------------------------------------------------------------------

idle-power:
	python3 scripts/idle_power.py --selftest $(OWN_OPTIONS)
	python3 scripts/idle_power.py $(OWN_OPTIONS)

# Power by unit, class and clock root, and the plan's clock power targets.
# It takes the idle-power check's workload run where there is one, so it
# comes after that check.
power-breakdown:
	python3 scripts/power_breakdown.py --selftest $(OWN_OPTIONS)
	python3 scripts/power_breakdown.py $(OWN_OPTIONS)

rc-correlation:
	python3 scripts/rc_correlation.py --selftest $(OWN_OPTIONS)
	python3 scripts/rc_correlation.py $(OWN_OPTIONS)

stage-guards:
	python3 scripts/stage_guards.py --selftest $(OWN_OPTIONS)
	python3 scripts/stage_guards.py $(OWN_OPTIONS)

clock-report:
	python3 scripts/clock_report.py --selftest $(OWN_OPTIONS)
	python3 scripts/clock_report.py $(OWN_OPTIONS)
