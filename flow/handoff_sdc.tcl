# ----------------------------------------------------------------------------
# handoff_sdc.tcl  Hand-off constraints of a routed level in one mode
# ----------------------------------------------------------------------------

source flow/load.tcl
load_stage final

# The sign-off modes (func, shift) are written, never the flow's own, whose
# free test inputs and reset-pin bounds serve repair alone. The port budgets
# count from the mean arrival of the built tree on the routed parasitics.
set mode $::env(SDC_MODE)
if {$mode ni {func shift}} { error "handoff_sdc: SDC_MODE must be func or shift, not $mode" }

set ::clock_tree_built 1
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc $::env(HANDOFF_SDC)
