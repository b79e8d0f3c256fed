# Testbench runs, in Verilator and in Poppy. Both read their file lists from design.json.
#   make -f tools/bench.mk bench                 every run in both simulators
#   make -f tools/bench.mk bench-verilator-ring  one run in one simulator
#   make -f tools/bench.mk bench-random          every run from random initial values

PYTHON ?= python3
VERILATOR ?= verilator
POPPY ?= poppy
BENCH_DIR ?= build/bench
BENCH_TESTS ?= $(shell $(PYTHON) -c 'import json; print(" ".join(p.split("=")[1] for p in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_SOURCES = design.json $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv)
BENCH_BINARY = $(BENCH_DIR)/verilator/Vgibbon_tb

.PHONY: bench bench-verilator bench-simulator bench-results

bench: bench-verilator bench-simulator bench-results

bench-verilator: $(addprefix bench-verilator-,$(BENCH_TESTS))

bench-simulator: $(addprefix bench-simulator-,$(BENCH_TESTS))

$(BENCH_DIR)/files.f: $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	$(PYTHON) -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' > $@

# Verilator as sign-off builds it, with four compile jobs.
$(BENCH_BINARY): $(BENCH_DIR)/files.f
	mkdir -p $(BENCH_DIR)/verilator
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --top-module gibbon_tb -Mdir $(BENCH_DIR)/verilator -o Vgibbon_tb -f $< \
	  > $(BENCH_DIR)/verilator/build.log 2>&1 || { tail -30 $(BENCH_DIR)/verilator/build.log; exit 1; }

# A run passes when the simulator exits 0 and its log holds BENCH PASS, no BENCH FAIL and no failed
# assertion. Poppy exits 1 on a failed assertion of the RTL, and Verilator stops on one, but with
# +verilator+error+limit+N it prints the failure and runs on to BENCH PASS and exit 0.
ASSERTION_FAILED = Assertion failed in|ProcAssertFail
bench_verdict = if [ "$$(cat $(1).status)" = 0 ] && grep -qx 'BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1) && \
  ! grep -qE '$(ASSERTION_FAILED)' $(1); \
  then echo "$(2) PASS"; else echo "$(2) FAIL (exit $$(cat $(1).status))"; grep -m 3 -E 'BENCH FAIL|ERROR|Error' $(1); exit 1; fi

bench-verilator-%: $(BENCH_BINARY)
	/usr/bin/time -q -f '%e s' -o $(BENCH_DIR)/verilator/$*.time $(BENCH_BINARY) +test=$* \
	  > $(BENCH_DIR)/verilator/$*.log 2>&1; echo $$? > $(BENCH_DIR)/verilator/$*.log.status
	@$(call bench_verdict,$(BENCH_DIR)/verilator/$*.log,verilator $* ($$(cat $(BENCH_DIR)/verilator/$*.time)))

bench-simulator-%: $(BENCH_DIR)/files.f
	mkdir -p $(BENCH_DIR)/simulator
	/usr/bin/time -q -f '%e s' -o $(BENCH_DIR)/simulator/$*.time $(POPPY) sim --threads 4 --timescale 1ns/1ps \
	  -f $< --top gibbon_tb +test=$* > $(BENCH_DIR)/simulator/$*.log 2>&1; echo $$? > $(BENCH_DIR)/simulator/$*.log.status
	@$(call bench_verdict,$(BENCH_DIR)/simulator/$*.log,simulator $* ($$(cat $(BENCH_DIR)/simulator/$*.time)))

# Random initial values: Verilator built to randomize every variable and run with +verilator+rand+reset+2, and
# Poppy's random two-state start of the design, once for each seed.
#   make -f tools/bench.mk bench-random RANDOM_SEEDS="1 2 3"
RANDOM_SEEDS ?= 1 2 3
BENCH_RANDOM_BINARY = $(BENCH_DIR)/verilator-random/Vgibbon_tb

$(BENCH_RANDOM_BINARY): $(BENCH_DIR)/files.f
	mkdir -p $(BENCH_DIR)/verilator-random
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --x-initial unique --x-assign unique \
	  --top-module gibbon_tb -Mdir $(BENCH_DIR)/verilator-random -o Vgibbon_tb -f $< \
	  > $(BENCH_DIR)/verilator-random/build.log 2>&1 || { tail -30 $(BENCH_DIR)/verilator-random/build.log; exit 1; }

.PHONY: bench-random
bench-random: $(BENCH_RANDOM_BINARY) $(BENCH_DIR)/files.f
	mkdir -p $(BENCH_DIR)/random
	@failed=0; for seed in $(RANDOM_SEEDS); do for test in $(BENCH_TESTS); do \
	  log=$(BENCH_DIR)/random/verilator-$$test-$$seed.log; \
	  $(BENCH_RANDOM_BINARY) +test=$$test +verilator+rand+reset+2 +verilator+seed+$$seed > $$log 2>&1; status=$$?; \
	  if [ $$status = 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log && ! grep -qE '$(ASSERTION_FAILED)' $$log; \
	  then echo "verilator random $$seed $$test PASS"; else echo "verilator random $$seed $$test FAIL (exit $$status)"; \
	    grep -m 3 -E 'BENCH FAIL|Error' $$log; failed=$$((failed + 1)); fi; \
	  log=$(BENCH_DIR)/random/simulator-$$test-$$seed.log; \
	  $(POPPY) sim --threads 2 --timescale 1ns/1ps -f $(BENCH_DIR)/files.f --top gibbon_tb +test=$$test \
	    --two-state=random:$$seed --two-state-module gibbon_toe > $$log 2>&1; status=$$?; \
	  if [ $$status = 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log && ! grep -qE '$(ASSERTION_FAILED)' $$log; \
	  then echo "simulator random $$seed $$test PASS"; else echo "simulator random $$seed $$test FAIL (exit $$status)"; \
	    grep -m 3 -E 'BENCH FAIL|ERROR|Error' $$log; failed=$$((failed + 1)); fi; \
	done; done; echo "$$failed random runs failed"; [ $$failed = 0 ]

# FIGURE lines and verdicts of the last runs
bench-results:
	@for log in $(BENCH_DIR)/verilator/*.log $(BENCH_DIR)/simulator/*.log; do \
	  [ "$$(basename $$log)" = build.log ] && continue; \
	  printf '%s %s\n' "$$log" "$$(grep -E '^(BENCH|FIGURE)' $$log | tr '\n' ' ')"; done
