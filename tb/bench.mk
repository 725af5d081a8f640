# Testbench runs in Verilator, from the repository root

BENCH_DIR := build/tb
BENCH_BIN := $(BENCH_DIR)/obj/nlic_tb
# The history, memory test and SAT probes reach inside the design, which the sign-off bench may not,
# so only make bench compiles them
BENCH_SOURCES := tb/nlic_tb.sv tb/nlic_ahb_checker.sv tb/nlic_history_probe.sv tb/nlic_mbist_probe.sv \
  tb/nlic_sat_probe.sv
BENCH_RTL ?= $(sort $(wildcard rtl/*.sv))
# Clock periods of every run: the flow's clk period by default, another with
# make bench BENCH_PERIOD_NS=6.667 BENCH_HCLK_NS=19.8. BENCH_PLUSARGS is added
# to every run, for example +seed=5 for another hclk start offset.
BENCH_PERIOD_NS ?= $(or $(CLK_PERIOD_NS),6.667)
BENCH_HCLK_NS ?= 20.0
BENCH_PLUSARGS ?=
BENCH_SECONDS := 120

# Functional models of the kit's SRAMs and clock gate cell
BENCH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS := \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# One run per entry; commas separate the plusargs of a run
BENCH_RUNS := \
  test=workload \
  test=stalls,seed=1,passes=2 \
  test=ahb \
  test=core_reset \
  test=reset_cut \
  test=stream_release \
  test=ahb_reset \
  test=ahb_pulse:mbist_bus \
  test=restart \
  test=rates \
  test=history \
  test=timeout_late \
  test=reenable \
  test=saturation \
  test=history_pins \
  test=step \
  test=sat_probe \
  test=mbist_pass \
  test=mbist_faults \
  test=mbist_pattern \
  test=mbist_refused \
  test=mbist_writes \
  test=mbist_output \
  test=mbist_resets \
  test=mbist_first \
  test=mbist_restart

.PHONY: bench bench-build

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_SOURCES) $(BENCH_RTL)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -DFUNCTIONAL --top-module nlic_tb -Mdir $(BENCH_DIR)/obj -o nlic_tb -j $(or $(THREADS),4) \
	  --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  $(BENCH_SOURCES) $(BENCH_RTL) $(BENCH_MODELS) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

bench: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/logs
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  plusargs="+$$(echo $$run | sed 's/,/ +/g')"; \
	  log=$(BENCH_DIR)/logs/$$(echo $$run | tr '=,' '-_').log; \
	  start=$$(date +%s%N); \
	  timeout $(BENCH_SECONDS) $(BENCH_BIN) $$plusargs $(BENCH_PLUSARGS) +hclk_period_ns=$(BENCH_HCLK_NS) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(awk "BEGIN { printf \"%.1f\", ($$(date +%s%N) - $$start) / 1e9 }"); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); result=passed; \
	  else \
	    failed=$$((failed + 1)); result=FAILED; \
	  fi; \
	  printf '%-22s %-7s %6s s  %s\n' "$$run" $$result $$seconds "$$(grep -m1 'BENCH FAIL\|FIGURE' $$log)"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Mutants of the saturation flag and ID, each against the runs that must catch it
.PHONY: sat-mutants
sat-mutants: scripts/sat_mutants.py
	python3 scripts/sat_mutants.py --work build/sat_mutants --threads $(or $(THREADS),4)

# Mutants of release 4.0's timing changes: slot decode copies, the tap's cross
# factors and the step shift, each against the runs that must catch it
.PHONY: timing-mutants
timing-mutants: scripts/timing_mutants.py
	python3 scripts/timing_mutants.py --work build/timing_mutants --threads $(or $(THREADS),4)

# Wrong designs
# Each patch in tests/bench_faults makes a copy of the RTL that one run must
# fail on. The patch's own header names the run, the clk period and words of
# the failure that the run must print. The target fails when any copy passes,
# or fails in some other way.
BENCH_FAULTS ?= $(sort $(wildcard tests/bench_faults/*.patch))

.PHONY: bench-faults
bench-faults:
	@failed=0; \
	for fault in $(BENCH_FAULTS); do \
	  name=$$(basename $$fault .patch); \
	  dir=build/bench_faults/$$name; \
	  run=$$(sed -n 's/^Run: //p' $$fault); \
	  period=$$(sed -n 's/^Period: //p' $$fault); \
	  says=$$(sed -n 's/^Says: //p' $$fault); \
	  rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	  if ! patch -s -d $$dir -p1 < $$fault; then echo "$$name: patch does not apply"; failed=1; continue; fi; \
	  if ! $(MAKE) --no-print-directory bench-build BENCH_DIR=$$dir/tb BENCH_RTL="$$(echo $$dir/rtl/*.sv)"; then \
	    echo "$$name: bench does not build"; failed=1; continue; \
	  fi; \
	  timeout $(BENCH_SECONDS) $$dir/tb/obj/nlic_tb +test=$$run +hclk_period_ns=$(BENCH_HCLK_NS) +period_ns=$$period \
	    > $$dir/run.log 2>&1; \
	  if grep 'BENCH FAIL' $$dir/run.log | grep -q -F "$$says"; then \
	    result="fails as it must"; \
	  else \
	    result="NOT CAUGHT"; failed=1; \
	  fi; \
	  printf '%-22s %-10s %-6s %-17s %s\n' $$name $$run $$period "$$result" "$$(grep -m1 'BENCH FAIL' $$dir/run.log)"; \
	done; \
	[ $$failed -eq 0 ]
