# ----------------------------------------------------------------------------
# lcc_channel.sdc  Partition constraints for the ECO's own repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. constraints lcc_channel.sdc]

# ---- Threshold budget -------------------------------------------------------

# The top times the partition's threshold pins by the arcs of its Liberty
# views and kept 11.7 ps on them before the ECO. The floor gates in front of
# the result registers took up to 42 ps from the partition's paths out of
# thresh_q, and the top re-timed with those views missed by 11.5 ps. The
# ECO's repair therefore holds these paths to a budget 40 ps above the
# frozen one, which leaves the arcs about where the frozen partition had
# them. Sign-off, the views and the slack reports read the frozen budget.
if {$sdc_mode ne "shift"} {
    set_input_delay {*}$core_budget -max 245 [get_ports {thresh_q[*]}]
}
