# ----------------------------------------------------------------------------
# handoff.tcl  Block views of a routed level, one corner a session
# ----------------------------------------------------------------------------

source flow/load.tcl
load_stage final

# ---- Supply pins in pieces --------------------------------------------------

# Splits every RECT of the supply pins (USE POWER or GROUND) along its long
# side into pieces of about piece_um, on the 1 nm grid. The pieces abut, so
# the pin's metal is unchanged.
set supply_piece_um 2.7

proc split_supply_pins {lef piece_um} {
    set out {}
    set supply 0
    set pin ""
    foreach line [split $lef "\n"] {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set pin $name
            set supply 0
        } elseif {$pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
            set supply 1
        } elseif {$pin ne "" && [regexp "^\\s*END\\s+$pin\\s*\$" $line]} {
            set pin ""
            set supply 0
        } elseif {$supply && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
            set nm [lmap v [list $x0 $y0 $x1 $y1] {expr {round($v * 1000)}}]
            lassign $nm x0 y0 x1 y1
            set upright [expr {$y1 - $y0 >= $x1 - $x0}]
            set low  [expr {$upright ? $y0 : $x0}]
            set high [expr {$upright ? $y1 : $x1}]
            set pieces [expr {max(1, round(($high - $low) / ($piece_um * 1000.0)))}]
            for {set i 0} {$i < $pieces} {incr i} {
                set a [expr {$low + round(($high - $low) * double($i) / $pieces)}]
                set b [expr {$low + round(($high - $low) * double($i + 1) / $pieces)}]
                if {$upright} {
                    set box [list $x0 $a $x1 $b]
                } else {
                    set box [list $a $y0 $b $y1]
                }
                lappend out "${indent}RECT [join [lmap v $box {format %.3f [expr {$v / 1000.0}]}] { }] ;"
            }
            continue
        }
        lappend out $line
    }
    if {[string first "USE POWER" $lef] < 0} { error "handoff: no supply pin in the abstract" }
    return [join $out "\n"]
}

# The constraints come without driving cells (SDC_DRIVERS=0), because the
# timing model would count the clock driver into every arc. Each corner has
# a session of its own, because with several loaded every view takes the
# slow corner's clock-to-output.
set ::clock_tree_built 1
set ::env(SDC_MODE) func
read_sdc $::env(SDC_FILE)
read_spef $build/final.spef

set views $build/handoff
file mkdir $views
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# ---- Corner-free views ------------------------------------------------------

if {$corner eq "slow"} {
    # The pin edge band keeps the partition's own wires straight at its pins
    # and is no part of the block.
    set die [[ord::get_db_block] getDieArea]
    foreach obstruction [[ord::get_db_block] getObstructions] {
        set box [$obstruction getBBox]
        if {[$box yMin] == [$die yMin] && [$box yMax] <= [$die yMin] + [ord::microns_to_dbu 0.2]} {
            odb::dbObstruction_destroy $obstruction
        }
    }

    set abstract_options -bloat_occupied_layers
    run_hook handoff
    write_abstract_lef {*}$abstract_options $views/$design.lef

    # The level above mirrors a row of blocks, which a LEF macro allows only
    # with a SYMMETRY statement, and the writer gives none.
    set file [open $views/$design.lef]
    set lef [read $file]
    close $file
    if {![regsub {\n(\s*)CLASS BLOCK ;} $lef "\n\\1CLASS BLOCK ;\n\\1SYMMETRY X Y ;" lef]} {
        error "handoff: no CLASS BLOCK in $views/$design.lef"
    }
    # A drop analysis at the level above feeds a block's supply current into
    # the centre of each supply pin shape. The block's own grid draws that
    # current all along its straps, so each supply strap is listed as pieces
    # of about supply_piece_um, which cover the same metal.
    set lef [split_supply_pins $lef $supply_piece_um]
    set file [open $views/$design.lef w]
    puts -nonewline $file $lef
    close $file
    write_verilog $views/$design.v
    file copy -force $build/final.spef $views/$design.spef
}
