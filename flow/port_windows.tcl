# ----------------------------------------------------------------------------
# port_windows.tcl  Slack of the port ends at one corner, as sign-off times it
# ----------------------------------------------------------------------------
#
# Sign-off times each corner in a session of its own, and the port budgets
# then count from the register whose clock arrives nearest the mean at that
# corner alone. A session with both corners picks one register for both, a
# few picoseconds off. This session loads one corner and the functional
# constraints, as sign-off does, and writes the slack of every first register
# behind the data inputs: setup at the slow corner, hold at the fast one.
# Each line also names the hold buffers that drive the end in a chain, from
# the pin back, with the delay of each at this corner.
#
# Environment: CORNER (slow or fast), PORT_STAGE (the database), PORT_SPEF,
# PORT_TABLE (the output).

source flow/load.tcl
load_stage $::env(PORT_STAGE)
# The parasitics come first, as at sign-off, because the constraints pick the
# reference register from the clock arrivals at the time they are read.
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
set ::env(SDC_MODE) func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set side [expr {$corner eq "slow" ? "max" : "min"}]
set rise_fall {rise fall}

# Delay of a buffer at this corner, the worse edge for the check.
proc buffer_delay {inst} {
    global side
    set in  [get_pins -of_objects $inst -filter "direction == input"]
    set out [get_pins -of_objects $inst -filter "direction == output"]
    set delays {}
    foreach edge {rise fall} {
        set a [get_property $in  arrival_${side}_$edge]
        set b [get_property $out arrival_${side}_$edge]
        if {$a eq "" || $b eq "" || $a eq "INF" || $b eq "INF" || $a eq "-INF" || $b eq "-INF"} continue
        lappend delays [expr {$b - $a}]
    }
    if {![llength $delays]} { return 0.0 }
    if {$side eq "max"} { return [tcl::mathfunc::max {*}$delays] }
    return [tcl::mathfunc::min {*}$delays]
}

set table [open $::env(PORT_TABLE) w]
puts $table "# port ends at the $corner corner: pin, [expr {$side eq "max" ? "setup" : "hold"}] slack in ps, hold buffers (name delay) from the pin back"
set count 0
foreach end [get_fanout -from [get_ports $port_data_inputs] -endpoints_only] {
    set pin_name [get_full_name $end]
    set slack [get_property $end slack_$side]
    if {$slack eq "" || $slack eq "INF"} continue
    set chain {}
    set pin $end
    while {1} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} break
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads] != 1} break
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} break
        set inst [get_cells -of_objects $driver]
        set inst_name [get_full_name $inst]
        if {![string match hold* $inst_name] && ![string match eco_hold* $inst_name]} break
        lappend chain $inst_name [format %.2f [buffer_delay $inst]]
        set pin [get_pins -of_objects $inst -filter "direction == input"]
    }
    puts $table [format "%s %.2f %s" $pin_name $slack $chain]
    incr count
}
close $table
puts "port windows: $count ends at the $corner corner written to $::env(PORT_TABLE)"
