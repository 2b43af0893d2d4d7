# ----------------------------------------------------------------------------
# tb.mk  Build and run the top-level testbench
# ----------------------------------------------------------------------------

BENCH_DIR     := build/tb
BENCH_THREADS ?= 4
BENCH_TOP     := lcc_tb
BENCH_SOURCES := tb/lcc_tb.sv
BENCH_RTL_DIR ?= rtl
BENCH_HEADERS := $(wildcard tb/*.svh) $(BENCH_RTL_DIR)/lcc_params.vh
BENCH_RTL     ?= $(wildcard $(BENCH_RTL_DIR)/*.v)

# Kit cells and macros are modelled by the sign-off flow itself. Local builds
# take them from the bench's own models.
BENCH_MODELS  := tb/lcc_tb_cells.v

# ---- Runs -------------------------------------------------------------------

# Each run is one line of plusargs; the same lists stand in design.json.
BENCH_RUNS := workload scores delays swap framing monitor reset_search ring reset_domains reset_sweep reset_random \
              floor floor_write

BENCH_ARGS_workload      := +test=workload
BENCH_ARGS_scores        := +test=cases +cases=r1_scores,r7_black,single_delay,rgb_display,faint_scores
BENCH_ARGS_delays        := +test=cases +cases=r2_static_flip,r3_overlap
BENCH_ARGS_swap          := +test=cases +cases=r4_swap_pan,busy_cameras,swap_resend
BENCH_ARGS_framing       := +test=cases +cases=r9_framing,uniform_lines
BENCH_ARGS_monitor       := +test=cases +cases=wrong_view,swap_cam_end
BENCH_ARGS_reset_search  := +test=cases +cases=r8_reset
BENCH_ARGS_ring          := +test=ring
BENCH_ARGS_reset_domains := +test=reset_domains
BENCH_ARGS_reset_sweep   := +test=reset_sweep
BENCH_ARGS_reset_random  := +test=reset_random +seed=7 +verilator+rand+reset+2 +verilator+seed+7
BENCH_ARGS_floor         := +test=cases +cases=floor_flat,floor_equal
BENCH_ARGS_floor_write   := +test=cases +cases=floor_write

BENCH_PERIOD  ?= 0.709

# ---- Verilator ----------------------------------------------------------------

BENCH_BINARY  := $(BENCH_DIR)/verilator/V$(BENCH_TOP)
BENCH_VFLAGS  := --binary --timing -Wno-fatal --top-module $(BENCH_TOP) -Itb -I$(BENCH_RTL_DIR) -j $(BENCH_THREADS)

$(BENCH_BINARY): $(BENCH_SOURCES) $(BENCH_HEADERS) $(BENCH_RTL) $(BENCH_MODELS)
	@mkdir -p $(BENCH_DIR)
	verilator $(BENCH_VFLAGS) --Mdir $(BENCH_DIR)/verilator $(BENCH_SOURCES) $(BENCH_RTL) $(BENCH_MODELS) \
	    > $(BENCH_DIR)/build.log 2>&1 || (tail -40 $(BENCH_DIR)/build.log; exit 1)

bench-build: $(BENCH_BINARY)

# A run passes when its last line of its own is BENCH PASS and nothing failed.
# Lines that Verilator adds after $$finish start with "- " and are skipped.
define bench_verdict
	grep -v '^- ' $(1) | tail -1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(1)
endef

# Each run's time is the CPU time that the simulator reports at its end,
# which is what the run limit counts. A run without that line has crashed.
bench_cpu = sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $(1)

bench: $(BENCH_BINARY)
	@mkdir -p $(BENCH_DIR)/logs
	@passed=0; failed=0; total=0; \
	$(foreach run,$(BENCH_RUNS), \
	    $(BENCH_BINARY) $(BENCH_ARGS_$(run)) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/logs/$(run).log 2>&1; \
	    cpu=$$($(call bench_cpu,$(BENCH_DIR)/logs/$(run).log)); \
	    total=$$(awk -v a=$$total -v b=$${cpu:-0} 'BEGIN { print a + b }'); \
	    if $(call bench_verdict,$(BENCH_DIR)/logs/$(run).log) && test -n "$$cpu"; then \
	        passed=$$((passed + 1)); printf '%-14s pass %7s s\n' $(run) $$cpu; \
	    else \
	        failed=$$((failed + 1)); printf '%-14s FAIL %7s s\n' $(run) "$${cpu:--}"; \
	        grep -m 5 'ERROR\|BENCH FAIL\|%Error' $(BENCH_DIR)/logs/$(run).log | sed 's/^/    /'; \
	    fi; \
	    grep '^FIGURE' $(BENCH_DIR)/logs/$(run).log | sed 's/^/    /'; \
	) \
	echo "all runs $$total s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# One run by name: make bench-run RUN=ring
bench-run: $(BENCH_BINARY)
	@mkdir -p $(BENCH_DIR)/logs
	$(BENCH_BINARY) $(BENCH_ARGS_$(RUN)) +period_ns=$(BENCH_PERIOD) | tee $(BENCH_DIR)/logs/$(RUN).log
	@$(call bench_verdict,$(BENCH_DIR)/logs/$(RUN).log)

# ---- Four-state run -----------------------------------------------------------

# The four-state simulator's command line is kept with the other tool
# commands; it must take a file list, plusargs and the bench top.
BENCH_4STATE_RUN  ?= reset_search
BENCH_4STATE_LIST := $(BENCH_DIR)/bench_4state.f

$(BENCH_4STATE_LIST): $(BENCH_SOURCES) $(BENCH_RTL) $(BENCH_MODELS)
	@mkdir -p $(BENCH_DIR)
	printf '%s\n' +incdir+tb +incdir+$(BENCH_RTL_DIR) $(BENCH_SOURCES) $(BENCH_RTL) $(BENCH_MODELS) > $@

bench-4state: $(BENCH_4STATE_LIST)
	@test -n "$(SIM4_COMMAND)" || { echo "SIM4_COMMAND is not set: the four-state simulator command belongs in tools/"; exit 1; }
	@mkdir -p $(BENCH_DIR)/logs
	$(SIM4_COMMAND) -f $(BENCH_4STATE_LIST) $(BENCH_ARGS_$(BENCH_4STATE_RUN)) +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_DIR)/logs/4state.log 2>&1; status=$$?; tail -5 $(BENCH_DIR)/logs/4state.log; test $$status -eq 0
	@$(call bench_verdict,$(BENCH_DIR)/logs/4state.log)

.PHONY: bench bench-build bench-run bench-4state
