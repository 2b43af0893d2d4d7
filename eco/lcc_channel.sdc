# ----------------------------------------------------------------------------
# lcc_channel.sdc  Channel partition constraints with the variance floor
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. constraints lcc_channel.sdc]

# ---- Variance floor ---------------------------------------------------------

# The floor compare reads the winner's varx through the quantization select
# and clears match before the result registers load. Those registers load in
# the cycle after done rises, and done rises one cycle after the score unit
# enters its done state. The select, the winner flag and the stored varx of
# every hypothesis last change on or before the edge that enters that state,
# and the snapshot floor is fixed for the whole search, so these paths have
# two core cycles. Hold is checked at the launch edge as before.
set floor_sources [get_cells {u_score_unit.q_select* u_score_unit.winner$* u_score_unit.best_varx*
                              u_score_unit.run_varx* u_search_ctrl.snap_spare0*}]
set floor_results [get_cells {u_search_ctrl.result_match$* u_search_ctrl.result_live$*
                              u_search_ctrl.result_mirror$*}]
set_multicycle_path 2 -setup -from $floor_sources -to $floor_results
set_multicycle_path 1 -hold  -from $floor_sources -to $floor_results
