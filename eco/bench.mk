# ----------------------------------------------------------------------------
# bench.mk  Testbench on the patched copy of the ECO
# ----------------------------------------------------------------------------

ECO_SRC ?= build/eco/src

.PHONY: eco-bench

# frozen runs and the variance floor runs
eco-bench: eco-src
	$(MAKE) -C $(ECO_SRC) bench BENCH_THREADS=4
