# Testbench runs of make bench on the patched copy of release 2.2

BENCH_ECO_SOURCE := build/eco/src
BENCH_ECO_DIR := build/eco/tb

.PHONY: bench-eco

# The copy's own tb/bench.mk runs inside the copy, so that its runs read the
# copy's cases, and builds into build/eco/tb
bench-eco: $(BENCH_ECO_SOURCE)/patched
	$(MAKE) --no-print-directory -C $(BENCH_ECO_SOURCE) -f tb/bench.mk bench \
	  BENCH_DIR=$(abspath $(BENCH_ECO_DIR)) $(if $(THREADS),THREADS=$(THREADS))
