# ----------------------------------------------------------------------------
# final.tcl  Fill, checks and the routed views of a level
# ----------------------------------------------------------------------------

set corners {slow fast}
source flow/load.tcl
load_stage eco
set ::clock_tree_built 1
read_constraints

# ---- Fill -------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

# ---- Checks -----------------------------------------------------------------

drt::check_drc -output_file $build/final_drc.rpt
set file [open $build/final_drc.rpt]
set drc_count [regexp -all -line {^violation type} [read $file]]
close $file
set antenna_count [check_antennas -report_file $build/final_antenna.rpt]

# A check of opens by metal alone is the layout tool's own, so its hook
# counts them.
set open_count 0
run_hook final
puts "final: $drc_count router violations, $open_count wiring faults, $antenna_count antenna violations"
check_power_grid -net VDD
check_power_grid -net VSS

# ---- Views ------------------------------------------------------------------

write_db      $build/final.odb
write_def     $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v
write_sdc     $build/final.sdc

source flow/extract.tcl
extract_routed $build/final.spef

# ---- Reports ----------------------------------------------------------------

set report $build/final_timing.rpt
foreach name $corners {
    report_checks -path_delay max -scenes $name -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap input_pins nets fanout} -digits 1 > $report.$name
    report_checks -path_delay min -scenes $name -group_path_count 10 -format full_clock_expanded \
        -digits 1 >> $report.$name
}
puts "final: slack on extracted wires"
report_corner_slack
report_clock_skew
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

if {$drc_count > 0 || $open_count > 0 || $antenna_count > 0} {
    error "final: the routed layout has faults"
}
