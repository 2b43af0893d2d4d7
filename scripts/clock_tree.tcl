# ----------------------------------------------------------------------------
# clock_tree.tcl  Clock insertion delay, skew and slew of a level
# ----------------------------------------------------------------------------

# Sourced by a timing session that has linked and annotated a level. Each
# clock sink is grouped as a top register, a partition register or an SRAM
# clock pin, and its arrival is taken midway between early and late, where
# the symmetric derates cancel, so that the figures are those of the tree
# itself. The slew is read at every pin of the clock network (buffers, gates
# and clock pins).

proc clock_sink_group {pin} {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property $cell ref_name]]} {
        set kind sram
    } else {
        set kind register
    }
    if {[regexp {^(u_channel[0-9]+)/} $name -> partition]} {
        return "$partition.$kind"
    }
    return "own.$kind"
}

proc clock_tree_report {report corner mode} {
    set errors 0
    set out [open $report w]
    puts $out "# corner mode clock group sinks min_ps mean_ps max_ps skew_ps max_sink_slew_ps"

    # Slew at every pin of the clock network: the tree's buffers and the
    # clock gates by name, and the register clock pins below. A search of
    # every pin by property crashed the timer in the flat sessions.
    puts "clock tree: slew at the clock network pins"
    set network [get_pins -of_objects [get_cells -hierarchical {clkbuf_* clkload* *u_icg clockgate*}]]
    set worst_slew 0.0
    set worst_pin ""
    foreach pin $network {
        if {[get_property $pin lib_pin_name] in {ENA SE}} continue
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} continue
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
    }
    if {[llength $network] == 0} {
        puts "CLOCK TREE ERROR: no clock network pin found"
        incr errors
    }

    # Nominal arrivals, midway between early and late
    puts "clock tree: arrivals at the register clock pins"
    set sinks {}
    set unclocked 0
    set unreached 0
    foreach pin [all_registers -clock_pins] {
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 0} {
            incr unclocked
            continue
        }
        set late  [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        set slew  [get_property $pin slew_max]
        if {![clock_tree_finite $late] || ![clock_tree_finite $early] || ![clock_tree_finite $slew]} {
            if {[incr unreached] <= 5} {
                puts "CLOCK TREE ERROR: no arrival at [get_full_name $pin] ($early, $late)"
            }
            incr errors
            continue
        }
        set arrival [expr {($early + $late) / 2.0}]
        set group [clock_sink_group $pin]
        foreach clock $clocks {
            dict lappend sinks [list [get_name $clock] $group] [list $arrival $slew]
        }
    }
    if {$unreached > 0} {
        puts "CLOCK TREE ERROR: $unreached register clock pins without a finite arrival"
    }
    if {$unclocked > 0} {
        puts "CLOCK TREE ERROR: $unclocked register clock pins reached by no clock"
        incr errors
    }
    if {[dict size $sinks] == 0} {
        puts "CLOCK TREE ERROR: no clock reaches a register"
        incr errors
    }

    # One row a clock and group, and one for all registers of a clock
    set registers {}
    foreach key [lsort [dict keys $sinks]] {
        lassign $key clock group
        set values [dict get $sinks $key]
        puts $out [clock_tree_row $corner $mode $clock $group $values]
        if {[string match *.register $group]} { dict lappend registers $clock {*}$values }
    }
    dict for {clock values} $registers {
        puts $out [clock_tree_row $corner $mode $clock all.register $values]
    }

    puts $out "# clock network pins [llength $network], worst slew [format %.1f $worst_slew] ps at $worst_pin"
    close $out
    return $errors
}

proc clock_tree_finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e12}
}

proc clock_tree_row {corner mode clock group values} {
    set arrivals [lmap value $values { lindex $value 0 }]
    set slews    [lmap value $values { lindex $value 1 }]
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    format "%s %s %s %s %d %.1f %.1f %.1f %.1f %.1f" $corner $mode $clock $group [llength $values] \
        $low $mean $high [expr {$high - $low}] [tcl::mathfunc::max {*}$slews]
}
