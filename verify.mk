# Verification targets, included by the Makefile

SIGNOFF_CONFIG := signoff/octans_encap.toml
SIGNOFF_BUILD := build/signoff

.PHONY: test ci model model-test cases-current bench reset-fanout four-state \
        bench-assertions bench-signoff print-test-targets

# The project's test command: what CI runs on every landing
TEST_TARGETS := model-test cases-current reset-fanout four-state bench-assertions bench-signoff \
                eco-model-test eco-bench ci-flow ci-flow-bad check-floorplan-bad check-grid check-grid-bad

test: $(TEST_TARGETS)

print-test-targets:
	@echo $(TEST_TARGETS)

ci: test

model-test:
	python3 model/test_model.py

# The committed cases must be what the generator writes
cases-current:
	rm -rf build/cases && mkdir -p build/cases
	python3 model/gen_cases.py build/cases
	for case in $$(ls build/cases); do diff -r tests/cases/$$case build/cases/$$case || exit 1; done

model:
	python3 model/gen_cases.py tests/cases

reset-fanout:
	python3 scripts/check_reset_fanout.py design.json
	! python3 scripts/check_reset_fanout.py tests/cases/reset_fanout_bad/design.json > build/reset_fanout_bad.log 2>&1
	grep -q "reaches flop" build/reset_fanout_bad.log
	@echo "reset fan-out check failed on its bad input, as it must"

four-state:
	sh scripts/four_state.sh

# The RTL's assertions over every bench run, then over a copy with a planted latency fault
bench-assertions:
	sh scripts/bench_assertions.sh
	rm -rf build/assertion_bad && mkdir -p build/assertion_bad/copy
	cp -r rtl tb tests design.json build/assertion_bad/copy/
	patch -s -d build/assertion_bad/copy -p1 < tests/cases/assertion_bad/late_push.patch
	! sh scripts/bench_assertions.sh build/assertion_bad/copy > build/assertion_bad/result.log 2>&1
	grep -q "Assertion failed" build/assertion_bad/result.log
	@echo "bench assertions failed on the planted latency fault, as they must"

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_BUILD)/bench

# Mutants and coverage of the frozen RTL
bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_BUILD)/bench_signoff

