# ----------------------------------------------------------------------------
# rcx.tcl  Extraction of a routed stage as sign-off extracts it
# ----------------------------------------------------------------------------
#
# The layout tool's own extraction read the long nets of the top, clock
# branches included, several picoseconds faster than sign-off, which
# extracts with OpenROAD's extractor from the DEF: on the routed top of this
# flow one path into a partition pin read +10.2 ps in the flow and -5.0 ps
# at sign-off, with the same constraints and views. This script is run by
# OpenROAD and gives the routed repair and the port readings the same
# parasitics: the stage's DEF with the kit's LEFs, the platform's via
# resistances on the cut layers, and the extraction rules' first corner.
#
# Environment: DESIGN, BUILD_DIR, RCX_STAGE (the stage whose DEF is read),
# RCX_SPEF (the output).

source flow/settings.tcl
set design $::env(DESIGN)
set build  $::env(BUILD_DIR)
source flow/$design/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $build/$::env(RCX_STAGE).def

# The platform's RC script gives each cut a resistance in kilohms, as its
# Liberty counts; the cut layers take it in ohms.
set file [open $rc_script]
set lines [split [read $file] \n]
close $file
set cuts 0
foreach line $lines {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm]} {
        set layer [[ord::get_db_tech] findLayer $name]
        if {$layer eq "NULL"} { error "rcx: no cut layer $name" }
        $layer setResistance [expr {$kohm * 1000.0}]
        incr cuts
    }
}
if {$cuts == 0} { error "rcx: no via resistance in $rc_script" }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(RCX_SPEF)
puts "rcx: $::env(RCX_STAGE) extracted to $::env(RCX_SPEF)"
