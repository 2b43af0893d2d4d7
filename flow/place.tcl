# ----------------------------------------------------------------------------
# place.tcl  Global placement and scan chains stitched by location
# ----------------------------------------------------------------------------

source flow/load.tcl
load_stage scan
read_constraints

set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $route_layer_min-$top_layer -clock $clock_layer_min-$top_layer

# ---- Steps of the level before placement ------------------------------------

if {[file exists flow/$design/preplace.tcl]} {
    source flow/$design/preplace.tcl
}

# ---- First placement --------------------------------------------------------

run_hook place
global_placement -timing_driven -density $place_density

# ---- Scan chains ------------------------------------------------------------

source flow/stitch.tcl

# ---- Placement with the chains ----------------------------------------------

global_placement -incremental -timing_driven -density $place_density

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage
