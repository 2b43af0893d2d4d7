# ----------------------------------------------------------------------------
# settings.tcl  Flow settings shared by every level, by stage
# ----------------------------------------------------------------------------

# ---- Platform ---------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

set tech_lef     $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs    [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
                       $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
                       $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs   [list $lef_dir/fakeram_256x64.lef]
set rc_script    $platform_dir/setRC.tcl
set rcx_rules    $platform_dir/rcx_patterns.rules

# Layouts of the cells for the GDS. The SRAM model ships no layout and stays
# an empty cell, as in the platform's own flow.
set tech_lyt     $platform_dir/KLayout/asap7.lyt
set cell_gds     [list $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
                       $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds \
                       $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set macro_gds    {}
set gds_empty_cells {fakeram_*}

# Liberty by corner, three threshold flavours each. The SRAM has a typical
# view only, so it is read at every corner and derated in the constraints.
set vt_flavours  {LVT RVT SLVT}
set corner_tags  {slow SS fast FF typical TT}
set lib_groups   {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach {corner tag} $corner_tags {
    set libs($corner) {}
    foreach vt $vt_flavours {
        foreach {group release} $lib_groups {
            lappend libs($corner) $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release
        }
    }
    lappend libs($corner) $lib_dir/fakeram_256x64.lib
}

# ---- Synthesis --------------------------------------------------------------

# DFFHQx4 has no scan twin, so plain flops must map to DFFHQN for the swap to
# SDFH. The x1p and xp sizes are barred as the platform does, to ease
# congestion. Clock gates are ICGx1 in RVT only, like the wrapper.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DFFLQN* SDF* DHL* DLL*
    ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL
}
set clock_gate_cell ICGx1_ASAP7_75t_R

# SLVT is held to a quarter of the cells. Synthesis counts an SLVT cell as
# 15% larger than its LVT twin, and electrical repair buffers in LVT and RVT
# only, so SLVT goes where setup needs it.
set slvt_share_limit  0.25
set slvt_leak_price   0.15
set slvt_repair_cells {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL HB*_ASAP7_75t_SL}

# ---- Floorplan --------------------------------------------------------------

set site              asap7sc7p5t
set utilization       0.62
set tap_cell          TAPCELL_ASAP7_75t_R
set tap_distance      25
set macro_row_halo    {2.0 2.0}
set pin_layer_hor     M4
set pin_layer_ver     M3

# The top stands three columns and two rows of partitions around its spine,
# with channels between the columns and edge strips no wider than a channel.
# The partition takes the width at which that top comes to the aspect ratio,
# so that these settings size both levels. Partition origins sit on 0.432 um,
# a common multiple of the site width and the M3, M4 and M5 pitches, so that
# partition pins meet the top's tracks.
set aspect_ratio      1.30
set partition_columns 3
set partition_grid    0.432
set channel_width_max 12.0
set spine_height      50.0

# A block's pins are two M4 pitches long, so that a via of the level above
# lands inside each at any offset of its tracks, mirrored blocks included.
set pin_size          {0.018 0.096}

# ---- Power grid -------------------------------------------------------------

set rail_width        0.018
set rail_pitch        0.54
set strap_m5_width    0.312
set strap_m5_spacing  0.384
set strap_m5_pitch    10.8
set strap_m5_offset   5.4

# ---- Scan -------------------------------------------------------------------

set scan_swap         {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# ---- Placement --------------------------------------------------------------

set place_density     0.68
set route_layer_min   M2
set clock_layer_min   M4

# Room kept for the clock tree and hold buffers after placement
set placed_utilization_max 0.70

# ---- Repair -----------------------------------------------------------------

set max_fanout        24
set port_buffer       BUFx2_ASAP7_75t_R
set setup_margin      0.0
set slew_margin       20
set cap_margin        20
set power_recovery    100

# Flat timing reads hold inside a block a few picoseconds worse than the
# block alone, so hold is repaired to a margin.
set hold_margin       10.0

# The routed repair runs only where an end misses these margins, and then
# pads only those ends. Sign-off extracts and times the layout in sessions of
# its own and read both setup and hold up to 4 ps worse than the flow.
set eco_setup_margin  8.0
set eco_hold_margin   5.0

# The first registers behind these inputs have narrow windows between setup
# and hold. Once the routed repair read the parasitics before the
# constraints, as sign-off does, it read them within about 1 ps of sign-off
# (10 ps before), and it keeps them that much further from both margins.
set port_data_inputs  {cam_t* disp_t* thresh_q* ring_in_*}
set port_slack_spread 3.0

# Port ends nearer either routed margin than this are balanced by swapping
# the buffers before them among these cells.
set port_balance_goal  6.0
set port_balance_cells {
    BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R
    BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
    BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL
    BUFx6f_ASAP7_75t_R BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
}

# Scan flops that launch an end still short of the setup margin after repair
# are swapped among these, where they drive at most this many ends.
set launch_register_cells {
    SDFHx1_ASAP7_75t_R SDFHx2_ASAP7_75t_R SDFHx3_ASAP7_75t_R SDFHx4_ASAP7_75t_R
    SDFHx1_ASAP7_75t_L SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_L
    SDFHx1_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL SDFHx4_ASAP7_75t_SL
}
set launch_register_fanout 64

# An end that hold repair leaves gets this buffer before its pin, if its
# setup slack covers the buffer's slow delay.
set hold_buffer       BUFx2_ASAP7_75t_R
set hold_buffer_room  35.0

# ---- Clock tree -------------------------------------------------------------

# LVT buffers keep the insertion delay, and with it the share of the 5%
# derates, low. Clock wires are estimated on M5, where the tree is routed,
# because the platform's default clock wire is nearly three times as
# resistive.
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer  M5
set clock_skew_max    25
set clock_slew_max    45

# The SRAM clock pins are hung on the register tree, each through a buffer
# of its own in the nearest row, at a net that reaches them this much
# before the mean register arrival. That gives the read path margin and
# starts the macros' 50 ps hold requirement. The delay of the buffer and its
# wire up the pin channel starts as the guess and is then measured, and the
# buffer input moves to a better net in each round. Wire from a net to the
# buffer input is priced per micron.
set sram_clock_master fakeram_*
set sram_clock_pin    clk
set sram_clock_buffer BUFx8_ASAP7_75t_L
set sram_clock_prefix sram_clock
set sram_clock_lead   35.0
set sram_clock_guess  60.0
set sram_clock_reach  60.0
set sram_clock_wire   0.2
set sram_clock_rounds 2
set sram_clock_row_skip {}

# ---- Routing ----------------------------------------------------------------

# Global routing keeps a quarter of each layer's tracks in hand for the
# detailed router, as the platform does.
set route_adjustment  0.25
set groute_setup_floor -25.0

# A detailed route that leaves violations can be closed by a further call.
set route_calls       3
set fill_cells        {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ---- Pictures ---------------------------------------------------------------

# Display controls of each picture, as pairs of control and visibility, and
# microns a pixel
set picture_resolution 0.1
set picture_controls(placed) {
    Nets/*               false
    Misc/Instances/Pins  false
}
set picture_controls(routed) {
    Misc/Instances/Pins  false
    Nets/Power           false
    Nets/Ground          false
}
