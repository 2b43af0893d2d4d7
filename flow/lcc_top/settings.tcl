# ----------------------------------------------------------------------------
# settings.tcl  Top level settings, by stage
# ----------------------------------------------------------------------------

# ---- Partition views --------------------------------------------------------

# The partition's hand-off views from its routed database, with a timing
# view for each corner
set partition_master lcc_channel
set partition_views  build/flow/lcc_channel/handoff
lappend macro_lefs $partition_views/$partition_master.lef
lappend macro_gds  build/flow/lcc_channel/final.gds
foreach corner {slow fast typical} {
    lappend libs($corner) $partition_views/${partition_master}_$corner.lib
}

# ---- Floorplan --------------------------------------------------------------

set top_layer          M7

# Thermal monitor keep-out, centred on the spine over the west channel
set keepout_size       45.0
set keepout_channel    0
set keepout_layers     {M1 M2 M3 M4 M5}

# Rows stay clear of the partitions, so their pins at the spine stay open.
set macro_row_halo     {1.08 1.08}

# Ports by edge. Spine groups spread over the height of the spine, channel
# groups over the width of a channel between columns (0 west, 1 east).
#   edge   place      ports
set pin_groups {
    left   spine      {cam_*}
    right  spine      {disp_*}
    top    channel_0  {verdict_*[0] verdict_*[1] verdict_*[5] alarm_*[0] alarm_*[1] alarm_*[5]}
    top    channel_1  {verdict_*[2] verdict_*[3] verdict_*[4] alarm_*[2] alarm_*[3] alarm_*[4] alarm_any}
    bottom channel_0  {ring_* scan_* test_mode}
    bottom channel_1  {clk_* rst_*}
}
set pin_layer_hor      M4
set pin_layer_ver      M5
set pin_margin         1.0

# ---- Power grid -------------------------------------------------------------

# M5 straps feed the top's own rows. They are closer than in the partition,
# so that every channel between columns holds a pair. Their offset follows
# from the partition edges in the grid stage.
set strap_m5_pitch     5.4
set m5_track_pitch     0.048

# M6 crosses the partitions and joins their M5 supply pins. M7 joins M6 to
# the mesh. Both stay narrow, because they also carry the top's signals.
set strap_m6_width     0.288
set strap_m6_spacing   0.384
set strap_m6_pitch     10.8
set strap_m6_offset    5.4
set strap_m7_width     0.544
set strap_m7_spacing   0.384
set strap_m7_pitch     10.8
set strap_m7_offset    2.7

# Cut pitches that keep the M6-M7 and M8-M9 via arrays within the spacing
# rules of the kit, which the grid generator's default arrays break.
set cut_pitch_m6_m7    0.078
set cut_pitch_m8_m9    0.114

# The M8 and M9 mesh follows the bumps. Each rail has a bump on a 50 um grid,
# VDD at (25, 25) and VSS at (50, 50) plus multiples of 50 um. Each rail has
# mesh_straps straps in a bump pitch both ways, and one of them runs under
# the pad centres of its rail. The partitions draw about 3.3 W/mm2, which a
# single strap a pitch could not carry within the top's share of the drop.
# The straps are 1.6 um wide, below the kit's 2 um limit; with seven or nine
# a pitch the grid generator drops the straps that come within about 2 um of
# the other rail's, so five is the densest mesh it draws.
set bump_pitch         50.0
set bump_pad           16.0
set bump_first         {VDD 25.0 VSS 50.0}
set mesh_width         1.6
set mesh_straps        5

# ---- Routed repair ----------------------------------------------------------

# Flat timing of both levels read the hold of the top's camera port
# registers up to 3.4 ps worse than the top timed alone (-0.8 ps against
# +2.6 ps on build top-r-10), while setup read the same. The top's routed
# repair keeps hold that much further from zero, and takes the room from the
# setup margin, since both readings of setup agree with sign-off's. The two
# margins together stay within the narrowest port window of about 17 ps.
set eco_setup_margin  7.0
set eco_hold_margin   9.0

# Hold repair left the worst of those registers at +0.8 ps, with 31 ps of
# setup, short of the 35 ps of setup that a padding buffer is given room
# for in the partition. At the top a port end takes one from 15 ps of setup.
set hold_buffer_room  15.0

# ---- Scan -------------------------------------------------------------------

# The top's flops form the first segment of each chain, which then passes
# through the partitions from u_channel0 to u_channel5. The segment runs in
# bands by y, east and back west, and ends at the scan input of the first
# partition.
set core_chains        8
set ring_chains        1
set chain_shape        out_and_back
set chain_end          partition
set scan_skip          {*.meta_n$* *.sync_n$* *.hold_n$* *.out_n$* *.copy_n$*}
set sync_first_stage   {.stage1$ .stage2$}

# ---- Placement --------------------------------------------------------------

# The top's cells fill a small part of the spine and channels, so the target
# density only sets how closely they cluster near their ports.
set place_density      0.60

# Depth of the regions at the north end of the upper channels that hold the
# verdict and alarm output registers
set output_register_depth 20.0

# ---- Pictures ---------------------------------------------------------------

# Of the grid only the M8 and M9 mesh is shown, and the routed picture shows
# the spine's wires on M6 and M7 over the partitions.
set picture_resolution 0.25
set picture_controls(placed) {
    Nets/*               false
    Nets/Power           true
    Nets/Ground          true
    Misc/Instances/Pins  false
    {Shape Types/Pins}   false
    Layers/M1 false  Layers/M2 false  Layers/M3 false  Layers/M4 false
    Layers/M5 false  Layers/M6 false  Layers/M7 false
    Layers/V1 false  Layers/V2 false  Layers/V3 false  Layers/V4 false
    Layers/V5 false  Layers/V6 false  Layers/V7 false  Layers/V8 false
}
set picture_controls(routed) {
    Misc/Instances/Pins  false
    {Shape Types/Pins}   false
    Nets/Power           false
    Nets/Ground          false
}
