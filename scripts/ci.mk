# ---------------------------------------------------------------------------
# ci.mk
# Continuous integration targets
# ---------------------------------------------------------------------------

CI_OUT := $(BUILD)/ci

.PHONY: ci ci-model ci-docs ci-function ci-element ci-top ci-checks views-check-bad picture-check-bad

ci: ci-model ci-docs ci-function ci-element ci-top ci-checks
	@echo "CI: every step passed"

# ---------------------------------------------------------------------------
# Model and generated cases
# ---------------------------------------------------------------------------

ci-model:
	python3 -m pytest -q model
	rm -rf $(CI_OUT)/cases && mkdir -p $(CI_OUT)
	python3 model/gen_cases.py --output $(CI_OUT)/cases > $(CI_OUT)/gen_cases.log
	for case in $$(ls $(CI_OUT)/cases); do diff -r $(CI_OUT)/cases/$$case tests/cases/$$case; done

# ---------------------------------------------------------------------------
# Documents
# ---------------------------------------------------------------------------

ci-docs:
	mkdir -p $(CI_OUT)
	python3 scripts/check_docs.py doc/*.rst runs/*.rst tests/cases/README.rst
	! python3 scripts/check_docs.py tests/cases/docs_bad/broken_table.rst > $(CI_OUT)/docs_bad.log

# ---------------------------------------------------------------------------
# Function: lock, design, bench, coverage (from RTL freeze on) and mutants of both levels
# ---------------------------------------------------------------------------

ci-function:
	signoff run signoff/dfp_element.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function-element
	signoff run signoff/dfp_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function-top

# ---------------------------------------------------------------------------
# Element through global placement, and its early sign-off
# ---------------------------------------------------------------------------

ci-element: element-place
	mkdir -p $(CI_OUT)
	openroad -python -exit scripts/check_placed.py -- $(ELEMENT_PLACED)
	! openroad -python -exit scripts/check_placed.py -- $(ELEMENT_PLACED) --break > $(CI_OUT)/check_placed_bad.log
	$(MAKE) --no-print-directory floorplan-check-element
	signoff run signoff/dfp_element.toml --early $(ELEMENT_PLACED)

# ---------------------------------------------------------------------------
# Top synthesis and its early sign-off
# ---------------------------------------------------------------------------

ci-top: top-synth
	signoff run signoff/dfp_top.toml --early $(TOP_RESULTS)/1_2_yosys.v

# ---------------------------------------------------------------------------
# The project's own checks
# ---------------------------------------------------------------------------

ci-checks: xstate-check scan-selftest floorplan-check-bad views-check-bad picture-check-bad

views-check-bad:
	mkdir -p $(CI_OUT)
	! python3 scripts/check_views.py tests/cases/views_bad --routed $(ELEMENT_ROUTED) \
	    --sdc constraints/dfp_element.func.sdc > $(CI_OUT)/views_bad.log 2>&1

picture-check-bad:
	mkdir -p $(CI_OUT)
	! klayout -zz -r flow/lib/picture.py -rd def_file=tests/cases/picture_bad/empty.def -rd lefs= \
	    -rd tech=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt -rd layers=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	    -rd png=$(CI_OUT)/picture_bad.png -rd width=100 > $(CI_OUT)/picture_bad.log 2>&1
	grep -q "nothing read" $(CI_OUT)/picture_bad.log
