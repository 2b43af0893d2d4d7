# ----------------------------------------------------------------------------
# slack_report.tcl  Routed slack of a level at one corner, as sign-off reads it
# ----------------------------------------------------------------------------
#
# One corner a session, the level's routed parasitics read before the
# functional constraints, so that the port budgets count from the register
# that sign-off picks at that corner. Writes the worst slack of each path
# group, setup and hold, under the heading that check_slack.py reads.
#
# Environment: CORNER (slow or fast), SLACK_SPEF, SLACK_REPORT.

source flow/load.tcl
load_stage final
read_spef $::env(SLACK_SPEF)
set ::clock_tree_built 1
set ::env(SDC_MODE) func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set file [open $::env(SLACK_REPORT) w]
puts $file "final: slack on extracted wires"
foreach {side check} {max setup min hold} {
    puts $file "$check at the $corner corner"
    with_output_to_variable text [list report_checks -path_delay $side -format slack_only]
    puts $file $text
    puts $file ""
}
close $file
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
