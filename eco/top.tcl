# ----------------------------------------------------------------------------
# top.tcl  The routed top re-timed with the ECO partition's views
# ----------------------------------------------------------------------------
#
# The ECO changes no port, pin or shape of the partition that the top sees,
# so the top's routed database stands as it is, and only its timing against
# the partition's new Liberty views is read again: one corner a session,
# with the top's routed extraction read before the functional constraints,
# as flow/slack_report.tcl reads the frozen top. The slack goes to
# ECO_TOP_REPORT under the heading that scripts/check_slack.py judges.
#
# Environment: CORNER, ECO_TOP_START (the frozen top's final.odb),
# ECO_TOP_SPEF (its routed extraction), ECO_PARTITION (the ECO partition's
# build folder), SDC_FILE, ECO_TOP_REPORT.

source flow/settings.tcl
set design lcc_top
set build  $::env(BUILD_DIR)
set stage  eco_top
source flow/$design/settings.tcl

# ---- Partition views --------------------------------------------------------

# The top's settings name the frozen partition's folder. Each of its views is
# taken from the ECO partition's folder instead, and must be there.
set frozen_partition build/flow/lcc_channel
set eco_partition    $::env(ECO_PARTITION)
set remapped 0
proc remap {paths} {
    lmap path $paths {
        if {[string first $::frozen_partition/ $path] == 0} {
            set path $::eco_partition/[string range $path [string length $::frozen_partition/] end]
            if {![file exists $path]} { error "eco top: no ECO partition view $path" }
            incr ::remapped
        }
        set path
    }
}
set macro_lefs [remap $macro_lefs]
set corner $::env(CORNER)
set libs($corner) [remap $libs($corner)]
if {$remapped != 2} { error "eco top: $remapped partition views remapped, 2 expected" }
puts "eco top: partition views from $eco_partition"

# ---- Timing -----------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $libs($corner) { read_liberty $lib }
read_db $::env(ECO_TOP_START)
read_spef $::env(ECO_TOP_SPEF)
set ::clock_tree_built 1
set ::env(SDC_MODE) func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set file [open $::env(ECO_TOP_REPORT) w]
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
