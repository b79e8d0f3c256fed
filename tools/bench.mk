# Testbench runs, in Verilator and in Poppy. Both read their file lists from design.json.
#   make -f tools/bench.mk bench                 every run in both simulators
#   make -f tools/bench.mk bench-verilator-ring  one run in one simulator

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

# A run passes when the simulator exits 0 and its log holds BENCH PASS and no BENCH FAIL. Poppy
# also exits 1 on a failed assertion of the RTL.
bench_verdict = if [ "$$(cat $(1).status)" = 0 ] && grep -qx 'BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1); \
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

# FIGURE lines and verdicts of the last runs
bench-results:
	@for log in $(BENCH_DIR)/verilator/*.log $(BENCH_DIR)/simulator/*.log; do \
	  [ "$$(basename $$log)" = build.log ] && continue; \
	  printf '%s %s\n' "$$log" "$$(grep -E '^(BENCH|FIGURE)' $$log | tr '\n' ' ')"; done
