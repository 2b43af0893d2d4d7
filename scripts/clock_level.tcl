# ----------------------------------------------------------------------------
# clock_level.tcl  Clock tree figures of one level, one corner and mode
# ----------------------------------------------------------------------------

source flow/settings.tcl

set corner  $::env(CLOCK_CORNER)
set mode    $::env(CLOCK_MODE)
set design  $::env(CLOCK_DESIGN)
set netlist $::env(CLOCK_NETLIST)
set spef    $::env(CLOCK_SPEF)
set sdc     $::env(CLOCK_SDC)
set report  $::env(CLOCK_REPORT)

foreach input [list $netlist $spef $sdc {*}$libs($corner)] {
    if {![file readable $input]} {
        puts "CLOCK TREE ERROR: cannot read $input"
        exit 1
    }
}

foreach lib $libs($corner) { read_liberty $lib }
read_verilog $netlist
link_design $design
read_spef $spef

set ::clock_tree_built 1
set ::env(SDC_MODE) $mode
read_sdc $sdc
set_propagated_clock [all_clocks]

source scripts/clock_tree.tcl
set errors [clock_tree_report $report $corner $mode]
if {$errors > 0} {
    file delete $report
    exit 1
}
puts "clock tree: $corner $mode written to $report"
