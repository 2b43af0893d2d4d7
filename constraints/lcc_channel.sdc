# ----------------------------------------------------------------------------
# lcc_channel.sdc  Channel partition constraints
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] lcc_clocks.sdc]

# ---- Port groups ------------------------------------------------------------

set stream_inputs  [get_ports {cam_tdata[*] cam_tvalid cam_tlast cam_tuser
                               disp_tdata[*] disp_tvalid disp_tlast disp_tuser
                               thresh_q[*]}]
set stream_outputs [get_ports {cam_tready disp_tready verdict_* rpt_data[*] rpt_valid}]
set ring_inputs    [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs   [get_ports {ring_out_data[*] ring_out_valid}]
set core_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                               scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                               scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set ring_scan_in   [get_ports {scan_in[8]}]
set ring_scan_out  [get_ports {scan_out[8]}]
set test_inputs    [get_ports {scan_en test_mode}]

# ---- Drivers and loads ------------------------------------------------------

# Timing views are written with SDC_DRIVERS=0, because a driving cell on the clock
# port would be counted into every arc of the view.
if {![info exists ::env(SDC_DRIVERS)] || $::env(SDC_DRIVERS)} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk_core clk_ring rst_core_n rst_ring_n}]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $stream_inputs $ring_inputs $core_scan_in $ring_scan_in $test_inputs]
}
set_load 10 [concat $stream_outputs $ring_outputs $core_scan_out $ring_scan_out]

# ---- clk_core interfaces ----------------------------------------------------

set core_budget [at_mean_arrival clk_core]

# streams, threshold and verdicts to and from the spine registers
if {$sdc_mode ne "shift"} {
    set_input_delay  {*}$core_budget -max 205 $stream_inputs
    set_input_delay  {*}$core_budget -min 0   $stream_inputs
    set_output_delay {*}$core_budget -max 140 $stream_outputs
    set_output_delay {*}$core_budget -min 0   $stream_outputs
    set_input_delay  {*}$core_budget -max 205 $core_scan_in
    set_input_delay  {*}$core_budget -min 0   $core_scan_in

    # The scan outputs of u_channel5 are the top's scan_out ports, whose
    # 200 ps budget also pays for about 115 ps of repeated wire and for the
    # skew between the partition's registers and the top's.
    set_output_delay {*}$core_budget -max 380 $core_scan_out
    set_output_delay {*}$core_budget -min 0   $core_scan_out
}

# test inputs, held in sign-off and free in the flow
if {$sdc_mode eq "func"} {
    set_input_delay  {*}$core_budget -max 205 $test_inputs
    set_input_delay  {*}$core_budget -min 0   $test_inputs
}
if {$sdc_mode eq "flow"} {
    set_input_delay  {*}$core_budget -max 0 $test_inputs
    set_input_delay  {*}$core_budget -min 0 $test_inputs

    # Both test inputs are constant in every sign-off mode, so their paths
    # into the ring clock's gates need no crossing bound in the flow.
    set_false_path -from $test_inputs -to [get_clocks clk_ring]
}

# scan shift, partition to partition at 5 ns
if {$sdc_mode eq "shift"} {
    set_input_delay  {*}$core_budget -max 3000 [concat $stream_inputs $core_scan_in]
    set_input_delay  {*}$core_budget -min 0    [concat $stream_inputs $core_scan_in]
    set_output_delay {*}$core_budget -max 3000 [concat $stream_outputs $core_scan_out]
    set_output_delay {*}$core_budget -min 0    [concat $stream_outputs $core_scan_out]
}

# ---- clk_ring interfaces ----------------------------------------------------

set ring_budget [at_mean_arrival clk_ring]

# register ring and its scan chain, partition to partition
set_input_delay  {*}$ring_budget -max 3000 [concat $ring_inputs $ring_scan_in]
set_input_delay  {*}$ring_budget -min 0    [concat $ring_inputs $ring_scan_in]
set_output_delay {*}$ring_budget -max 3000 [concat $ring_outputs $ring_scan_out]
set_output_delay {*}$ring_budget -min 0    [concat $ring_outputs $ring_scan_out]

# ---- Reset budget -----------------------------------------------------------

# The reset bound of one core period counts from the top's reset port to the
# reset synchronizers inside the partition. The partition takes 100 ps of it
# from its reset pins, and the top the other 609 ps up to those pins.
set_max_delay -ignore_clock_latency 100 -from [get_ports {rst_core_n rst_ring_n}]
