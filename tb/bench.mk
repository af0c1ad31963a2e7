# Top-level testbench: Verilator runs and the Icarus four-state run

BENCH_BUILD := build/bench
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_RTL := $(filter-out rtl/wsf_monitor.v,$(wildcard rtl/*.v)) views/wsf_monitor_model.v
BENCH_SOURCES := model/wsf_model_pkg.sv tb/wsf_fabric_tb.sv
# The ring checks look inside the fabric, which the sign-off bench may not, so only make bench binds them
BENCH_CHECKS := tb/wsf_ring_checks.sv
BENCH_PERIOD := 1.1198
BENCH_SEED := 1
BENCH_TESTS := deque affinity random config backpressure reset reset_min latency saturation workload ring kept
BENCH_ICARUS_TESTS := reset reset_min config kept

BENCH_BINARY := $(BENCH_BUILD)/verilator/Vwsf_fabric_tb
BENCH_ICARUS := $(BENCH_BUILD)/icarus/wsf_fabric_tb.vvp

.PHONY: bench bench-build bench-icarus

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_CHECKS) tb/bench.mk
	@test -f "$(BENCH_CELLS)" || { echo "missing $(BENCH_CELLS)"; exit 1; }
	mkdir -p $(BENCH_BUILD)/verilator
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --top-module wsf_fabric_tb -Mdir $(BENCH_BUILD)/verilator -o Vwsf_fabric_tb \
	  $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_CHECKS) > $(BENCH_BUILD)/verilator.log 2>&1 \
	  || { tail -40 $(BENCH_BUILD)/verilator.log; exit 1; }

# Every run must end in BENCH PASS; a crash or a missing line fails it
bench: $(BENCH_BINARY)
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	  log=$(BENCH_BUILD)/$$test.log; \
	  timeout 120 $(BENCH_BINARY) +test=$$test +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "PASS $$test"; \
	  else \
	    echo "FAIL $$test (see $$log)"; grep -m 5 ERROR $$log; failed=1; \
	  fi; \
	  grep '^FIGURE' $$log || true; \
	done; \
	exit $$failed

bench-icarus: $(BENCH_RTL) $(BENCH_SOURCES)
	@test -f "$(BENCH_CELLS)" || { echo "missing $(BENCH_CELLS)"; exit 1; }
	mkdir -p $(BENCH_BUILD)/icarus
	iverilog -g2012 -s wsf_fabric_tb -o $(BENCH_ICARUS) $(BENCH_SOURCES) $(BENCH_RTL) $(BENCH_CELLS)
	@failed=0; \
	for test in $(BENCH_ICARUS_TESTS); do \
	  log=$(BENCH_BUILD)/icarus/$$test.log; \
	  timeout 600 vvp -n $(BENCH_ICARUS) +test=$$test +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  if [ "$$(grep -v '^\s*$$' $$log | grep -v 'finish called' | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "PASS icarus $$test"; \
	  else \
	    echo "FAIL icarus $$test (see $$log)"; grep -m 5 ERROR $$log; failed=1; \
	  fi; \
	done; \
	exit $$failed
