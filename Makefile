# ----------------------------------------------------------------------------
# Makefile  Flow targets of the Cowes-LCC levels
# ----------------------------------------------------------------------------

DESIGN  ?= lcc_channel
THREADS ?= 8
BUILD   := build/flow/$(DESIGN)

DESIGN_JSON := $(if $(filter lcc_top,$(DESIGN)),design.json,designs/$(DESIGN).json)
RTL_FILES   ?= $(wildcard $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
SDC_FILE    := constraints/$(DESIGN).sdc

SIGNOFF_SDC_HELPER ?= $(abspath $(dir $(realpath $(shell command -v signoff)))/../sdc.tcl)

export DESIGN THREADS SDC_FILE SIGNOFF_SDC_HELPER FLOW_HOME

include tools/tools.mk
-include model/model.mk tb/tb.mk scripts/checks.mk flow/lcc_top/top.mk

export FLOW_HOOKS

# The routed stages are extracted again as sign-off extracts them
# (flow/rcx.tcl), and the routed repair and port readings take those
# parasitics. The layout tool's own extraction read long top nets and clock
# branches up to 15 ps faster than sign-off's, and the partition's routed
# slack 5 ps slower. ROUTED_EXTRACTION = own takes the tool's instead.
ROUTED_EXTRACTION ?= rcx
export ROUTED_EXTRACTION

FLOW_STAGES := floorplan grid scan place repair detail cts groute route eco final
VIEW_CORNERS := slow typical fast

.PHONY: all synth $(FLOW_STAGES) placed routed picture gds handoff handoff-sdc abstract check_floorplan port-windows \
        early clean_flow FORCE
.DELETE_ON_ERROR:

all: routed

# ---- Input hashes -----------------------------------------------------------

# A stage reruns when the content of its inputs changes, not their dates. Each
# stage hashes its own inputs and the hash of the stage before it.
define update_hash
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) | sha1sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

FLOW_COMMON := flow/settings.tcl flow/load.tcl $(wildcard flow/$(DESIGN)/*.tcl) $(wildcard $(FLOW_HOOKS)/*.tcl) \
               $(SDC_FILE) constraints/lcc_clocks.sdc

$(BUILD)/synth.hash: $(RTL_FILES) rtl/lcc_params.vh $(SDC_FILE) constraints/lcc_clocks.sdc \
                     tools/synth.tcl flow/settings.tcl FORCE
	$(update_hash)

# A level that holds hardened blocks also hashes their views, named in
# LEVEL_VIEWS by its own make include.
$(BUILD)/floorplan.hash: $(BUILD)/synth.hash flow/floorplan.tcl $(FLOW_COMMON) $(LEVEL_VIEWS) FORCE
	$(update_hash)

# Each later stage hashes its own script and the stage before it.
define stage_hash
$$(BUILD)/$2.hash: $$(BUILD)/$1.hash flow/$2.tcl $$(FLOW_COMMON) $3 FORCE
	$$(update_hash)
endef
$(eval $(call stage_hash,floorplan,grid))
$(eval $(call stage_hash,grid,scan))
$(eval $(call stage_hash,scan,place,flow/stitch.tcl))
$(eval $(call stage_hash,place,repair))
$(eval $(call stage_hash,repair,detail))
$(eval $(call stage_hash,detail,cts,flow/sram_clock.tcl))
$(eval $(call stage_hash,cts,groute))
$(eval $(call stage_hash,groute,route,flow/extract.tcl))
$(eval $(call stage_hash,route,eco,flow/extract.tcl flow/rcx.tcl flow/port_windows.tcl))
$(eval $(call stage_hash,eco,final,flow/extract.tcl))

# ---- Synthesis --------------------------------------------------------------

$(BUILD)/synth/synth.v: $(BUILD)/synth.hash
	@mkdir -p $(BUILD)/synth
	SYNTH_DIR=$(BUILD)/synth RTL_FILES="$(RTL_FILES)" $(SYNTH_COMMAND) > $(BUILD)/synth/synth.log 2>&1 \
	    || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	@cat $(BUILD)/synth/mix.rpt

synth: $(BUILD)/synth/synth.v

# ---- Layout stages ----------------------------------------------------------

# Each stage reads the database of the stage before it and writes its own
# database and DEF. The log of each stage lies beside them.
$(BUILD)/%.odb: $(BUILD)/%.hash
	STAGE=$* BUILD_DIR=$(BUILD) $(PNR_COMMAND) -log $(BUILD)/$*.log flow/$*.tcl > /dev/null \
	    || (tail -30 $(BUILD)/$*.log; exit 1)

$(BUILD)/floorplan.odb: $(BUILD)/synth/synth.v
$(BUILD)/grid.odb:      $(BUILD)/floorplan.odb
$(BUILD)/scan.odb:      $(BUILD)/grid.odb
$(BUILD)/place.odb:     $(BUILD)/scan.odb
$(BUILD)/repair.odb:    $(BUILD)/place.odb
$(BUILD)/detail.odb:    $(BUILD)/repair.odb
$(BUILD)/cts.odb:       $(BUILD)/detail.odb
$(BUILD)/groute.odb:    $(BUILD)/cts.odb
$(BUILD)/route.odb:     $(BUILD)/groute.odb
$(BUILD)/eco.odb:       $(BUILD)/route.odb $(if $(filter rcx,$(ROUTED_EXTRACTION)),$(BUILD)/route.rcx.spef \
                        $(BUILD)/route_ports_slow.txt $(BUILD)/route_ports_fast.txt)
$(BUILD)/final.odb:     $(BUILD)/eco.odb

$(FLOW_STAGES): %: $(BUILD)/%.odb

placed: detail picture check_floorplan
routed: final $(BUILD)/routed.png

# Restart from a stage: drop its hash and those after it.
stages_from = $(if $(filter $1,$(firstword $2)),$2,$(call stages_from,$1,$(wordlist 2,99,$2)))

restart-%:
	rm -f $(foreach stage,$(call stages_from,$*,synth $(FLOW_STAGES)),$(BUILD)/$(stage).hash)
	$(MAKE) routed

# ---- Pictures and checks ----------------------------------------------------

$(BUILD)/placed.png: $(BUILD)/detail.odb flow/picture.tcl
$(BUILD)/routed.png: $(BUILD)/final.odb flow/picture.tcl

$(BUILD)/placed.png $(BUILD)/routed.png: $(BUILD)/%.png:
	QT_QPA_PLATFORM=offscreen PICTURE=$* IMAGE_FILE=$@ \
	    DEF_FILE=$(BUILD)/$(if $(filter placed,$*),detail,final).def \
	    $(VIEW_COMMAND) -log $(BUILD)/picture_$*.log flow/picture.tcl > /dev/null 2>&1

picture: $(BUILD)/placed.png

check_floorplan: $(BUILD)/detail.odb
	python3 scripts/check_floorplan.py --design $(DESIGN) --build $(BUILD)

ROUTED_SPEF = $(BUILD)/$1$(if $(filter rcx,$(ROUTED_EXTRACTION)),.rcx).spef

$(BUILD)/%.rcx.spef: $(BUILD)/%.odb flow/rcx.tcl
	DESIGN=$(DESIGN) BUILD_DIR=$(BUILD) RCX_STAGE=$* RCX_SPEF=$@ \
	    $(VIEW_COMMAND) -log $(BUILD)/$*.rcx.log flow/rcx.tcl > /dev/null || (tail -20 $(BUILD)/$*.rcx.log; exit 1)

# Slack of the port ends of the routed level at each corner, one session a
# corner as sign-off times them, with the hold buffers before each end.
PORT_CORNERS := slow fast
$(BUILD)/ports_%.txt: $(BUILD)/final.odb $(call ROUTED_SPEF,final) flow/port_windows.tcl
	STAGE=ports CORNER=$* BUILD_DIR=$(BUILD) PORT_STAGE=final PORT_SPEF=$(call ROUTED_SPEF,final) PORT_TABLE=$@ \
	    $(PNR_COMMAND) -log $(BUILD)/ports_$*.log flow/port_windows.tcl > /dev/null || (tail -20 $(BUILD)/ports_$*.log; exit 1)

port-windows: $(foreach corner,$(PORT_CORNERS),$(BUILD)/ports_$(corner).txt)

# Routed slack of every path group at each corner, one session a corner as
# sign-off reads it, for make check-slack.
$(BUILD)/slack_%.txt: $(BUILD)/final.odb $(call ROUTED_SPEF,final) flow/slack_report.tcl $(SDC_FILE) constraints/lcc_clocks.sdc
	STAGE=slack CORNER=$* BUILD_DIR=$(BUILD) SLACK_SPEF=$(call ROUTED_SPEF,final) SLACK_REPORT=$@.new \
	    $(PNR_COMMAND) -log $(BUILD)/slack_$*.log flow/slack_report.tcl > /dev/null || (tail -20 $(BUILD)/slack_$*.log; exit 1)
	mv $@.new $@

# The same of the routed stage, which the routed repair takes as the
# reference of its own port readings.
$(BUILD)/route_ports_%.txt: $(BUILD)/route.odb $(call ROUTED_SPEF,route) flow/port_windows.tcl
	STAGE=ports CORNER=$* BUILD_DIR=$(BUILD) PORT_STAGE=route PORT_SPEF=$(call ROUTED_SPEF,route) PORT_TABLE=$@ \
	    $(PNR_COMMAND) -log $(BUILD)/route_ports_$*.log flow/port_windows.tcl > /dev/null || (tail -20 $(BUILD)/route_ports_$*.log; exit 1)

# ---- GDS --------------------------------------------------------------------

# KLayout streams the routed DEF with the cells' layouts, and those of the
# blocks named in LEVEL_GDS.
$(BUILD)/final.gds: $(BUILD)/final.odb flow/gds.tcl flow/gds.py $(LEVEL_GDS)
	DESIGN=$(DESIGN) BUILD_DIR=$(BUILD) tclsh flow/gds.tcl > $(BUILD)/gds.log 2>&1 \
	    || (tail -20 $(BUILD)/gds.log; exit 1)

gds: $(BUILD)/final.gds

# ---- Hand-off views ---------------------------------------------------------

# One session a corner, each from constraints without driving cells.
HANDOFF := $(BUILD)/handoff

$(HANDOFF)/$(DESIGN)_%.lib: $(BUILD)/final.odb flow/handoff.tcl $(wildcard $(FLOW_HOOKS)/handoff.tcl)
	@mkdir -p $(@D)
	STAGE=handoff CORNER=$* BUILD_DIR=$(BUILD) SDC_DRIVERS=0 \
	    $(PNR_COMMAND) -log $(@D)/$*.log flow/handoff.tcl > /dev/null || (tail -20 $(@D)/$*.log; exit 1)

$(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).spef: \
    $(HANDOFF)/$(DESIGN)_slow.lib

# The constraints of both sign-off modes, each with its driving cells, in a
# session of its own: $(DESIGN).sdc in func and $(DESIGN)_shift.sdc in shift.
HANDOFF_SDC_INPUTS := $(BUILD)/final.odb $(call ROUTED_SPEF,final) flow/handoff_sdc.tcl \
                      $(SDC_FILE) constraints/lcc_clocks.sdc

$(HANDOFF)/$(DESIGN).sdc: SDC_MODE_OF = func
$(HANDOFF)/$(DESIGN)_shift.sdc: SDC_MODE_OF = shift
$(HANDOFF)/$(DESIGN).sdc $(HANDOFF)/$(DESIGN)_shift.sdc: $(HANDOFF_SDC_INPUTS)
	@mkdir -p $(@D)
	STAGE=handoff_sdc BUILD_DIR=$(BUILD) SDC_MODE=$(SDC_MODE_OF) SDC_DRIVERS=1 \
	    HANDOFF_SPEF=$(call ROUTED_SPEF,final) HANDOFF_SDC=$@.new \
	    $(PNR_COMMAND) -log $(@D)/sdc_$(SDC_MODE_OF).log flow/handoff_sdc.tcl > /dev/null \
	    || (tail -20 $(@D)/sdc_$(SDC_MODE_OF).log; exit 1)
	mv $@.new $@

handoff-sdc: $(HANDOFF)/$(DESIGN).sdc $(HANDOFF)/$(DESIGN)_shift.sdc

handoff: $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib) \
         $(foreach view,lef v spef,$(HANDOFF)/$(DESIGN).$(view)) handoff-sdc

# The landing checks still name the views abstract.
abstract: handoff

# ---- Hand-off views of both levels --------------------------------------------

# The partition's views and the top's netlist, parasitics, GDS and the
# constraints of both sign-off modes, gathered with a manifest.
HANDOFF_ROOT  := build/handoff
PART_VIEWS    := lcc_channel.lef lcc_channel_slow.lib lcc_channel_typical.lib lcc_channel_fast.lib \
                 lcc_channel.v lcc_channel.spef lcc_channel.sdc lcc_channel_shift.sdc

.PHONY: handoff-views
handoff-views:
	$(MAKE) DESIGN=lcc_channel handoff gds
	$(MAKE) DESIGN=lcc_top routed gds handoff-sdc build/flow/lcc_top/final.rcx.spef
	rm -rf $(HANDOFF_ROOT)
	mkdir -p $(HANDOFF_ROOT)/lcc_channel $(HANDOFF_ROOT)/lcc_top
	cp build/flow/lcc_channel/final.gds $(HANDOFF_ROOT)/lcc_channel/lcc_channel.gds
	cp $(addprefix build/flow/lcc_channel/handoff/,$(PART_VIEWS)) $(HANDOFF_ROOT)/lcc_channel/
	cp build/flow/lcc_top/final.gds $(HANDOFF_ROOT)/lcc_top/lcc_top.gds
	cp build/flow/lcc_top/final.v $(HANDOFF_ROOT)/lcc_top/lcc_top.v
	cp build/flow/lcc_top/final.rcx.spef $(HANDOFF_ROOT)/lcc_top/lcc_top.spef
	cp build/flow/lcc_top/handoff/lcc_top.sdc build/flow/lcc_top/handoff/lcc_top_shift.sdc $(HANDOFF_ROOT)/lcc_top/
	@cd $(HANDOFF_ROOT) && find . -type f | sort | xargs sha1sum | tee manifest.txt | wc -l \
	    | xargs -I{} echo "handoff-views: {} files in $(HANDOFF_ROOT), listed in manifest.txt"

# ---- Early sign-off ---------------------------------------------------------

early: $(BUILD)/detail.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/detail.def

clean_flow:
	rm -rf $(BUILD)
