# ----------------------------------------------------------------------------
# extract.tcl  Extraction of a routed database, with the platform's via values
# ----------------------------------------------------------------------------

# The technology LEF gives the cut layers no resistance, so extraction left
# every via out of the wires' resistance, and read port paths and the clock
# tree several picoseconds faster than sign-off. The platform's RC script
# gives each cut a resistance, in kilohms as its Liberty counts, which the
# cut layers take in ohms before extraction. The database written before
# this keeps the LEF's values.
proc extract_routed {spef} {
    set file [open $::rc_script]
    set lines [split [read $file] \n]
    close $file
    set cuts 0
    foreach line $lines {
        if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm]} {
            set layer [[ord::get_db_tech] findLayer $name]
            if {$layer eq "NULL"} { error "extract: no cut layer $name" }
            $layer setResistance [expr {$kohm * 1000.0}]
            incr cuts
        }
    }
    if {$cuts == 0} { error "extract: no via resistance in $::rc_script" }
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $spef
    read_spef $spef
}
