# ----------------------------------------------------------------------------
# top.mk  Top level's own make targets
# ----------------------------------------------------------------------------

ifeq ($(DESIGN),lcc_top)

# ---- Synthesis --------------------------------------------------------------

# The partition is hardened apart, so synthesis sees only its ports.
RTL_FILES := $(filter-out rtl/lcc_channel.v,$(wildcard rtl/*.v)) flow/lcc_top/lcc_channel_box.v

# ---- Partition views --------------------------------------------------------

# The top reads the partition's routed views and GDS. Its own make call
# brings them up to date first, and the top's stages rerun only when their
# content changes.
PARTITION_BUILD := build/flow/lcc_channel
LEVEL_VIEWS := $(PARTITION_BUILD)/handoff/lcc_channel.lef \
               $(foreach corner,slow typical fast,$(PARTITION_BUILD)/handoff/lcc_channel_$(corner).lib)
LEVEL_GDS   := $(PARTITION_BUILD)/final.gds

.PHONY: partition top_placed check_bumps

partition:
	$(MAKE) DESIGN=lcc_channel handoff gds

$(LEVEL_VIEWS) $(LEVEL_GDS): partition ;

# ---- Placed top -------------------------------------------------------------

top_placed: detail $(BUILD)/placed.png

# ---- Bump model -------------------------------------------------------------

# The grid stage writes the bump feed points from the outline. This fails
# when those in the sign-off configuration no longer match them.
check_bumps: $(BUILD)/grid.odb
	sed -n '/^sources\.VDD/,$$p' signoff/lcc_top.toml > $(BUILD)/bumps_config.toml
	sed -n '/^sources\.VDD/,$$p' $(BUILD)/bumps.toml | diff $(BUILD)/bumps_config.toml -

endif
