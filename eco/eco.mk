# ----------------------------------------------------------------------------
# eco.mk  Patched copy of the repository for the ECO
# ----------------------------------------------------------------------------

ECO_DIR     := build/eco
ECO_SRC     := $(abspath $(ECO_DIR)/src)
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)

export ECO_SRC

.PHONY: eco-src

# ---- Key --------------------------------------------------------------------

# The copy is rebuilt when a committed source folder or a patch changes in
# content. Documents and records are left out of the key.
ECO_SOURCE_PATHS := rtl tb tests model flow constraints scripts tools designs design.json Makefile

$(ECO_DIR)/src.key: FORCE
	@mkdir -p $(@D)
	@{ for path in $(ECO_SOURCE_PATHS); do echo "$$path $$(git rev-parse HEAD:$$path)"; done; \
	   sha1sum $(ECO_PATCHES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi

# ---- Copy and patches -------------------------------------------------------

# patch exits 0 on a hunk placed at an offset, so its output is read as well:
# any line other than the name of a patched file fails the copy.
$(ECO_DIR)/src.done: $(ECO_DIR)/src.key
	rm -rf $(ECO_DIR)/src.new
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
	@# The standing copy is brought to the new one file by file, by content,
	@# so that a file that did not change is never rewritten under a run that
	@# reads it. The copy's own build folder stays.
	@mkdir -p $(ECO_DIR)/src
	rsync -a --checksum --delete --exclude=/build $(ECO_DIR)/src.new/ $(ECO_DIR)/src/
	rm -rf $(ECO_DIR)/src.new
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
ECO_VIEW_SDC := constraints/$(ECO_DESIGN).sdc
ECO_COMMON   := flow/settings.tcl flow/load.tcl $(wildcard flow/$(ECO_DESIGN)/*.tcl) \
                $(wildcard $(FLOW_HOOKS)/*.tcl) $(ECO_SDC) $(ECO_VIEW_SDC) constraints/lcc_clocks.sdc
ECO_ENV       = DESIGN=$(ECO_DESIGN) SDC_FILE=$(ECO_SDC) BUILD_DIR=$(ECO_BUILD) \
                ROUTED_EXTRACTION=rcx
ECO_VIEW_ENV  = $(ECO_ENV) SDC_FILE=$(ECO_VIEW_SDC)

ECO_TARGETS  := eco-synth eco-synth-netlist eco-partition eco-handoff eco-gds eco-count eco-slack eco-equiv \
                eco-top-unchanged \
                eco-top eco-top-slack eco-flat-timing eco-check-slack eco-scan-flush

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

# ---- Synthesis netlist of the ECO ---------------------------------------------

# The frozen synthesis netlist with a gate patch made against it in the same
# way, which is the netlist of the patched RTL that the layout's gates follow.
# A whole new synthesis of the patched RTL restructures logic that the patch
# leaves alone, the lane multipliers among it.
ECO_FROZEN_SYNTH := $(ECO_FLOW)/synth/synth.v

$(ECO_BUILD)/synth.hash: $(ECO_SYNTH) $(ECO_FROZEN_SYNTH) eco/cone_patch.py eco/synth_patch.py \
                         scripts/netlist.py FORCE
	$(update_hash)

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.hash
	python3 eco/cone_patch.py --design $(ECO_DESIGN) --start $(ECO_FROZEN_SYNTH) --new $(ECO_SYNTH) \
	    --out $(ECO_BUILD)/synth_patch.txt > $(ECO_BUILD)/synth_patch.log 2>&1 \
	    || { cat $(ECO_BUILD)/synth_patch.log; exit 1; }
	python3 eco/synth_patch.py --design $(ECO_DESIGN) --netlist $(ECO_FROZEN_SYNTH) \
	    --patch $(ECO_BUILD)/synth_patch.txt --out $@.new >> $(ECO_BUILD)/synth_patch.log 2>&1 \
	    || { cat $(ECO_BUILD)/synth_patch.log; exit 1; }
	@cat $(ECO_BUILD)/synth_patch.log
	mv $@.new $@

eco-synth-netlist: $(ECO_BUILD)/synth.v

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

eco-partition: $(ECO_BUILD)/final.odb $(ECO_BUILD)/synth.v

# ---- Views ------------------------------------------------------------------

# One session a corner, each from constraints without driving cells, as the
# frozen partition's views are written. The corner lists are set here, since
# this file is read before the Makefile sets its own.
ECO_HANDOFF       := $(ECO_BUILD)/handoff
ECO_VIEW_CORNERS  := slow typical fast
ECO_SLACK_CORNERS := slow fast

# The views are written from the extraction that sign-off makes, which the
# ECO's repair reads too: on the flow's own extraction the ECO's worst
# path read -4.7 ps, and the slow view's minimum period 713.7 ps, over the
# 709 ps that the top checks at each partition clock pin.
$(ECO_HANDOFF)/$(ECO_DESIGN)_%.lib: $(ECO_BUILD)/final.odb $(call ECO_SPEF,final) flow/handoff.tcl \
                                    $(wildcard $(FLOW_HOOKS)/handoff.tcl)
	@mkdir -p $(@D)
	cmp -s $(call ECO_SPEF,final) $(ECO_BUILD)/final.spef || cp $(call ECO_SPEF,final) $(ECO_BUILD)/final.spef
	STAGE=handoff CORNER=$* $(ECO_VIEW_ENV) SDC_DRIVERS=0 \
	    $(PNR_COMMAND) -log $(@D)/$*.log flow/handoff.tcl > /dev/null || (tail -20 $(@D)/$*.log; exit 1)

$(ECO_HANDOFF)/$(ECO_DESIGN).lef $(ECO_HANDOFF)/$(ECO_DESIGN).v $(ECO_HANDOFF)/$(ECO_DESIGN).spef \
    $(ECO_HANDOFF)/$(ECO_DESIGN).sdc: $(ECO_HANDOFF)/$(ECO_DESIGN)_slow.lib

eco-handoff: $(foreach corner,$(ECO_VIEW_CORNERS),$(ECO_HANDOFF)/$(ECO_DESIGN)_$(corner).lib) \
             $(foreach view,lef v spef sdc,$(ECO_HANDOFF)/$(ECO_DESIGN).$(view))

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb flow/gds.tcl flow/gds.py
	$(ECO_ENV) tclsh flow/gds.tcl > $(ECO_BUILD)/gds.log 2>&1 || (tail -20 $(ECO_BUILD)/gds.log; exit 1)

eco-gds: $(ECO_BUILD)/final.gds

# ---- Checks -----------------------------------------------------------------

# Picture of the cells that the ECO added, gave another master or moved, over
# the ECO partition; doc/images/lcc_channel_eco.png is a copy of it.
.PHONY: eco-picture
eco-picture: $(ECO_BUILD)/eco.png

$(ECO_BUILD)/eco.png: $(ECO_BUILD)/final.def $(ECO_FLOW)/final.def eco/picture.py
	python3 eco/picture.py --start $(ECO_FLOW)/final.def --eco $(ECO_BUILD)/final.def \
	    --macros fakeram_256x64 --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef --out $@

# Instances added, removed and changed against the frozen partition, held to
# 1% of its instances.
eco-count: $(ECO_BUILD)/final.odb $(ECO_FLOW)/final.odb eco/count_changes.py
	python3 eco/count_changes.py --start $(ECO_FLOW)/final.def --eco $(ECO_BUILD)/final.def \
	    --design $(ECO_DESIGN) --limit-pct 1.0

# Routed slack of every path group, one corner a session, before and after
$(ECO_BUILD)/slack_%.txt: $(ECO_BUILD)/final.odb $(call ECO_SPEF,final) flow/slack_report.tcl \
                          $(ECO_VIEW_SDC) constraints/lcc_clocks.sdc
	STAGE=slack CORNER=$* $(ECO_VIEW_ENV) SLACK_SPEF=$(call ECO_SPEF,final) SLACK_REPORT=$@.new \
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

# ---- Top with the ECO partition ---------------------------------------------

# The partition's outline, pins and abstract stay as they were, so the top's
# routed database is the frozen top's. Its stage re-times it against the ECO
# partition's Liberty views, one corner a session, and fails on any negative
# slack, since the top would then need a repair of its own. The top's layout
# files are the frozen top's, and its GDS takes the ECO partition's.
ECO_TOP_FLOW  := build/flow/lcc_top
ECO_TOP       := $(ECO_DIR)/lcc_top
ECO_TOP_VIEWS := $(ECO_HANDOFF)/$(ECO_DESIGN).lef \
                 $(foreach corner,$(ECO_VIEW_CORNERS),$(ECO_HANDOFF)/$(ECO_DESIGN)_$(corner).lib)
ECO_TOP_FILES := final.odb final.def final.v final.sdc final.rcx.spef

.PHONY: eco-top eco-top-slack

$(ECO_TOP)/slack_%.txt: $(ECO_TOP_FLOW)/final.odb $(ECO_TOP_FLOW)/final.rcx.spef $(ECO_TOP_VIEWS) eco/top.tcl \
                        constraints/lcc_top.sdc constraints/lcc_clocks.sdc flow/settings.tcl flow/lcc_top/settings.tcl
	@mkdir -p $(@D)
	CORNER=$* BUILD_DIR=$(ECO_TOP) ECO_TOP_START=$(ECO_TOP_FLOW)/final.odb \
	    ECO_TOP_SPEF=$(ECO_TOP_FLOW)/final.rcx.spef ECO_PARTITION=$(ECO_BUILD) \
	    SDC_FILE=constraints/lcc_top.sdc ECO_TOP_REPORT=$@.new \
	    $(PNR_COMMAND) -log $(ECO_TOP)/slack_$*.log eco/top.tcl > /dev/null \
	    || (tail -20 $(ECO_TOP)/slack_$*.log; exit 1)
	mv $@.new $@

eco-top-slack: $(ECO_TOP)/slack_slow.txt $(ECO_TOP)/slack_fast.txt
	python3 scripts/check_slack.py --log $(ECO_TOP)/slack_slow.txt --corners slow
	python3 scripts/check_slack.py --log $(ECO_TOP)/slack_fast.txt --corners fast

$(addprefix $(ECO_TOP)/,$(ECO_TOP_FILES)): $(ECO_TOP)/%: $(ECO_TOP_FLOW)/% | eco-top-slack
	cp $< $@

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(ECO_BUILD)/final.gds $(ECO_HANDOFF)/$(ECO_DESIGN).lef \
                      eco/top_gds.tcl flow/gds.py flow/settings.tcl flow/lcc_top/settings.tcl
	ECO_TOP_DEF=$(ECO_TOP)/final.def ECO_PARTITION=$(ECO_BUILD) ECO_TOP_GDS=$@.new \
	    tclsh eco/top_gds.tcl > $(ECO_TOP)/gds.log 2>&1 || (tail -20 $(ECO_TOP)/gds.log; exit 1)
	mv $@.new $@

eco-top: $(addprefix $(ECO_TOP)/,$(ECO_TOP_FILES)) $(ECO_TOP)/final.gds

# ---- Own checks of the ECO build --------------------------------------------

# The routed slack, scan flush, flat timing and drop sum, as for the frozen
# build, on the ECO partition and the re-timed top
ECO_CHECKS := $(ECO_DIR)/checks

.PHONY: eco-check-slack eco-scan-flush eco-flat-timing eco-ir-sum eco-top-unchanged

eco-check-slack: $(ECO_BUILD)/slack_slow.txt $(ECO_BUILD)/slack_fast.txt
	python3 scripts/check_slack.py --log $(ECO_BUILD)/slack_slow.txt --corners slow
	python3 scripts/check_slack.py --log $(ECO_BUILD)/slack_fast.txt --corners fast

eco-scan-flush: $(ECO_BUILD)/final.odb
	$(MAKE) DESIGN=$(ECO_DESIGN) scan-flush CHECKS_DIR=$(ECO_CHECKS) DESIGN_NETLIST=$(ECO_BUILD)/final.v

eco-flat-timing: $(ECO_TOP)/final.v $(ECO_TOP)/final.rcx.spef $(ECO_BUILD)/final.odb $(call ECO_SPEF,final)
	$(MAKE) flat-timing CHECKS_DIR=$(ECO_CHECKS) FLAT_CLOCK_TREE=1 \
	    FLAT_TOP_NETLIST=$(ECO_TOP)/final.v FLAT_PARTITION_NETLIST=$(ECO_BUILD)/final.v \
	    FLAT_TOP_SPEF_slow=$(ECO_TOP)/final.rcx.spef FLAT_TOP_SPEF_fast=$(ECO_TOP)/final.rcx.spef \
	    FLAT_PARTITION_SPEF_slow=$(call ECO_SPEF,final) FLAT_PARTITION_SPEF_fast=$(call ECO_SPEF,final)

# The top's outline, pins, macros, placement and wiring on every layer
# against the frozen top's, which the sign-off command's frozen check cannot
# take as its start (eco/README.rst section 4)
eco-top-unchanged: $(ECO_TOP)/final.def $(ECO_TOP_FLOW)/final.def eco/top_unchanged.py
	@mkdir -p $(ECO_CHECKS)
	@python3 eco/top_unchanged.py --start $(ECO_TOP_FLOW)/final.def --final $(ECO_TOP)/final.def \
	    --macros lcc_channel,fakeram_256x64 --layers M1,M2,M3,M4,M5,M6,M7,M8,M9 \
	    > $(ECO_CHECKS)/top_unchanged.txt; \
	    status=$$?; cat $(ECO_CHECKS)/top_unchanged.txt; exit $$status

eco-ir-sum:
	@mkdir -p $(ECO_CHECKS)
	@python3 scripts/ir_sum.py --partition build/signoff/lcc_channel_eco/report.json \
	    --top build/signoff/lcc_top_eco/report.json > $(ECO_CHECKS)/ir_sum.txt; \
	    status=$$?; cat $(ECO_CHECKS)/ir_sum.txt; exit $$status

# ---- Hand-off views before and after the ECO ----------------------------------

# Each level's views from its routed database, before and after the ECO, in
# one folder a level. The partition gives GDS, abstract, Liberty of each
# corner, netlist, parasitics and constraints, the top GDS, netlist,
# parasitics and constraints. Nothing here is committed.
HANDOFF_ROOT := build/handoff

.PHONY: handoff-views

handoff-views:
	$(MAKE) DESIGN=lcc_channel handoff gds
	$(MAKE) DESIGN=lcc_top routed gds build/flow/lcc_top/final.rcx.spef
	$(MAKE) DESIGN=lcc_channel eco-handoff eco-gds eco-top
	rm -rf $(HANDOFF_ROOT)
	@set -e; \
	for stage in pre_eco:build/flow eco:build/eco; do \
	    name=$${stage%%:*}; from=$${stage#*:}; \
	    part=$(HANDOFF_ROOT)/$$name/lcc_channel; top=$(HANDOFF_ROOT)/$$name/lcc_top; \
	    mkdir -p $$part $$top; \
	    cp $$from/lcc_channel/final.gds $$part/lcc_channel.gds; \
	    for view in lcc_channel.lef lcc_channel_slow.lib lcc_channel_typical.lib lcc_channel_fast.lib \
	                lcc_channel.v lcc_channel.spef lcc_channel.sdc; do \
	        cp $$from/lcc_channel/handoff/$$view $$part/$$view; \
	    done; \
	    cp $$from/lcc_top/final.gds $$top/lcc_top.gds; \
	    cp $$from/lcc_top/final.v $$top/lcc_top.v; \
	    cp $$from/lcc_top/final.rcx.spef $$top/lcc_top.spef; \
	    cp $$from/lcc_top/final.sdc $$top/lcc_top.sdc; \
	done
	@cd $(HANDOFF_ROOT) && find . -type f | sort | xargs sha1sum | tee manifest.txt | wc -l \
	    | xargs -I{} echo "handoff-views: {} files in $(HANDOFF_ROOT), listed in manifest.txt"
