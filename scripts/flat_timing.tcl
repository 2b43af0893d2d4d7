# ----------------------------------------------------------------------------
# flat_timing.tcl  Both levels timed flat, one corner and mode
# ----------------------------------------------------------------------------

source flow/settings.tcl

set corner            $::env(FLAT_CORNER)
set mode              $::env(FLAT_MODE)
set top_netlist       $::env(FLAT_TOP_NETLIST)
set top_spef          $::env(FLAT_TOP_SPEF)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set partition_spef    $::env(FLAT_PARTITION_SPEF)
set sdc_file          $::env(FLAT_SDC)
set report            $::env(FLAT_REPORT)

foreach input [list $top_netlist $top_spef $partition_netlist $partition_spef $sdc_file {*}$libs($corner)] {
    if {![file readable $input]} {
        puts "FLAT TIMING ERROR: cannot read $input"
        exit 1
    }
}

# ---- Netlists ---------------------------------------------------------------

# The partition's own netlist stands in for its timing view, so paths that
# cross the boundary are timed through its cells and wires.
foreach lib $libs($corner) { read_liberty $lib }
read_verilog $partition_netlist
read_verilog $top_netlist
link_design lcc_top

set partitions {}
foreach cell [get_cells -filter "ref_name == lcc_channel" *] {
    lappend partitions [get_full_name $cell]
}
if {[llength $partitions] == 0} {
    puts "FLAT TIMING ERROR: no lcc_channel instance in $top_netlist"
    exit 1
}

# ---- Parasitics -------------------------------------------------------------

read_spef $top_spef
foreach partition $partitions {
    read_spef -path $partition $partition_spef
}

# A driver without parasitics is timed with no wire. A few are expected
# (open outputs, and ideal clock nets before the tree), a wrong path is not.
sta::with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts "FLAT TIMING ERROR: no parasitic annotation report"
    exit 1
}
set instances [llength [get_cells -hierarchical *]]
set unannotated_limit [expr {int($::env(FLAT_UNANNOTATED_SHARE) * $instances)}]
if {$unannotated > $unannotated_limit} {
    puts "FLAT TIMING ERROR: $unannotated drivers lack parasitics, at most $unannotated_limit of $instances instances"
    exit 1
}

# ---- Constraints ------------------------------------------------------------

# Each corner and mode has a session of its own, as at sign-off, because
# constraints that find clock arrivals mix scenes read into one session.
# The clock tree is taken as built once the top is routed.
set ::clock_tree_built $::env(FLAT_CLOCK_TREE)

# Port budgets count from the mean clock arrival at the top's own registers,
# as when the top is timed alone with the partition as a block. The arrival
# helper is narrowed to them here, because the partitions' flops, later on
# the tree, would otherwise move the reference of every top port.
source $::env(SIGNOFF_SDC_HELPER)
rename ::clock_arrival::latencies ::clock_arrival::all_latencies
proc ::clock_arrival::latencies {{skip {}}} {
    set own {}
    dict for {clock pins} [::clock_arrival::all_latencies $skip] {
        dict for {pin corners} $pins {
            if {[regexp -all / [sta::get_full_name $pin]] == 1} { dict set own $clock $pin $corners }
        }
    }
    return $own
}
set ::env(SDC_MODE) $mode
read_sdc $sdc_file

# ---- Results ----------------------------------------------------------------

# The same figures as report_worst_slack and report_tns. A worst slack of
# INF means that nothing was timed.
set values {}
foreach check {max min} {
    set slack    [sta::format_time [sta::worst_slack_cmd $check] 2]
    set negative [sta::format_time [sta::total_negative_slack_cmd $check] 2]
    if {![regexp {^-?[0-9.]+$} $slack]} {
        puts "FLAT TIMING ERROR: no timed path for $check in $mode (worst slack $slack)"
        exit 1
    }
    lappend values $slack $negative
}

set out [open $report w]
puts $out "# corner mode setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps"
puts $out "$corner $mode [join $values { }]"
close $out
puts "flat timing: $corner $mode setup WNS [lindex $values 0] TNS [lindex $values 1]\
      hold WNS [lindex $values 2] TNS [lindex $values 3] ps"

set paths [file rootname $report].paths
report_checks -path_delay max -group_path_count 10 -format end > $paths
report_checks -path_delay min -group_path_count 10 -format end >> $paths
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1 >> $paths
puts "flat timing: $unannotated of $instances drivers without parasitics, paths in $paths"

# ---- Clock tree -------------------------------------------------------------

# Insertion delay and skew over the registers of both levels, which the
# sign-off figures of either level alone do not show
source scripts/clock_tree.tcl
set clock_report [file rootname $report].clock
# A failure here fails make clock-tree, which needs this file, and leaves the
# timing figures above standing.
if {[clock_tree_report $clock_report $corner $mode] > 0} {
    file delete $clock_report
    puts "flat timing: no clock tree figures"
    exit 0
}
puts "flat timing: clock tree figures in $clock_report"
