# Verification targets: reference model, bench through the sign-off command, Murphi models, CI

SIGNOFF_JOBS ?= 6

.PHONY: model model-test cases bench bench-pipe bench-lanes16 ci ci-signoff power-sources-check

# Murphi models of the line-memory laps and the window pipeline (outside CI)
model:
	bash model/murphi/run.sh

# Hand-worked checks of the reference model and a recheck of every generated case
model-test:
	$(PYTHON) model/test_model.py

# Regenerates tests/cases from the model (the files are committed)
cases:
	$(PYTHON) model/gen_cases.py

# The bench through the sign-off command's function checks, at each level
bench:
	signoff run signoff/ibc_top.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/so/ci_top_bench

bench-pipe:
	signoff run signoff/ibc_pipe.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/so/ci_pipe_bench

# The bench with its standalone pipe at LANES = 16, for the latency limit at 16 lanes and the chroma
# format cases on that pipe. The sign-off builds leave this pipe out, since their ibc_pipe netlists and
# mutants are fixed at the built LANES = 8 and take no parameter.
LANES16_WORK ?= build/bench_lanes16
LANES16_TESTS := lanes16_latency lanes16_format
bench-lanes16:
	@mkdir -p $(LANES16_WORK)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DIBC_TB_PIPE16 --top-module ibc_tb \
	  --x-initial unique --x-assign unique --Mdir $(LANES16_WORK)/obj -o bench -j 2 \
	  tb/models/*.sv $(ibc_top_RTL) tb/ibc_tb.sv > $(LANES16_WORK)/build.log 2>&1 \
	  || { tail -n 30 $(LANES16_WORK)/build.log; exit 1; }
	@failed=0; \
	for test in $(LANES16_TESTS); do \
	  log=$(LANES16_WORK)/$$test.log; \
	  if $(LANES16_WORK)/obj/bench +test=$$test > $$log 2>&1 && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	    echo "$$test: BENCH PASS"; \
	  else \
	    echo "$$test: $$(grep -m 1 'BENCH FAIL' $$log || tail -n 1 $$log)"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

# Sign-off command checks that need only the sources, with mutants and, since the RTL
# freeze, coverage, at both levels
ci-signoff:
	signoff run signoff/ibc_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/so/ci_top
	signoff run signoff/ibc_pipe.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/so/ci_pipe

# The top's stock and ECO sign-off must feed the grid from the same bump points
power-sources-check:
	$(PYTHON) scripts/power_sources_check.py signoff/ibc_top.toml signoff/ibc_top_eco.toml

# Everything CI runs; the last line counts the steps
CI_STEPS := model-test power-sources-check ci-signoff bench-lanes16 ci-flow
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
