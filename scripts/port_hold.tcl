# ----------------------------------------------------------------------------
# port_hold.tcl  Hold ends of the top, flat or alone, in parts
# ----------------------------------------------------------------------------

set reading $::env(PORT_HOLD_READING)
set table   $::env(PORT_HOLD_TABLE)

# ---- Comparison of two readings ---------------------------------------------

# Joins the end tables of two readings (PORT_HOLD_FIRST, PORT_HOLD_SECOND) and
# lists every end of either with each part as second minus first. An end that
# only one reading lists lies above the other's limit and is left out.
proc read_ends {file} {
    if {![file readable $file]} {
        puts "PORT HOLD ERROR: cannot read $file"
        exit 1
    }
    set ends {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[string match #* $line]} continue
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] != 9 || ![string is double -strict [lindex $fields end]]} {
            puts "PORT HOLD ERROR: unparsed line in $file: $line"
            exit 1
        }
        dict set ends [lindex $fields 0] [lrange $fields 1 end]
    }
    close $channel
    if {![dict size $ends]} {
        puts "PORT HOLD ERROR: no end in $file"
        exit 1
    }
    return $ends
}

if {$reading eq "compare"} {
    set first  [read_ends $::env(PORT_HOLD_FIRST)]
    set second [read_ends $::env(PORT_HOLD_SECOND)]
    set rows {}
    dict for {end values} $first {
        if {![dict exists $second $end]} continue
        set other [dict get $second $end]
        set deltas [lmap a [lrange $values 1 end] b [lrange $other 1 end] { expr {$b - $a} }]
        lappend rows [list $end [lindex $values 0] [lindex $values 1] [lindex $other 1] {*}[lrange $deltas 1 end]]
    }
    set out [open $table w]
    puts $out "# first $::env(PORT_HOLD_FIRST), second $::env(PORT_HOLD_SECOND), differences second minus first"
    puts $out "# end start slack_first_ps slack_second_ps launch_ps partition_ps top_ps data_ps capture_ps check_ps"
    foreach row [lsort -real -index 2 $rows] {
        puts $out [format "%s %s %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f" {*}$row]
    }
    close $out
    puts "port hold: [llength $rows] ends in both readings, in $table"
    exit 0
}

# ---- Inputs -----------------------------------------------------------------

source flow/settings.tcl

set corner    fast
set end_limit $::env(PORT_HOLD_LIMIT)

if {$reading ni {flat alone alone_blocks}} {
    puts "PORT HOLD ERROR: PORT_HOLD_READING must be flat, alone or alone_blocks, not $reading"
    exit 1
}
set inputs [list $::env(PORT_HOLD_TOP_NETLIST) $::env(PORT_HOLD_TOP_SPEF) $::env(PORT_HOLD_SDC) \
                 $::env(SIGNOFF_SDC_HELPER) {*}$libs($corner)]
if {$reading eq "flat"} {
    lappend inputs $::env(PORT_HOLD_PARTITION_NETLIST) $::env(PORT_HOLD_PARTITION_SPEF)
} else {
    lappend inputs $::env(PORT_HOLD_PARTITION_LIB)
}
foreach input $inputs {
    if {![file readable $input]} {
        puts "PORT HOLD ERROR: cannot read $input"
        exit 1
    }
}

# ---- Netlists ---------------------------------------------------------------

foreach lib $libs($corner) { read_liberty $lib }
if {$reading eq "flat"} {
    read_verilog $::env(PORT_HOLD_PARTITION_NETLIST)
} else {
    read_liberty $::env(PORT_HOLD_PARTITION_LIB)
}
read_verilog $::env(PORT_HOLD_TOP_NETLIST)
link_design lcc_top

set partitions [lmap cell [get_cells -filter "ref_name == lcc_channel" *] { get_full_name $cell }]
if {[llength $partitions] != 6} {
    puts "PORT HOLD ERROR: [llength $partitions] lcc_channel instances, 6 expected"
    exit 1
}

# ---- Parasitics -------------------------------------------------------------

read_spef $::env(PORT_HOLD_TOP_SPEF)
if {$reading eq "flat"} {
    foreach partition $partitions {
        read_spef -path $partition $::env(PORT_HOLD_PARTITION_SPEF)
    }
}

# ---- Constraints ------------------------------------------------------------

# The reference register of the port budgets is picked as each reading of the
# project picks it. Flat timing narrows the arrival helper to the top's own
# registers. Alone, sign-off leaves the partition and SRAM blocks out by the
# layout's block masters, which this timer lacks, so they are named here. The
# alone_blocks reading keeps the blocks' clock pins among the sinks, as the
# helper does in a timer without a layout.
set ::clock_tree_built 1
source $::env(SIGNOFF_SDC_HELPER)
rename ::clock_arrival::latencies ::clock_arrival::all_latencies
switch $reading {
    flat {
        proc ::clock_arrival::latencies {{skip {}}} {
            set own {}
            dict for {clock pins} [::clock_arrival::all_latencies $skip] {
                dict for {pin corners} $pins {
                    if {[regexp -all / [sta::get_full_name $pin]] == 1} { dict set own $clock $pin $corners }
                }
            }
            return $own
        }
    }
    alone {
        proc ::clock_arrival::latencies {{skip {}}} {
            ::clock_arrival::all_latencies [concat $skip lcc_channel fakeram_256x64]
        }
    }
    alone_blocks {
        proc ::clock_arrival::latencies {{skip {}}} {
            ::clock_arrival::all_latencies $skip
        }
    }
}
set ::env(SDC_MODE) func
read_sdc $::env(PORT_HOLD_SDC)

set references [array names ::clock_arrival::chosen clk_core,*]
if {[llength $references] != 1} {
    puts "PORT HOLD ERROR: [llength $references] reference registers for clk_core, 1 expected"
    exit 1
}
set reference $::clock_arrival::chosen([lindex $references 0])

# ---- Clock sinks and mean arrival -------------------------------------------

# The same sinks and mean as the helper took. The sinks nearest the mean are
# listed with their early arrival, which launches every input port's hold path.
set sinks [dict get [::clock_arrival::latencies] clk_core]
set mean_ps [mean_clock_arrival clk_core]
set reference_early [get_property $reference arrival_min_rise]
set reference_late  [get_property $reference arrival_max_rise]
puts [format "port hold: %s reading, %d clk_core sinks, mean %.3f ps" $reading [dict size $sinks] $mean_ps]
puts [format "port hold: reference %s, early %.3f, late %.3f ps" \
    [get_full_name $reference] $reference_early $reference_late]

set near {}
dict for {pin corners} $sinks {
    set mid [sta::time_sta_ui [lindex [dict values $corners] 0]]
    if {abs($mid - $mean_ps) > $::env(PORT_HOLD_NEAR)} continue
    lappend near [list [expr {abs($mid - $mean_ps)}] [get_full_name $pin] $mid \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
set out [open [file rootname $table].sinks w]
puts $out "# reading $reading, [dict size $sinks] sinks, mean_ps [format %.3f $mean_ps]"
puts $out "# sink offset_ps mid_ps early_ps late_ps"
foreach row [lsort -real -index 0 $near] {
    lassign $row offset name mid early late
    puts $out [format "%s %.3f %.3f %.3f %.3f" $name $offset $mid $early $late]
}
close $out

# Spread of the early arrival among the sinks in each band around the mean
foreach band {0.01 0.1 0.5} {
    set earlies [lmap row $near { if {[lindex $row 0] > $band} continue; lindex $row 3 }]
    if {![llength $earlies]} {
        puts [format "port hold: no sink within %.2f ps of the mean" $band]
        continue
    }
    set least [tcl::mathfunc::min {*}$earlies]
    set most  [tcl::mathfunc::max {*}$earlies]
    puts [format "port hold: %4d sinks within %.2f ps of the mean, early %.3f to %.3f ps (%.2f)" \
        [llength $earlies] $band $least $most [expr {$most - $least}]]
}

# ---- Ends in parts ----------------------------------------------------------

proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e6}
}

# Arrival at the top's driver of a partition's clock pin, early
proc partition_clock_arrival {partition} {
    set net [get_nets -of_objects [get_pins $partition/clk_core]]
    foreach pin [get_pins -of_objects $net -filter "direction == output"] {
        if {[regexp -all / [get_full_name $pin]] == 1} {
            return [get_property $pin arrival_min_rise]
        }
    }
    foreach port [get_ports -quiet [get_name $net]] { return [get_property $port arrival_min_rise] }
    return ""
}

# The table is renamed into place at the end, so that a session that stops
# early leaves none for the comparison.
set out [open $table.part w]
puts $out "# reading $reading, reference [get_full_name $reference], mean_ps [format %.3f $mean_ps],\
    reference_early_ps [format %.3f $reference_early], reference_late_ps [format %.3f $reference_late]"
puts $out "# end start slack_ps launch_ps partition_ps top_ps data_ps capture_ps check_ps"

set ends 0
set timed 0
foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if {[regexp -all / $name] != 1 || [regexp {^u_channel[0-9]+/} $name]} continue
    set slack [get_property $pin slack_min]
    if {![finite $slack]} continue
    incr timed
    if {$slack > $end_limit} continue

    set path_end [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path_end eq ""} {
        puts "PORT HOLD ERROR: no hold path to $name, whose slack is $slack ps"
        exit 1
    }
    set points [get_property $path_end points]
    set data [get_property [lindex $points end] arrival]
    set required [get_property [lindex $points end] required]
    set start [get_property $path_end startpoint]
    set start_name [get_full_name $start]
    set capture [get_property [get_property $path_end endpoint_clock_pin] arrival_max_rise]

    # Launch, partition and top parts of the data arrival. A port launches at
    # its reference register's early arrival plus the minimum input delay.
    # A partition launches at the top's driver of its clock pin, and its part
    # runs to the first pin outside it, which is a pin of the top either way.
    set partition_part 0.0
    set launch [get_property [lindex $points 0] arrival]
    set boundary $launch
    if {[regexp {^(u_channel[0-9]+)/} $start_name -> partition]} {
        set launch [partition_clock_arrival $partition]
        set boundary ""
        foreach point $points {
            if {![string match $partition/* [get_full_name [get_property $point pin]]]} {
                set boundary [get_property $point arrival]
                break
            }
        }
    }
    foreach value [list $launch $boundary $capture $data $required] {
        if {![finite $value]} {
            puts "PORT HOLD ERROR: no arrival on the path to $name"
            exit 1
        }
    }
    if {$launch ne $boundary} {
        set partition_part [expr {$boundary - $launch}]
    }
    set top_part [expr {$data - $boundary}]
    puts $out [format "%s %s %.3f %.3f %.3f %.3f %.3f %.3f %.3f" $name $start_name $slack \
        $launch $partition_part $top_part $data $capture [expr {$required - $capture}]]
    incr ends
}
close $out

if {$timed == 0} {
    puts "PORT HOLD ERROR: no top register end with a hold check"
    exit 1
}
file rename -force $table.part $table
puts "port hold: $ends of $timed top register ends at or under $end_limit ps in $table"
