# ----------------------------------------------------------------------------
# settings.tcl  Channel partition settings, by stage
# ----------------------------------------------------------------------------

# ---- Floorplan --------------------------------------------------------------

set top_layer          M5
set sram_master        fakeram_256x64
set ring_macro_pattern *ring*
set disp_macro_pattern *disp*

# Sixteen ring macros stand in two rows of eight along the north edge, each
# with its pin channel on its left. The outline is wider than the rows, and
# spread columns share the spare width among the pin channels. Packed
# columns, with a free strip on one side, gave the feeder more placed slack
# but less after the clock tree and at global route.
set ring_columns       8
set pin_channel        5.0
set ring_spacing       spread
set ring_free_side     east
set row_gap            3.0

# Rows are cut one pin channel around every macro, so the channels stay free
# of cells and hold only the macro pin wiring.
set macro_row_halo     [list $pin_channel 2.0]

# Signal pins on the south edge, west to east, as shares of the width
set pin_groups {
    camera   {0.02 0.32} {cam_*}
    middle   {0.34 0.54} {thresh_q* verdict_* rpt_* clk_core rst_core_n clk_ring rst_ring_n ring_* scan_* test_mode}
    readback {0.56 0.98} {disp_*}
}

# ---- Scan -------------------------------------------------------------------

set core_chains        8
set ring_chains        1

# Chains run in stripes by x, north and back, from scan_in to scan_out.
set chain_shape        serpentine
set chain_end          port

# Reset synchronizer stages stay off the chains. A synchronizer's first stage
# is always followed by its own second stage, so it never feeds another flop.
set scan_skip          {*.meta_n$* *.sync_n$* *.hold_n$* *.out_n$* *.copy_n$*}
set sync_first_stage   {.stage1$ .stage2$}

# ---- Clock tree -------------------------------------------------------------

# SRAM clock buffers stay out of rows level with the ring macros. With
# packed columns the free strip's few registers there gave no tree net of
# the right arrival, and the east macros were clocked up to 138 ps early.
set sram_clock_row_skip $ring_macro_pattern
