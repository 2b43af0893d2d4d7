# ----------------------------------------------------------------------------
# own.mk  Scan flush, floorplan targets, verdict path, flat timing
# ----------------------------------------------------------------------------

CHECKS_DIR    := build/checks
CHECK_TIMEOUT ?= 1800
CHECK_LEVELS  := lcc_channel lcc_top

.PHONY: check-views scan-flush check-targets check-verdict-path flat-timing clock-tree check-slack check-ir-sum \
        check-handoff-sdc

# ---- Layout views -----------------------------------------------------------

# The checks read the final netlist and parasitics of a level once the flow
# has written them, the extraction that sign-off makes where the level has
# one (flow/rcx.tcl). Until then the placed layout gives a netlist and an
# estimate of the parasitics.
check_def     = $(firstword $(wildcard build/flow/$1/final.def) build/flow/$1/detail.def)
check_final   = $(and $(wildcard build/flow/$1/final.v),$(wildcard build/flow/$1/final.spef))
check_netlist = $(if $(call check_final,$1),build/flow/$1/final.v,$(CHECKS_DIR)/$1/views/netlist.v)
check_spef    = $(if $(call check_final,$1),$(firstword $(wildcard build/flow/$1/final.rcx.spef) build/flow/$1/final.spef),$(CHECKS_DIR)/$1/views/parasitics.spef)

# The views are picked once as make starts, so that a run beside the flow
# never mixes a placed and a routed view of one level.
TOP_NETLIST       := $(call check_netlist,lcc_top)
TOP_SPEF          := $(call check_spef,lcc_top)
TOP_ROUTED        := $(if $(call check_final,lcc_top),1,0)
PARTITION_NETLIST := $(call check_netlist,lcc_channel)
PARTITION_SPEF    := $(call check_spef,lcc_channel)
DESIGN_NETLIST    := $(call check_netlist,$(DESIGN))
DESIGN_DEF        := $(call check_def,$(DESIGN))

define check_views
$(CHECKS_DIR)/$1/views/netlist.v $(CHECKS_DIR)/$1/views/parasitics.spef &: \
        $(call check_def,$1) scripts/layout_views.tcl constraints/$1.sdc constraints/lcc_clocks.sdc
	@mkdir -p $(CHECKS_DIR)/$1/views
	DESIGN=$1 SDC_FILE=constraints/$1.sdc VIEW_DEF=$(call check_def,$1) VIEW_DIR=$(CHECKS_DIR)/$1/views \
	    timeout $(CHECK_TIMEOUT) $(VIEW_COMMAND) -log $(CHECKS_DIR)/$1/views/views.log scripts/layout_views.tcl \
	    > /dev/null || (tail -20 $(CHECKS_DIR)/$1/views/views.log; exit 1)
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call check_views,$(level))))

check-views: $(TOP_NETLIST) $(TOP_SPEF) $(PARTITION_NETLIST) $(PARTITION_SPEF)

# ---- Scan flush -------------------------------------------------------------

# The model runs a few thousand cycles, so its build time counts and the C++
# is compiled without optimization.
SCAN_VERILATOR_OPTIONS ?= -fno-dfg
SCAN_MAKE_OPTIONS      ?= OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0
SCAN_TOP_OPTIONS       := --partition-netlist $(PARTITION_NETLIST) --partition-apart

scan-flush: $(DESIGN_NETLIST) $(if $(filter lcc_top,$(DESIGN)),$(PARTITION_NETLIST))
	@mkdir -p $(CHECKS_DIR)/$(DESIGN)
	@timeout $(CHECK_TIMEOUT) python3 scripts/scan_flush.py --design $(DESIGN) --netlist $(DESIGN_NETLIST) \
	    $(if $(filter lcc_top,$(DESIGN)),$(SCAN_TOP_OPTIONS)) --work $(CHECKS_DIR)/$(DESIGN)/scan \
	    --threads $(THREADS) "--verilator-options=$(SCAN_VERILATOR_OPTIONS)" \
	    "--make-options=$(SCAN_MAKE_OPTIONS)" > $(CHECKS_DIR)/$(DESIGN)/scan_flush.txt; \
	    status=$$?; cat $(CHECKS_DIR)/$(DESIGN)/scan_flush.txt; exit $$status

# ---- Floorplan and targets --------------------------------------------------

check-targets:
	@mkdir -p $(CHECKS_DIR)/$(DESIGN)
	@timeout $(CHECK_TIMEOUT) python3 scripts/check_floorplan.py --design $(DESIGN) --build build/flow/$(DESIGN) \
	    --placed $(DESIGN_DEF) > $(CHECKS_DIR)/$(DESIGN)/targets.txt; \
	    status=$$?; cat $(CHECKS_DIR)/$(DESIGN)/targets.txt; exit $$status

# ---- Routed slack -------------------------------------------------------------

# Setup and hold of the routed level, one corner a session with the level's
# routed parasitics read before the constraints, as sign-off reads them
check-slack: build/flow/$(DESIGN)/slack_slow.txt build/flow/$(DESIGN)/slack_fast.txt
	@python3 scripts/check_slack.py --log build/flow/$(DESIGN)/slack_slow.txt --corners slow
	@python3 scripts/check_slack.py --log build/flow/$(DESIGN)/slack_fast.txt --corners fast

# ---- Hand-off constraints ------------------------------------------------------

# Each level's hand-off SDC must be written in a sign-off mode: func and shift
# hold both test inputs, and neither sets a timing arc aside.
check-handoff-sdc:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/check_handoff_sdc.py --root $(HANDOFF_ROOT) > $(CHECKS_DIR)/handoff_sdc.txt; \
	    status=$$?; cat $(CHECKS_DIR)/handoff_sdc.txt; exit $$status

# ---- Drop per rail -----------------------------------------------------------

# The drops of the two levels, as their last sign-off runs read them, added
# up per rail against the specification's 3%
check-ir-sum:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/ir_sum.py --partition build/signoff/lcc_channel/report.json \
	    --top build/signoff/lcc_top/report.json > $(CHECKS_DIR)/ir_sum.txt; \
	    status=$$?; cat $(CHECKS_DIR)/ir_sum.txt; exit $$status

# ---- Verdict path -----------------------------------------------------------

check-verdict-path: $(TOP_NETLIST) $(PARTITION_NETLIST)
	@mkdir -p $(CHECKS_DIR)/lcc_top
	@timeout $(CHECK_TIMEOUT) python3 scripts/verdict_path.py --netlist $(TOP_NETLIST) \
	    --partition-netlist $(PARTITION_NETLIST) > $(CHECKS_DIR)/lcc_top/verdict_path.txt; \
	    status=$$?; cat $(CHECKS_DIR)/lcc_top/verdict_path.txt; exit $$status

# ---- Flat timing ------------------------------------------------------------

# One extraction serves both corners. Parasitics of each corner can be given
# instead, by these variables.
FLAT_DIR                 := $(CHECKS_DIR)/flat
FLAT_RUNS                := slow_func slow_shift fast_func fast_shift
FLAT_TOP_NETLIST         ?= $(TOP_NETLIST)
FLAT_PARTITION_NETLIST   ?= $(PARTITION_NETLIST)
FLAT_TOP_SPEF_slow       ?= $(TOP_SPEF)
FLAT_TOP_SPEF_fast       ?= $(TOP_SPEF)
FLAT_PARTITION_SPEF_slow ?= $(PARTITION_SPEF)
FLAT_PARTITION_SPEF_fast ?= $(PARTITION_SPEF)
FLAT_CLOCK_TREE          ?= $(TOP_ROUTED)
FLAT_STA                 ?= sta -no_splash -exit -threads $(THREADS)

# Placement estimates leave open outputs and ideal clock nets unannotated,
# about 2% of the instances.
FLAT_UNANNOTATED_SHARE   ?= 0.05

flat_corner = $(word 1,$(subst _, ,$1))
flat_mode   = $(word 2,$(subst _, ,$1))

# The inputs are copied together before the first session, so that all four
# read one pair of levels while the flow may be writing the next. Fill, decap
# and tap cells have no pins and only slow the sessions down.
FILL_INSTANCE := '^ *[[:alnum:]_$$]+ +[^ ]+ *\( *\); *$$'
FLAT_INPUTS   := $(FLAT_DIR)/top.v $(FLAT_DIR)/partition.v \
                 $(foreach corner,slow fast,$(FLAT_DIR)/top_$(corner).spef $(FLAT_DIR)/partition_$(corner).spef)

$(FLAT_DIR)/top.v: $(FLAT_TOP_NETLIST)
$(FLAT_DIR)/partition.v: $(FLAT_PARTITION_NETLIST)
$(FLAT_DIR)/top_slow.spef: $(FLAT_TOP_SPEF_slow)
$(FLAT_DIR)/top_fast.spef: $(FLAT_TOP_SPEF_fast)
$(FLAT_DIR)/partition_slow.spef: $(FLAT_PARTITION_SPEF_slow)
$(FLAT_DIR)/partition_fast.spef: $(FLAT_PARTITION_SPEF_fast)

$(filter %.v,$(FLAT_INPUTS)):
	@mkdir -p $(@D)
	grep -Ev $(FILL_INSTANCE) $< > $@

$(filter %.spef,$(FLAT_INPUTS)):
	@mkdir -p $(@D)
	cp $< $@

# A static pattern rule, so that make stops on a missing input instead of
# taking an older report as it stands. A SPEF net or pin that the netlist
# lacks means that the two come from different runs, and fails.
$(FLAT_RUNS:%=$(FLAT_DIR)/%.txt): $(FLAT_DIR)/%.txt: $(FLAT_INPUTS) \
        scripts/flat_timing.tcl constraints/lcc_top.sdc constraints/lcc_clocks.sdc
	FLAT_CORNER=$(call flat_corner,$*) FLAT_MODE=$(call flat_mode,$*) FLAT_SDC=constraints/lcc_top.sdc \
	FLAT_TOP_NETLIST=$(FLAT_DIR)/top.v FLAT_PARTITION_NETLIST=$(FLAT_DIR)/partition.v \
	FLAT_TOP_SPEF=$(FLAT_DIR)/top_$(call flat_corner,$*).spef \
	FLAT_PARTITION_SPEF=$(FLAT_DIR)/partition_$(call flat_corner,$*).spef FLAT_REPORT=$@ \
	FLAT_CLOCK_TREE=$(FLAT_CLOCK_TREE) FLAT_UNANNOTATED_SHARE=$(FLAT_UNANNOTATED_SHARE) \
	    timeout $(CHECK_TIMEOUT) $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1 \
	    || (grep -v 'Warning' $(FLAT_DIR)/$*.log | tail -20; exit 1)
	@! grep -m 3 '\.spef line [0-9]*, .* not found' $(FLAT_DIR)/$*.log \
	    || (echo "FLAT TIMING ERROR: $$(grep -c '\.spef line [0-9]*, .* not found' $(FLAT_DIR)/$*.log)\
	    SPEF names missing from the netlists"; rm -f $@; exit 1)

# Every corner and mode must report, and no slack may be negative.
flat-timing: $(FLAT_RUNS:%=$(FLAT_DIR)/%.txt)
	@cat $^ | awk '/^#/ { next } \
	    { rows++; print; if ($$3 < 0 || $$5 < 0) failed++ } \
	    END { if (rows != 4) { print "FLAT TIMING ERROR: " rows " of 4 corner and mode rows"; exit 2 } \
	          if (failed) { print "FLAT TIMING FAIL (" failed ")"; exit 1 } print "FLAT TIMING PASS" }'

# ---- Clock tree -------------------------------------------------------------

# The partition is measured alone, one session a corner, and the top across
# both levels in the flat timing sessions. Both modes share one tree, and in
# shift mode the timer passes no edge through a clock gate whose test enable
# is held at 1, so the figures are those of func.
CLOCK_DIR  := $(CHECKS_DIR)/clock
CLOCK_RUNS := slow_func fast_func
CLOCK_STA  ?= sta -no_splash -exit -threads $(THREADS)

$(CLOCK_RUNS:%=$(CLOCK_DIR)/lcc_channel_%.txt): $(CLOCK_DIR)/lcc_channel_%.txt: $(PARTITION_NETLIST) $(PARTITION_SPEF) \
        scripts/clock_level.tcl scripts/clock_tree.tcl constraints/lcc_channel.sdc constraints/lcc_clocks.sdc
	@mkdir -p $(@D)
	CLOCK_CORNER=$(call flat_corner,$*) CLOCK_MODE=$(call flat_mode,$*) CLOCK_DESIGN=lcc_channel \
	CLOCK_NETLIST=$(PARTITION_NETLIST) CLOCK_SPEF=$(PARTITION_SPEF) CLOCK_SDC=constraints/lcc_channel.sdc \
	CLOCK_REPORT=$@ timeout $(CHECK_TIMEOUT) $(CLOCK_STA) scripts/clock_level.tcl > $(CLOCK_DIR)/lcc_channel_$*.log 2>&1 \
	    || (grep -v 'Warning' $(CLOCK_DIR)/lcc_channel_$*.log | tail -20; exit 1)

# Both corners of both levels must report. The constraints set no limit on
# clock-path slew, so the figures are reported and not judged.
clock-tree: $(CLOCK_RUNS:%=$(CLOCK_DIR)/lcc_channel_%.txt) $(FLAT_RUNS:%=$(FLAT_DIR)/%.txt)
	@mkdir -p $(CLOCK_DIR)
	@( echo "# level corner mode clock group sinks min_ps mean_ps max_ps skew_ps max_sink_slew_ps"; \
	   for run in $(CLOCK_RUNS); do grep -v '^#' $(CLOCK_DIR)/lcc_channel_$$run.txt | sed 's/^/lcc_channel /'; done; \
	   for run in $(CLOCK_RUNS); do grep -v '^#' $(FLAT_DIR)/$$run.clock | sed 's/^/lcc_top /'; done; \
	   for run in $(CLOCK_RUNS); do grep '^# clock network' $(CLOCK_DIR)/lcc_channel_$$run.txt | sed "s/^# /# lcc_channel $$run /"; done; \
	   for run in $(CLOCK_RUNS); do grep '^# clock network' $(FLAT_DIR)/$$run.clock | sed "s/^# /# lcc_top $$run /"; done \
	 ) > $(CLOCK_DIR)/summary.txt
	@cat $(CLOCK_DIR)/summary.txt | column -t
	@awk '!/^#/ { rows[$$1 " " $$2 " " $$3]++ } \
	    END { n = 0; for (r in rows) n++; if (n != 4) { print "CLOCK TREE ERROR: " n " of 4 level and corner sets"; exit 1 } \
	          print "CLOCK TREE REPORTED" }' $(CLOCK_DIR)/summary.txt
