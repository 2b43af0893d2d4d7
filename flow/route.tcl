# ----------------------------------------------------------------------------
# route.tcl  Detailed routing and extracted timing
# ----------------------------------------------------------------------------

set corners {slow fast}
source flow/load.tcl
load_stage groute
set ::clock_tree_built 1
read_constraints

set_routing_layers -signal $route_layer_min-$top_layer -clock $clock_layer_min-$top_layer

# ---- Detailed route ---------------------------------------------------------

# A call that leaves violations can be closed by a further call, which goes
# on from its wires.
run_hook route
for {set call 1} {$call <= $route_calls} {incr call} {
    detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer $route_layer_min \
        -top_routing_layer $top_layer -verbose 1
    set drc_count [drt::detailed_route_num_drvs]
    puts "route: call $call left $drc_count violations"
    if {$drc_count == 0} break
}

set antenna_count [check_antennas -report_file $build/route_antenna.rpt]
if {$antenna_count > 0} { error "route: $antenna_count antenna violations" }

# The database is written before extraction, which drops the router's
# patches.
save_stage
if {$drc_count > 0} { error "route: $drc_count violations are left" }

# ---- Extracted timing -------------------------------------------------------

source flow/extract.tcl
extract_routed $build/route.spef
puts "route: slack on extracted wires"
report_corner_slack
report_clock_skew
report_design_area
