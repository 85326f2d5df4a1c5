# ---------------------------------------------------------------------------
# signoff.mk
# Full rebuild of both levels, sign-off and the own checks
# ---------------------------------------------------------------------------

SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_LOG := $(SIGNOFF_OUT)/make_signoff.log

# Each step runs even when an earlier one failed, as far as its inputs exist,
# and the summary names every step with its result. The target fails if any
# step did.
SIGNOFF_STEPS := \
    element-final \
    element-views \
    top-final \
    signoff-element \
    signoff-top \
    scan-check \
    xstate-check \
    own-checks \
    handoff

.PHONY: signoff signoff-element signoff-top

signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@: > $(SIGNOFF_LOG)
	@status=0; \
	for step in $(SIGNOFF_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then result=PASS; else result=FAIL; status=1; fi; \
	    printf '%-16s %s %6d s\n' $$step $$result $$(( $$(date +%s) - start )) >> $(SIGNOFF_LOG); \
	done; \
	echo "make signoff summary:"; cat $(SIGNOFF_LOG); exit $$status

signoff-element:
	signoff run signoff/dfp_element.toml --record --out $(SIGNOFF_OUT)/dfp_element

signoff-top:
	signoff run signoff/dfp_top.toml --record --out $(SIGNOFF_OUT)/dfp_top
