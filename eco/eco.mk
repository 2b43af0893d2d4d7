# ----------------------------------------------------------------------------
# eco.mk  Patched copy of the repository for the ECO
# ----------------------------------------------------------------------------

ECO_DIR     := build/eco
ECO_SRC     := $(abspath $(ECO_DIR)/src)
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)

export ECO_SRC

.PHONY: eco-src

# ---- Key --------------------------------------------------------------------

# The copy is rebuilt when the committed tree or a patch changes in content.
$(ECO_DIR)/src.key: FORCE
	@mkdir -p $(@D)
	@{ git rev-parse 'HEAD^{tree}'; sha1sum $(ECO_PATCHES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi

# ---- Copy and patches -------------------------------------------------------

# patch exits 0 on a hunk placed at an offset, so its output is read as well:
# any line other than the name of a patched file fails the copy.
$(ECO_DIR)/src.done: $(ECO_DIR)/src.key
	rm -rf $(ECO_DIR)/src $(ECO_DIR)/src.new
	mkdir -p $(ECO_DIR)/src.new
	git archive --format=tar HEAD | tar -x -C $(ECO_DIR)/src.new
	@for patch_file in $(ECO_PATCHES); do \
	    echo "patch -p1 --fuzz=0 < $$patch_file"; \
	    patch -d $(ECO_DIR)/src.new -p1 --fuzz=0 --forward --no-backup-if-mismatch -r - \
	        < $$patch_file > $(ECO_DIR)/patch.log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ] || grep -qv '^patching file ' $(ECO_DIR)/patch.log; then \
	        cat $(ECO_DIR)/patch.log; echo "$$patch_file does not apply exactly"; exit 1; \
	    fi; \
	done
	mv $(ECO_DIR)/src.new $(ECO_DIR)/src
	touch $@

eco-src: $(ECO_DIR)/src.done

# ---- Layout ECO -------------------------------------------------------------

# The patched RTL is synthesized in the copy by its own make, and the gates
# that differ are patched into the routed database of the frozen partition.
# Every product lies under build/eco, and each stage is keyed on the content
# of its inputs, as the flow's stages are.
ECO_DESIGN   := lcc_channel
ECO_THREADS  ?= 4
ECO_FLOW     := build/flow/$(ECO_DESIGN)
ECO_BUILD    := $(ECO_DIR)/$(ECO_DESIGN)
ECO_SYNTH    := $(ECO_SRC)/build/flow/$(ECO_DESIGN)/synth/synth.v
ECO_SPEF      = $(ECO_BUILD)/$1.rcx.spef
ECO_SDC      := eco/$(ECO_DESIGN).sdc
ECO_COMMON   := flow/settings.tcl flow/load.tcl $(wildcard flow/$(ECO_DESIGN)/*.tcl) \
                $(wildcard $(FLOW_HOOKS)/*.tcl) $(ECO_SDC) constraints/$(ECO_DESIGN).sdc constraints/lcc_clocks.sdc
ECO_ENV       = DESIGN=$(ECO_DESIGN) SDC_FILE=$(ECO_SDC) BUILD_DIR=$(ECO_BUILD) \
                ROUTED_EXTRACTION=rcx

ECO_TARGETS  := eco-synth eco-partition eco-handoff eco-gds eco-count eco-slack eco-equiv

.PHONY: $(ECO_TARGETS)

$(ECO_TARGETS): THREADS = $(ECO_THREADS)
$(ECO_BUILD)/%: THREADS = $(ECO_THREADS)
$(ECO_TARGETS): eco-design-check

.PHONY: eco-design-check
eco-design-check:
	@test "$(DESIGN)" = "$(ECO_DESIGN)" || { echo "eco: the ECO is on $(ECO_DESIGN), not $(DESIGN)"; exit 1; }

# ---- Patched synthesis ------------------------------------------------------

# The copy's make keys its own synthesis on content, so this call is cheap
# when nothing changed.
$(ECO_SYNTH): $(ECO_DIR)/src.done FORCE
	$(MAKE) -C $(ECO_SRC) DESIGN=$(ECO_DESIGN) THREADS=$(ECO_THREADS) synth

eco-synth: $(ECO_SYNTH)

# ---- Gate patch -------------------------------------------------------------

$(ECO_BUILD)/patch.hash: $(ECO_SYNTH) $(ECO_FLOW)/final.odb eco/cone_patch.py scripts/netlist.py FORCE
	$(update_hash)

$(ECO_BUILD)/patch.txt: $(ECO_BUILD)/patch.hash
	python3 eco/cone_patch.py --design $(ECO_DESIGN) --start $(ECO_FLOW)/final.v --new $(ECO_SYNTH) \
	    --out $@.new > $(ECO_BUILD)/patch.log 2>&1 || { cat $(ECO_BUILD)/patch.log; exit 1; }
	@cat $(ECO_BUILD)/patch.log
	mv $@.new $@

# ---- Layout stages ----------------------------------------------------------

# The patch stage writes the database that the flow's routed repair reads,
# so the repair, fill and views are the flow's own scripts on the ECO build.
# The repair reads sign-off's extraction, as the partition's own does.
$(ECO_BUILD)/route.hash: $(ECO_BUILD)/patch.hash eco/partition.tcl flow/extract.tcl $(ECO_COMMON) FORCE
	$(update_hash)
$(ECO_BUILD)/eco.hash: $(ECO_BUILD)/route.hash flow/eco.tcl flow/extract.tcl flow/rcx.tcl \
                       flow/port_windows.tcl $(ECO_COMMON) FORCE
	$(update_hash)
$(ECO_BUILD)/final.hash: $(ECO_BUILD)/eco.hash flow/final.tcl flow/extract.tcl $(ECO_COMMON) FORCE
	$(update_hash)

$(ECO_BUILD)/route.odb: $(ECO_BUILD)/route.hash $(ECO_BUILD)/patch.txt
	STAGE=route $(ECO_ENV) ECO_START=$(ECO_FLOW)/final.odb ECO_PATCH=$(ECO_BUILD)/patch.txt \
	    $(PNR_COMMAND) -log $(ECO_BUILD)/route.log eco/partition.tcl > /dev/null \
	    || (tail -30 $(ECO_BUILD)/route.log; exit 1)

$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/eco.hash $(ECO_BUILD)/route.odb $(ECO_BUILD)/route.rcx.spef \
                      $(ECO_BUILD)/route_ports_slow.txt $(ECO_BUILD)/route_ports_fast.txt
	STAGE=eco $(ECO_ENV) $(PNR_COMMAND) -log $(ECO_BUILD)/eco.log flow/eco.tcl > /dev/null \
	    || (tail -30 $(ECO_BUILD)/eco.log; exit 1)

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.hash $(ECO_BUILD)/eco.odb
	STAGE=final $(ECO_ENV) $(PNR_COMMAND) -log $(ECO_BUILD)/final.log flow/final.tcl > /dev/null \
	    || (tail -30 $(ECO_BUILD)/final.log; exit 1)

$(ECO_BUILD)/%.rcx.spef: $(ECO_BUILD)/%.odb flow/rcx.tcl
	$(ECO_ENV) RCX_STAGE=$* RCX_SPEF=$@ \
	    $(VIEW_COMMAND) -log $(ECO_BUILD)/$*.rcx.log flow/rcx.tcl > /dev/null || (tail -20 $(ECO_BUILD)/$*.rcx.log; exit 1)

$(ECO_BUILD)/route_ports_%.txt: $(ECO_BUILD)/route.odb $(call ECO_SPEF,route) flow/port_windows.tcl
	STAGE=ports CORNER=$* $(ECO_ENV) PORT_STAGE=route PORT_SPEF=$(call ECO_SPEF,route) PORT_TABLE=$@ \
	    $(PNR_COMMAND) -log $(ECO_BUILD)/route_ports_$*.log flow/port_windows.tcl > /dev/null \
	    || (tail -20 $(ECO_BUILD)/route_ports_$*.log; exit 1)

eco-partition: $(ECO_BUILD)/final.odb

# ---- Views ------------------------------------------------------------------

# One session a corner, each from constraints without driving cells, as the
# frozen partition's views are written. The corner lists are set here, since
# this file is read before the Makefile sets its own.
ECO_HANDOFF       := $(ECO_BUILD)/handoff
ECO_VIEW_CORNERS  := slow typical fast
ECO_SLACK_CORNERS := slow fast

$(ECO_HANDOFF)/$(ECO_DESIGN)_%.lib: $(ECO_BUILD)/final.odb flow/handoff.tcl $(wildcard $(FLOW_HOOKS)/handoff.tcl)
	@mkdir -p $(@D)
	STAGE=handoff CORNER=$* $(ECO_ENV) SDC_DRIVERS=0 \
	    $(PNR_COMMAND) -log $(@D)/$*.log flow/handoff.tcl > /dev/null || (tail -20 $(@D)/$*.log; exit 1)

$(ECO_HANDOFF)/$(ECO_DESIGN).lef $(ECO_HANDOFF)/$(ECO_DESIGN).v $(ECO_HANDOFF)/$(ECO_DESIGN).spef \
    $(ECO_HANDOFF)/$(ECO_DESIGN).sdc: $(ECO_HANDOFF)/$(ECO_DESIGN)_slow.lib

eco-handoff: $(foreach corner,$(ECO_VIEW_CORNERS),$(ECO_HANDOFF)/$(ECO_DESIGN)_$(corner).lib) \
             $(foreach view,lef v spef sdc,$(ECO_HANDOFF)/$(ECO_DESIGN).$(view))

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb flow/gds.tcl flow/gds.py
	$(ECO_ENV) tclsh flow/gds.tcl > $(ECO_BUILD)/gds.log 2>&1 || (tail -20 $(ECO_BUILD)/gds.log; exit 1)

eco-gds: $(ECO_BUILD)/final.gds

# ---- Checks -----------------------------------------------------------------

# Instances added, removed and changed against the frozen partition, held to
# 1% of its instances.
eco-count: $(ECO_BUILD)/final.odb $(ECO_FLOW)/final.odb eco/count_changes.py
	python3 eco/count_changes.py --start $(ECO_FLOW)/final.def --eco $(ECO_BUILD)/final.def \
	    --design $(ECO_DESIGN) --limit-pct 1.0

# Routed slack of every path group, one corner a session, before and after
$(ECO_BUILD)/slack_%.txt: $(ECO_BUILD)/final.odb $(call ECO_SPEF,final) flow/slack_report.tcl \
                          $(ECO_SDC) constraints/$(ECO_DESIGN).sdc constraints/lcc_clocks.sdc
	STAGE=slack CORNER=$* $(ECO_ENV) SLACK_SPEF=$(call ECO_SPEF,final) SLACK_REPORT=$@.new \
	    $(PNR_COMMAND) -log $(ECO_BUILD)/slack_$*.log flow/slack_report.tcl > /dev/null \
	    || (tail -20 $(ECO_BUILD)/slack_$*.log; exit 1)
	mv $@.new $@

eco-slack: $(foreach corner,$(ECO_SLACK_CORNERS),$(ECO_BUILD)/slack_$(corner).txt $(ECO_FLOW)/slack_$(corner).txt)
	@for corner in $(ECO_SLACK_CORNERS); do \
	    echo "frozen, $$corner:"; cat $(ECO_FLOW)/slack_$$corner.txt; \
	    echo "ECO, $$corner:"; cat $(ECO_BUILD)/slack_$$corner.txt; \
	done

# Equivalence with the patched RTL, in two steps
eco-equiv: eco-equiv-synth eco-equiv-gates

include tools/eco_equiv.mk
