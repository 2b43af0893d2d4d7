# ----------------------------------------------------------------------------
# repair.tcl  Electrical and setup repair on placed wires
# ----------------------------------------------------------------------------

source flow/load.tcl
load_stage place
read_constraints

set_dont_use $dont_use_cells
set_routing_layers -signal $route_layer_min-$top_layer -clock $clock_layer_min-$top_layer
estimate_parasitics -placement

# ---- Port buffers -----------------------------------------------------------

# Every switching port meets a buffer first, so the level above sees one
# known load and drive at each pin.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# ---- Electrical -------------------------------------------------------------

# The fan-out limit builds the buffer tree of scan_en, which reaches every
# scan flop and clock gate.
set_max_fanout $max_fanout [current_design]
run_hook repair
set_dont_use $slvt_repair_cells
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
unset_dont_use $slvt_repair_cells
set_dont_use $dont_use_cells

# ---- Setup ------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# Setup repair can remove a buffer that placement had put on an input port
# and that served as its port buffer. Those ports get one again. Outputs are
# left out, since the command buffers every output once more.
buffer_ports -inputs -buffer_cell $port_buffer

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage
