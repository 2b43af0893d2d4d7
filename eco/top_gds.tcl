# ----------------------------------------------------------------------------
# top_gds.tcl  Stream of the frozen top's layout with the ECO partition
# ----------------------------------------------------------------------------
#
# The stream of flow/gds.tcl, from the frozen top's final.def, with the
# partition's abstract and GDS taken from the ECO partition's build folder.
#
# Environment: ECO_TOP_DEF, ECO_PARTITION, ECO_TOP_GDS.

source flow/settings.tcl
set design lcc_top
source flow/$design/settings.tcl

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
set macro_gds  [remap $macro_gds]
if {$remapped != 2} { error "eco top: $remapped partition views remapped, 2 expected" }

set lef_files [concat [list $tech_lef] $cell_lefs $macro_lefs]
set gds_files [concat $cell_gds $macro_gds]
exec klayout -zz -r flow/gds.py \
    -rd def_file=$::env(ECO_TOP_DEF) -rd gds_out=$::env(ECO_TOP_GDS) -rd tech_file=$tech_lyt \
    -rd lef_files=[join $lef_files] -rd gds_files=[join $gds_files] \
    -rd empty_cells=[join $gds_empty_cells] >@ stdout 2>@ stderr
