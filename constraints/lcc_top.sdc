# ----------------------------------------------------------------------------
# lcc_top.sdc  Top level constraints
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] lcc_clocks.sdc]

# ---- Port groups ------------------------------------------------------------

set camera_inputs   [get_ports {cam_tdata[*] cam_tvalid[*] cam_tlast[*] cam_tuser[*]}]
set camera_outputs  [get_ports {cam_tready[*]}]
set display_inputs  [get_ports {disp_tdata[*] disp_tvalid[*] disp_tlast[*] disp_tuser[*]}]
set display_outputs [get_ports {disp_tready[*]}]
set verdict_outputs [get_ports {verdict_* alarm_*}]
set ring_inputs     [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs    [get_ports {ring_out_data[*] ring_out_valid}]
set core_scan_in    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                                scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                                scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set ring_scan_in    [get_ports {scan_in[8]}]
set ring_scan_out   [get_ports {scan_out[8]}]
set test_inputs     [get_ports {scan_en test_mode}]

set all_data_inputs  [concat $camera_inputs $display_inputs $ring_inputs $core_scan_in $ring_scan_in $test_inputs]
set all_data_outputs [concat $camera_outputs $display_outputs $verdict_outputs $ring_outputs $core_scan_out $ring_scan_out]

# ---- Drivers and loads ------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk_core clk_ring rst_core_n rst_ring_n}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $all_data_inputs
set_load 10 $all_data_outputs

# ---- clk_core interfaces ----------------------------------------------------

set core_budget [at_mean_arrival clk_core]

if {$sdc_mode ne "shift"} {
    # camera streams from the ISP across the die
    set_input_delay  {*}$core_budget -max 390 $camera_inputs
    set_input_delay  {*}$core_budget -min 0   $camera_inputs
    set_output_delay {*}$core_budget -max 390 $camera_outputs
    set_output_delay {*}$core_budget -min 0   $camera_outputs

    # display controller readback
    set_input_delay  {*}$core_budget -max 320 $display_inputs
    set_input_delay  {*}$core_budget -min 0   $display_inputs
    set_output_delay {*}$core_budget -max 320 $display_outputs
    set_output_delay {*}$core_budget -min 0   $display_outputs

    # verdicts and alarms to the safety island
    set_output_delay {*}$core_budget -max 355 $verdict_outputs
    set_output_delay {*}$core_budget -min 0   $verdict_outputs

    # scan ports, which carry no data in func but reach functional flops
    set_input_delay  {*}$core_budget -max 200 $core_scan_in
    set_input_delay  {*}$core_budget -min 0   $core_scan_in
    set_output_delay {*}$core_budget -max 200 $core_scan_out
    set_output_delay {*}$core_budget -min 0   $core_scan_out
}

# test inputs, held in sign-off and free in the flow
if {$sdc_mode eq "func"} {
    set_input_delay  {*}$core_budget -max 200 $test_inputs
    set_input_delay  {*}$core_budget -min 0   $test_inputs
}
if {$sdc_mode eq "flow"} {
    set_input_delay  {*}$core_budget -max 0 $test_inputs
    set_input_delay  {*}$core_budget -min 0 $test_inputs

    # Both test inputs are constant in every sign-off mode, so their paths
    # into the ring clock's gates need no crossing bound in the flow.
    set_false_path -from $test_inputs -to [get_clocks clk_ring]
}

# every core port in scan shift
if {$sdc_mode eq "shift"} {
    set_input_delay  {*}$core_budget -max 2000 [concat $camera_inputs $display_inputs $core_scan_in]
    set_input_delay  {*}$core_budget -min 0    [concat $camera_inputs $display_inputs $core_scan_in]
    set_output_delay {*}$core_budget -max 2000 [concat $camera_outputs $display_outputs $verdict_outputs $core_scan_out]
    set_output_delay {*}$core_budget -min 0    [concat $camera_outputs $display_outputs $verdict_outputs $core_scan_out]
}

# ---- clk_ring interfaces ----------------------------------------------------

set ring_budget [at_mean_arrival clk_ring]

# register ring and its scan chain
set_input_delay  {*}$ring_budget -max 2000 [concat $ring_inputs $ring_scan_in]
set_input_delay  {*}$ring_budget -min 0    [concat $ring_inputs $ring_scan_in]
set_output_delay {*}$ring_budget -max 2000 [concat $ring_outputs $ring_scan_out]
set_output_delay {*}$ring_budget -min 0    [concat $ring_outputs $ring_scan_out]

# ---- Partition reset pins ---------------------------------------------------

# The reset bound of one core period counts from the reset ports to the
# reset synchronizers inside the partitions, which take 100 ps of it from
# their reset pins (the partition's constraints). The top takes the other
# 609 ps up to those pins. A partition's timing view checks its reset pins
# against the partition's own clock pin, and that check subtracts the
# clock's latency inside the partition, which a bound that ignores clock
# latency must not count, so the view cannot hold the top to its share.
# The flow's mode sets that check aside at each partition block and bounds
# the pins by 609 ps, so that repair meets the share. Sign-off's modes keep
# the view's check, which no set_max_delay to an inner pin replaces there,
# and the whole path is judged by flat timing of both levels, where the
# partitions are no blocks and the bound from the port reaches the
# synchronizers.
if {$sdc_mode eq "flow"} {
    foreach partition [get_cells -quiet u_channel*] {
        if {[get_property $partition is_hierarchical]} continue
        set_disable_timing -from clk_core -to rst_core_n $partition
        set_disable_timing -from clk_ring -to rst_ring_n $partition
        set_max_delay -ignore_clock_latency 609 -from [get_ports rst_core_n] \
            -to [get_pins [get_full_name $partition]/rst_core_n]
        set_max_delay -ignore_clock_latency 609 -from [get_ports rst_ring_n] \
            -to [get_pins [get_full_name $partition]/rst_ring_n]
    }
}
