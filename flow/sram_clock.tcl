# ----------------------------------------------------------------------------
# sram_clock.tcl  SRAM clock pins hung early on the register tree
# ----------------------------------------------------------------------------

# clock_arrival PIN CLOCK gives the arrival at a pin, midway between early
# and late, at the slow corner. The timer's own report gives it, so the
# hook of the clock tree stage defines it.
if {[info commands clock_arrival] eq ""} {
    error "sram_clock: no clock_arrival command; the clock tree hook defines it"
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The pins of the ungated nets of each tree, from its port through buffers
# alone: each driver and buffer input, with its place and arrival. A new
# load joins a net best near one of its pins.
proc tree_taps {clock} {
    set block [ord::get_db_block]
    set taps {}
    set queue [list [[$block findBTerm $clock] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            if {[string match $::sram_clock_prefix* [$inst getName]]} continue
            set arrival [clock_arrival [$inst getName]/[[$iterm getMTerm] getName] $clock]
            if {$arrival ne ""} { lappend taps [list $net [lrange [$iterm getAvgXY] 1 2] $arrival] }
            if {[$iterm getIoType] eq "INPUT"} { lappend queue [[$inst findITerm Y] getNet] }
        }
    }
    return $taps
}

# The tree net within reach of a place whose arrival, with the wire to the
# place and a delay still to come, lies nearest to the target
proc nearest_tap {taps place target} {
    set best ""
    set best_error inf
    foreach tap $taps {
        lassign $tap net tap_place arrival
        set length [distance $place $tap_place]
        if {$length > $::reach} continue
        set error [expr {abs($arrival + $::sram_clock_wire * [ord::dbu_to_microns $length] - $target)}]
        if {$error < $best_error} {
            set best $tap
            set best_error $error
        }
    }
    return $best
}

# The nearest point of each row to a place, nearest first. Rows level with
# the macros named in sram_clock_row_skip, from the lowest to the highest,
# hold too few registers for a tree net of the right arrival, so they are
# left out.
proc row_points {place} {
    lassign $place x y
    set skip_low  inf
    set skip_high -inf
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match $::sram_clock_row_skip [$inst getName]]} continue
        set skip_low  [expr {min($skip_low, [[$inst getBBox] yMin])}]
        set skip_high [expr {max($skip_high, [[$inst getBBox] yMax])}]
    }
    set points {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMax] > $skip_low && [$box yMin] < $skip_high} continue
        set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - 1)}]
        set row_y [expr {min(max($y, [$box yMin]), [$box yMax] - 1)}]
        lappend points [list [distance $place [list $row_x $row_y]] $row_x $row_y]
    }
    lmap point [lsort -real -index 0 $points] {lrange $point 1 2}
}

# No cell stands in the pin channels, so each macro clock pin gets a buffer
# of its own in the nearest row, which drives the wire up the channel. The
# buffer's input joins the tree net whose arrival, with the delay of the
# buffer and its wire, lies nearest to the register mean less the lead. That
# delay starts as a guess and is then measured, and the input moves with it.
set reach   [ord::microns_to_dbu $sram_clock_reach]
set clocks  [lsort -unique [lmap sram $srams {lindex $sram 1}]]
set targets [dict create]
set taps    [dict create]
foreach clock $clocks {
    dict set targets $clock [expr {[mean_clock_arrival $clock slow] - $sram_clock_lead}]
    dict set taps $clock [tree_taps $clock]
}

set sram_buffers {}
foreach sram $srams {
    lassign $sram pin clock
    # The nearest row can hold no tree net within reach, and the buffer
    # then goes to the nearest row that has one.
    set tap ""
    foreach place [row_points [lrange [$pin getAvgXY] 1 2]] {
        set tap [nearest_tap [dict get $taps $clock] $place [expr {[dict get $targets $clock] - $sram_clock_guess}]]
        if {$tap ne ""} break
    }
    if {$tap eq ""} { error "cts: no net of $clock within reach of [[$pin getInst] getName]" }
    $pin connect [lindex $tap 0]
    set buffer [insert_buffer -buffer_cell $sram_clock_buffer \
                    -load_pins [get_pins [[$pin getInst] getName]/$sram_clock_pin] \
                    -location [lmap value $place {ord::dbu_to_microns $value}] \
                    -buffer_name $sram_clock_prefix -net_name $sram_clock_prefix]
    set buffer [$block findInst [get_full_name $buffer]]
    lappend sram_buffers [list [[$pin getInst] getName]/$sram_clock_pin $clock $buffer]
}
detailed_placement

for {set round 0} {$round < $sram_clock_rounds} {incr round} {
    estimate_parasitics -placement
    foreach entry $sram_buffers {
        lassign $entry pin clock buffer
        set input [$buffer findITerm A]
        set delay [expr {[clock_arrival $pin $clock] - [clock_arrival [$buffer getName]/A $clock]}]
        set tap [nearest_tap [dict get $taps $clock] [lrange [$input getAvgXY] 1 2] \
                     [expr {[dict get $targets $clock] - $delay}]]
        if {$tap ne "" && [lindex $tap 0] ne [$input getNet]} {
            $input disconnect
            $input connect [lindex $tap 0]
        }
    }
}
estimate_parasitics -placement

foreach entry $sram_buffers {
    lassign $entry pin clock buffer
    set_dont_touch [$buffer getName]
    set lead [expr {[dict get $targets $clock] + $sram_clock_lead - [clock_arrival $pin $clock]}]
    puts [format "cts: %-44s from %-26s %6.1f ps before the register mean" \
              $pin [[[$buffer findITerm A] getNet] getName] $lead]
}
