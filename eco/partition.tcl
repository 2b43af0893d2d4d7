# ----------------------------------------------------------------------------
# partition.tcl  Gate patch placed and routed on the frozen partition
# ----------------------------------------------------------------------------

set corners {slow fast}
source flow/load.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints

set_dont_use $dont_use_cells
set_routing_layers -signal $route_layer_min-$top_layer -clock $clock_layer_min-$top_layer
set_global_routing_layer_adjustment $route_layer_min-$top_layer $route_adjustment

set db    [ord::get_db]
set block [ord::get_db_block]

# ---- Names ------------------------------------------------------------------

# The patch names objects as the written netlist does, without the escapes
# that the database keeps in some names.
proc plain {name} { string map {\\ ""} $name }

# The frozen database keeps the brackets of a synthesized name escaped, as
# read from the netlist, and a new cell is named the same way.
proc escaped {name} { string map {[ \\[ ] \\]} $name }

foreach inst [$block getInsts] { set inst_of([plain [$inst getName]]) $inst }
foreach net  [$block getNets]  { set net_of([plain [$net getName]]) $net }

proc find_inst {name} {
    if {![info exists ::inst_of($name)]} { error "eco: no instance $name in the database" }
    return $::inst_of($name)
}

proc find_net {name} {
    if {![info exists ::net_of($name)]} { error "eco: no net $name in the database" }
    return $::net_of($name)
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} { error "eco: [$inst getName] has no pin $pin" }
    return $iterm
}

# ---- Fill -------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# ---- Patch ------------------------------------------------------------------

set touched [dict create]
set added {}
set removed 0
set file [open $::env(ECO_PATCH)]
foreach line [split [read $file] \n] {
    if {$line eq ""} continue
    lassign $line verb first second third
    switch -- $verb {
        add {
            set master [$db findMaster $second]
            if {$master eq "NULL" || $master eq ""} { error "eco: no master $second" }
            set inst [odb::dbInst_create $block $master [escaped $first]]
            set inst_of($first) $inst
            lappend added $inst
        }
        net {
            set net_of($first) [odb::dbNet_create $block $first]
        }
        connect {
            set net [find_net $third]
            [find_iterm [find_inst $first] $second] connect $net
            dict set touched $third $net
        }
        move {
            set iterm [find_iterm [find_inst $first] $second]
            set old [$iterm getNet]
            if {$old ne "NULL" && $old ne ""} { dict set touched [plain [$old getName]] $old }
            $iterm disconnect
            set net [find_net $third]
            $iterm connect $net
            dict set touched $third $net
        }
        remove {
            set inst [find_inst $first]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && $net ne ""} { dict set touched [plain [$net getName]] $net }
            }
            odb::dbInst_destroy $inst
            unset inst_of($first)
            incr removed
        }
        default { error "eco: cannot read the patch line '$line'" }
    }
}
close $file
puts "eco: [llength $added] cells added, $removed cells removed, [dict size $touched] nets touched"

# A net left with no pin at all is dropped, with its wires.
foreach name [dict keys $touched] {
    set net [dict get $touched $name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
    }
}

# ---- Placement --------------------------------------------------------------

# Each new gate starts at the mean of the cells that drive its inputs, once
# they are placed, so that cells stand in the order of their cone and a path
# from two distant registers crosses the distance once. A new register is
# left out of that mean where a gate has other drivers, because its output
# has the whole cycle and the gate's other inputs may not. Legalizing then
# moves only the new cells, because every other cell is LOCKED around it.
proc driver_mean {inst} {
    set points {}
    set far {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq "" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
        foreach other [$net getITerms] {
            if {![$other isOutputSignal]} continue
            set driver [$other getInst]
            if {![$driver isPlaced]} { return {} }
            if {[dict exists $::new_registers $driver]} {
                lappend far [$driver getLocation]
            } else {
                lappend points [$driver getLocation]
            }
        }
    }
    if {![llength $points]} { set points $far }
    if {![llength $points]} { return {} }
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    list [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}]
}

# A new register stands at the centre of the registers of its own unit (the
# first part of its name), since its cone cells then follow it there and
# not to the far end of a long input.
proc unit_centre {unit} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$::block getInsts] {
        if {[string first "$unit." [plain [$inst getName]]] != 0} continue
        if {![[$inst getMaster] isSequential] || ![$inst isPlaced]} continue
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count == 0} { return {} }
    list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
}

set new_registers [dict create]
foreach inst $added {
    if {![[$inst getMaster] isSequential]} continue
    dict set new_registers $inst 1
    set name [plain [$inst getName]]
    set dot [string first . $name]
    if {$dot < 1} continue
    set place [unit_centre [string range $name 0 [expr {$dot - 1}]]]
    if {$place eq ""} continue
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
}

set waiting {}
foreach inst $added {
    if {![$inst isPlaced]} { lappend waiting $inst }
}
while {[llength $waiting] > 0} {
    set still {}
    foreach inst $waiting {
        set place [driver_mean $inst]
        if {$place eq ""} {
            lappend still $inst
            continue
        }
        $inst setLocation {*}$place
        $inst setPlacementStatus PLACED
    }
    if {[llength $still] == [llength $waiting]} {
        error "eco: no placed drivers for [join [lmap inst $still {$inst getName}] {, }]"
    }
    set waiting $still
}

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

foreach inst $added {
    lassign [$inst getLocation] x y
    puts [format "eco: %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# ---- Clock leaves -------------------------------------------------------------

# The patch hangs every new register on the clock net of one register of
# the same clock, and that leaf buffer would take them all. Each new
# register moves to the leaf net of the nearest frozen register under the
# same root of the tree (a port or a clock gate), at most three new
# registers a leaf.
set new_per_leaf 3

proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set net [$iterm getNet]
            if {$net ne "NULL" && $net ne ""} { return $net }
        }
    }
    return ""
}

proc clock_root {net} {
    if {[info exists ::root_of($net)]} { return $::root_of($net) }
    set start $net
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} break
        set master [[[$driver getInst] getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} break
        set input [clock_input [$driver getInst]]
        if {$input eq ""} break
        set net $input
    }
    set ::root_of($start) $net
    return $net
}

set leaf_loads [dict create]
set leaf_seen [dict create]
set candidates {}
set roots [dict create]
foreach inst $added {
    if {![dict exists $new_registers $inst]} continue
    dict set roots [clock_root [[$inst findITerm CLK] getNet]] 1
}
# A leaf net is driven by a buffer of the tree and feeds flip-flops alone.
# Nets that feed buffers or clock gates stand higher in the tree, and
# clocked a new register up to 200 ps early. The distance is taken to the
# leaf's buffer, which sets the new wire's length.
proc is_leaf {net} {
    if {[info exists ::leaf_of($net)]} { return $::leaf_of($net) }
    set leaf 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set leaf 0
    }
    foreach iterm [$net getITerms] {
        if {!$leaf} break
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {![$master isSequential] || [string match ICG* [$master getName]]} { set leaf 0 }
    }
    set ::leaf_of($net) $leaf
    return $leaf
}

foreach inst [$block getInsts] {
    if {[dict exists $new_registers $inst] || ![[$inst getMaster] isSequential]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || $clock eq ""} continue
    set net [$clock getNet]
    if {$net eq "NULL" || $net eq "" || [dict exists $leaf_seen $net]} continue
    dict set leaf_seen $net 1
    if {![dict exists $roots [clock_root $net]] || ![is_leaf $net]} continue
    lappend candidates [list [[$net getFirstOutput] getInst] $net [clock_root $net]]
}

set moved_clocks 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict keys $new_registers]] {
    set clock [$inst findITerm CLK]
    set root [clock_root [$clock getNet]]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach candidate $candidates {
        lassign $candidate other net other_root
        if {$other_root ne $root} continue
        if {[dict exists $leaf_loads $net] && [dict get $leaf_loads $net] >= $new_per_leaf} continue
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: no leaf net of the clock tree for [$inst getName]" }
    dict incr leaf_loads $best
    set old [$clock getNet]
    if {$old ne $best} {
        dict set touched [plain [$old getName]] $old
        $clock disconnect
        $clock connect $best
        incr moved_clocks
    }
    dict set touched [plain [$best getName]] $best
    puts [format "eco: %s clocked from %s, %.1f um away" [$inst getName] [$best getName] [expr {$best_distance / 1000.0}]]
}
puts "eco: $moved_clocks new registers moved to other leaf nets"

# ---- Routing ----------------------------------------------------------------

# Every net whose pins changed loses its wires and is routed again from new
# guides.
proc destroy_wires {nets} {
    set destroyed 0
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL" && $wire ne ""} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "eco: wires of $destroyed nets destroyed"
}

proc route_changes {} {
    run_hook route
    for {set call 1} {$call <= $::route_calls} {incr call} {
        detailed_route -output_drc $::build/route_drc.rpt -bottom_routing_layer $::route_layer_min \
            -top_routing_layer $::top_layer -verbose 1
        set drc_count [drt::detailed_route_num_drvs]
        puts "eco: route call $call left $drc_count violations"
        if {$drc_count == 0} break
    }
    set antenna_count [check_antennas -report_file $::build/route_antenna.rpt]
    if {$antenna_count > 0} { error "eco: $antenna_count antenna violations" }
    return $drc_count
}

destroy_wires $touched
global_route -end_incremental
set drc_count [route_changes]
if {$drc_count > 0} {
    save_stage
    error "eco: $drc_count violations are left"
}

# ---- Electrical repair --------------------------------------------------------

# A new cell can hang a long wire on a weak frozen driver, as the floor copy
# in the score unit does on the snapshot in search control. The routed wires
# are extracted, repair_design buffers or resizes what breaks a slew or
# load limit, and the nets of every new or resized cell are routed again.
source flow/extract.tcl
extract_routed $build/route.spef

# The margins are half the flow's own, so that frozen nets that met the
# limits at routing are left alone.
set eco_slew_margin 10
set eco_cap_margin  10

set masters [dict create]
foreach inst [$block getInsts] { dict set masters $inst [[$inst getMaster] getName] }
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

set changed {}
foreach inst [$block getInsts] {
    if {![dict exists $masters $inst]} {
        lappend changed $inst
    } elseif {[dict get $masters $inst] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
puts "eco: electrical repair added or resized [llength $changed] cells"

if {[llength $changed] > 0} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
    global_connect

    set repaired [dict create]
    foreach inst $changed {
        puts [format "eco: repair %s %s" [$inst getName] [[$inst getMaster] getName]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && $net ne "" && [$net getSigType] eq "SIGNAL"} {
                dict set repaired [$net getName] $net
            }
        }
    }
    destroy_wires $repaired
    global_route -end_incremental
    set drc_count [route_changes]
} else {
    global_route -end_incremental
}

save_stage
if {$drc_count > 0} { error "eco: $drc_count violations are left" }

# ---- Reports ----------------------------------------------------------------

source flow/extract.tcl
extract_routed $build/route.spef
puts "eco: slack on extracted wires"
report_corner_slack
report_design_area
