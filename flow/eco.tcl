# ----------------------------------------------------------------------------
# eco.tcl  Timing repair on the routed database
# ----------------------------------------------------------------------------

set corners {slow fast}
source flow/load.tcl
load_stage route
set ::clock_tree_built 1
read_constraints

set_dont_use $dont_use_cells
set_routing_layers -signal $route_layer_min-$top_layer -clock $clock_layer_min-$top_layer

# ---- Extracted timing -------------------------------------------------------

# The routing stage extracted its database in a session of its own, so the
# wires here keep the router's patches.
read_spef $build/route.spef
puts "eco: slack on extracted wires before repair"
report_corner_slack

# ---- Repair -----------------------------------------------------------------

# Only the cells of ends that miss change, and the router then mends the
# nets that they touch.
set setup_worst [worst_slack max]
set hold_worst  [worst_slack min]
puts "eco: worst setup $setup_worst ps, worst hold $hold_worst ps"
if {$setup_worst < $eco_setup_margin || $hold_worst < $eco_hold_margin} {
    set eco_hold_options {}
    run_hook eco
    global_route -start_incremental
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_options

    # The first registers behind the data inputs get wider margins, because
    # sign-off picks the reference register of the port budgets for each
    # corner on its own, which moves their slack by several picoseconds.
    set port_ends {}
    foreach end [get_fanout -from [get_ports $port_data_inputs] -endpoints_only] {
        dict set port_ends [get_full_name $end] 1
    }

    # Hold buffers placed before routing can outlast their need. A port end
    # near the setup margin loses the hold buffer that drives its pin where
    # hold keeps its margin without that buffer's delay.
    set removed {}
    foreach pin [all_registers -data_pins] {
        if {![dict exists $port_ends [get_full_name $pin]]} continue
        if {[get_property $pin slack_max] >= $eco_setup_margin + $port_slack_spread} continue
        if {[get_property $pin slack_min] < $eco_hold_margin + $port_slack_spread + $hold_buffer_room} continue
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} continue
        set inst [get_cells -of_objects $driver]
        if {![string match hold* [get_full_name $inst]]} continue
        lappend removed [get_full_name $inst]
    }
    if {[llength $removed]} {
        remove_buffers {*}$removed
    }
    puts "eco: [llength $removed] hold buffers removed from port ends near the setup margin"

    # Hold repair can leave a few ends. Each gets one buffer before its pin
    # where setup has room for the buffer's slow delay.
    set padded 0
    foreach pin [all_registers -data_pins] {
        set margin $eco_hold_margin
        if {[dict exists $port_ends [get_full_name $pin]]} {
            set margin [expr {$eco_hold_margin + $port_slack_spread}]
        }
        if {[get_property $pin slack_min] >= $margin} continue
        if {[get_property $pin slack_max] < $hold_buffer_room} continue
        insert_buffer -buffer_cell $hold_buffer -load_pins $pin \
            -buffer_name eco_hold -net_name eco_hold
        incr padded
    }
    puts "eco: $padded ends padded by a buffer each"
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer $route_layer_min \
        -top_routing_layer $top_layer -verbose 1
    check_placement -verbose
} else {
    puts "eco: every end meets its margin, nothing to repair"
}

save_stage

# ---- Reports ----------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules
write_spef $build/eco.spef
read_spef $build/eco.spef
puts "eco: slack on extracted wires after repair"
report_corner_slack
report_design_area
