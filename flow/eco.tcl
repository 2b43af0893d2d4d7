# ----------------------------------------------------------------------------
# eco.tcl  Timing repair on the routed database
# ----------------------------------------------------------------------------

set corners {slow fast}
source flow/load.tcl
load_stage route

# ---- Extracted timing -------------------------------------------------------

# The routing stage extracted its database in a session of its own, so the
# wires here keep the router's patches. The parasitics are read before the
# constraints, as at sign-off, because the constraints pick the reference
# register of the port budgets from the clock arrivals at the time they are
# read; picked on estimated wires, it moved the port ends by up to 10 ps.
# A level with ROUTED_EXTRACTION = rcx reads the extraction that sign-off
# makes of the routed stage instead (flow/rcx.tcl).
if {[info exists ::env(ROUTED_EXTRACTION)] && $::env(ROUTED_EXTRACTION) eq "rcx"} {
    read_spef $build/route.rcx.spef
} else {
    read_spef $build/route.spef
}
set ::clock_tree_built 1
read_constraints

set_dont_use $dont_use_cells
set_routing_layers -signal $route_layer_min-$top_layer -clock $clock_layer_min-$top_layer
puts "eco: slack on extracted wires before repair"
report_corner_slack

# ---- Port readings ----------------------------------------------------------

# This session holds both corners, so the constraints pick one reference
# register for both, off the one that sign-off picks at each corner alone by
# several picoseconds, the same for every port end of a corner. Where make
# has read the routed stage's port ends one corner a session (route_ports
# tables, from port_windows.tcl), the median difference from this session's
# reading corrects every port end reading here.
set port_offset [dict create max 0.0 min 0.0]
foreach {side corner} {max slow min fast} {
    set table $build/route_ports_$corner.txt
    if {![file exists $table]} continue
    set differences {}
    set file [open $table]
    foreach line [split [read $file] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set pin [get_pins -quiet [lindex $line 0]]
        if {$pin eq ""} continue
        set reading [get_property $pin slack_$side]
        if {$reading in {"" INF -INF}} continue
        lappend differences [expr {[lindex $line 1] - $reading}]
    }
    close $file
    if {![llength $differences]} { error "eco: no port end of $table found" }
    set differences [lsort -real $differences]
    dict set port_offset $side [lindex $differences [expr {[llength $differences] / 2}]]
    puts [format "eco: port ends at the %s corner read %+.1f ps by one session a corner (median of %d, from %+.1f to %+.1f)" \
        $corner [dict get $port_offset $side] [llength $differences] [lindex $differences 0] [lindex $differences end]]
}

proc port_slack {pin side} {
    set slack [get_property $pin slack_$side]
    if {$slack in {"" INF -INF}} { return "" }
    expr {$slack + [dict get $::port_offset $side]}
}

# ---- Port end balance -------------------------------------------------------

# A port end has a narrow window between setup at the slow corner and hold
# at the fast one, about 17 ps at the least, because the port budgets count
# from the late arrival of the reference register and the capture register's
# early one. A buffer moves an end by 30 to 60 ps of setup, far more than the
# window, so the buffers on the single-load chain before each end that is
# nearer either margin than port_balance_goal are swapped among sizes and
# thresholds, one at a time, keeping the swap that leaves the end furthest
# from both margins. Only buffers whose net has one load change, so each swap
# moves no other end.
proc end_margin {pin} {
    set setup [port_slack $pin max]
    set hold  [port_slack $pin min]
    if {$setup eq "" || $hold eq ""} { return "" }
    expr {min($setup - $::eco_setup_margin, $hold - $::eco_hold_margin)}
}

# Buffers on the end's worst setup path, nearest the end first, whose output
# net has one load and no port.
proc single_load_chain {pin} {
    set chain {}
    set path_end [lindex [find_timing_paths -to $pin -path_delay max] 0]
    if {$path_end eq ""} { return {} }
    foreach point [lreverse [get_property $path_end points]] {
        set point_pin [get_property $point pin]
        if {[get_property $point_pin direction] ne "output"} continue
        set inst [get_cells -quiet -of_objects $point_pin]
        if {$inst eq "" || ![string match BUFx* [get_property $inst ref_name]]} continue
        set net [get_nets -quiet -of_objects $point_pin]
        if {$net eq ""} continue
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] != 1} continue
        if {[llength [get_ports -quiet -of_objects $net]] > 0} continue
        lappend chain $inst
    }
    return $chain
}

proc balance_port_ends {ends} {
    set swaps 0
    set worst_before ""
    set worst_after ""
    foreach name $ends {
        # Output ports end paths too, and have no buffer of their own here.
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set margin [end_margin $pin]
        if {$margin eq ""} continue
        if {$worst_before eq "" || $margin < $worst_before} { set worst_before $margin }
        if {$margin < $::port_balance_goal} {
            foreach inst [single_load_chain $pin] {
                set original [get_property $inst ref_name]
                set best_cell $original
                set best $margin
                foreach cell $::port_balance_cells {
                    if {$cell eq $original} continue
                    replace_cell $inst $cell
                    set trial [end_margin $pin]
                    if {$trial ne "" && $trial > $best + 0.2} {
                        set best $trial
                        set best_cell $cell
                    }
                }
                replace_cell $inst $best_cell
                if {$best_cell ne $original} {
                    incr swaps
                    set margin $best
                    puts [format "eco: %s %s to %s, end %s %.1f ps from its nearer margin" \
                        [get_full_name $inst] $original $best_cell $name $margin]
                }
                if {$margin >= $::port_balance_goal} break
            }
        }
        if {$worst_after eq "" || $margin < $worst_after} { set worst_after $margin }
    }
    if {$worst_before eq ""} { set worst_before 0; set worst_after 0 }
    puts [format "eco: %d buffers swapped on port ends; nearest margin %.1f ps before, %.1f ps after" \
        $swaps $worst_before $worst_after]
}

# ---- Launch registers -------------------------------------------------------

# Paths from the top's registers into a partition pin lose about 25 ps to the
# derates on the clock branches that part early, and repair can leave a few
# of them short with every buffer already at its fastest. Their launching
# scan flops have the same pins in every size and threshold, so each one
# behind an end still short of the setup margin takes the variant that
# leaves every end that it drives, and its own data pin, furthest from both
# margins.
proc ends_margin {pins} {
    set worst ""
    foreach pin $pins {
        if {[catch {get_property $pin slack_max} setup] || [catch {get_property $pin slack_min} hold]} continue
        foreach {slack margin} [list $setup $::eco_setup_margin $hold $::eco_hold_margin] {
            if {$slack in {"" INF -INF}} continue
            set value [expr {$slack - $margin}]
            if {$worst eq "" || $value < $worst} { set worst $value }
        }
    }
    return $worst
}

proc speed_launch_registers {} {
    set swaps 0
    set tried {}
    set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max $::eco_setup_margin]
    foreach end $ends {
        set start [get_property $end startpoint]
        if {[catch {get_cells -of_objects $start} inst] || $inst eq ""} continue
        set name [get_full_name $inst]
        if {[dict exists $tried $name]} continue
        dict set tried $name 1
        set original [get_property $inst ref_name]
        if {[lsearch -exact $::launch_register_cells $original] < 0} continue
        set watched [get_pins -of_objects $inst -filter "direction == input"]
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
            set fanout [get_fanout -from $output -endpoints_only]
            if {[llength $fanout] > $::launch_register_fanout} { set watched {}; break }
            lappend watched {*}$fanout
        }
        if {![llength $watched]} continue
        set best [ends_margin $watched]
        if {$best eq ""} continue
        set best_cell $original
        foreach cell $::launch_register_cells {
            if {$cell eq $original} continue
            replace_cell $inst $cell
            set trial [ends_margin $watched]
            if {$trial ne "" && $trial > $best + 0.2} {
                set best $trial
                set best_cell $cell
            }
        }
        replace_cell $inst $best_cell
        if {$best_cell ne $original} {
            incr swaps
            puts [format "eco: %s %s to %s, its ends %.1f ps from their nearer margin" \
                $name $original $best_cell $best]
        }
    }
    puts "eco: $swaps launching registers swapped"
}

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
    # corner on its own, which can move their slack by a picosecond or so.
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
        if {[port_slack $pin max] >= $eco_setup_margin + $port_slack_spread} continue
        if {[port_slack $pin min] < $eco_hold_margin + $port_slack_spread + $hold_buffer_room} continue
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
        set setup [get_property $pin slack_max]
        set hold  [get_property $pin slack_min]
        if {[dict exists $port_ends [get_full_name $pin]]} {
            set margin [expr {$eco_hold_margin + $port_slack_spread}]
            set setup [port_slack $pin max]
            set hold  [port_slack $pin min]
        }
        if {$setup eq "" || $hold eq ""} continue
        if {$hold >= $margin} continue
        if {$setup < $hold_buffer_room} continue
        insert_buffer -buffer_cell $hold_buffer -load_pins $pin \
            -buffer_name eco_hold -net_name eco_hold
        incr padded
    }
    puts "eco: $padded ends padded by a buffer each"
    balance_port_ends [dict keys $port_ends]
    speed_launch_registers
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

source flow/extract.tcl
extract_routed $build/eco.spef
puts "eco: slack on extracted wires after repair"
report_corner_slack
report_design_area
