# ----------------------------------------------------------------------------
# stitch.tcl  Scan chains by clock domain, stitched by location
# ----------------------------------------------------------------------------

if {$chain_shape ni {serpentine out_and_back}} { error "stitch: unknown chain_shape $chain_shape" }
if {$chain_end ni {port partition}} { error "stitch: unknown chain_end $chain_end" }

# ---- Clock domains ----------------------------------------------------------

# The clock port behind a clock pin, back through buffers and clock gates
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# A synchronizer's first stage travels with its second stage as one unit,
# so on the chain it feeds only that stage.
set units      [dict create]
set partnered  {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {$name in $partnered} continue
    set unit [list $inst]
    set partner_name [string map $sync_first_stage $name]
    if {$partner_name ne $name} {
        set partner [$block findInst $partner_name]
        if {$partner eq "NULL"} { error "stitch: $name has no second stage $partner_name" }
        lappend unit $partner
        lappend partnered $partner_name
    }
    set domain [clock_root [[$inst findITerm CLK] getNet]]
    if {$domain eq ""} { error "stitch: no clock port reaches $name" }
    dict lappend units $domain $unit
}

# ---- Chain order ------------------------------------------------------------

proc unit_x {unit} { lindex [[lindex $unit 0] getLocation] 0 }
proc unit_y {unit} { lindex [[lindex $unit 0] getLocation] 1 }

# Serpentine: units are cut into equal stripes by x. Each chain climbs the
# west half of its stripe and comes down the east half, so both ends lie
# near the south edge where the scan pins are.
proc serpentine {units count} {
    set sorted [lsort -command {apply {{a b} {expr {[unit_x $a] - [unit_x $b]}}}} $units]
    set size   [expr {int(ceil([llength $sorted] / double($count)))}]
    set chains {}
    for {set index 0} {$index < $count} {incr index} {
        set stripe [lrange $sorted [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
        set half   [expr {[llength $stripe] / 2}]
        set west   [lsort -command {apply {{a b} {expr {[unit_y $a] - [unit_y $b]}}}} [lrange $stripe 0 $half-1]]
        set east   [lsort -command {apply {{a b} {expr {[unit_y $b] - [unit_y $a]}}}} [lrange $stripe $half end]]
        lappend chains [concat $west $east]
    }
    return $chains
}

# Out and back: units are cut into bands of equal count by height. Each
# chain runs east along the lower half of its band and back west along the
# upper half, so it ends at the west end of the spine, next to the first
# partition's scan pins. The unit nearest to the scan input port is then
# moved to the front, which keeps the run from the port short.
proc out_and_back {units count} {
    set sorted [lsort -command {apply {{a b} {expr {[unit_y $a] - [unit_y $b]}}}} $units]
    set size   [expr {int(ceil([llength $sorted] / double($count)))}]
    set chains {}
    for {set index 0} {$index < $count} {incr index} {
        set band [lrange $sorted [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
        set half [expr {[llength $band] / 2}]
        set out  [lsort -command {apply {{a b} {expr {[unit_x $a] - [unit_x $b]}}}} [lrange $band 0 $half-1]]
        set back [lsort -command {apply {{a b} {expr {[unit_x $b] - [unit_x $a]}}}} [lrange $band $half end]]
        lappend chains [concat $out $back]
    }
    return $chains
}

proc nearest_first {chain port} {
    set box    [[lindex [$port getBPins] 0] getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best 0
    set best_distance inf
    set position 0
    foreach unit $chain {
        set distance [expr {abs([unit_x $unit] - $port_x) + abs([unit_y $unit] - $port_y)}]
        if {$distance < $best_distance} {
            set best $position
            set best_distance $distance
        }
        incr position
    }
    linsert [lreplace $chain $best $best] 0 [lindex $chain $best]
}

# ---- Chain ends -------------------------------------------------------------

# Removes the cells that drove a net that nothing reads any more, such as the
# tie cell and buffers behind the scan outputs that the RTL holds low.
proc drop_dead_driver {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {$iterm isInputSignal}] 0]
        if {[llength $loads]} return
        set driver [$net getFirstOutput]
        odb::dbNet_destroy $net
        if {$driver eq "NULL"} return
        set inst [$driver getInst]
        set input [$inst findITerm A]
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
    }
}

# The port behind a net, back through the buffers that placement has put in
proc port_behind {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} { return "" }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# The partition pin that the scan input port drives, through buffers
proc partition_entry {pin} {
    set block [ord::get_db_block]
    set entry "NULL"
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::partition_master} continue
        set iterm [$inst findITerm $pin]
        if {[port_behind [$iterm getNet]] eq $pin} { set entry $iterm }
    }
    if {$entry eq "NULL"} { error "stitch: $pin reaches no partition" }
    return $entry
}

# ---- Stitching --------------------------------------------------------------

# A chain that ends at a partition is cut in between the scan input port and
# the partition's scan input: the port feeds the first unit, and the last
# unit's output feeds the partition.
proc stitch {chain index order_file} {
    set block [ord::get_db_block]
    set pin "scan_in\[$index\]"
    if {$::chain_end eq "partition"} {
        set entry [partition_entry $pin]
        set net [$entry getNet]
        $entry disconnect
    } else {
        set in_port [$block findBTerm $pin]
        set net [$in_port getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $pin]
            $in_port connect $net
        }
    }

    set count 0
    foreach unit $chain {
        foreach inst $unit {
            [$inst findITerm SI] connect $net
            set output [$inst findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan"]
                $output connect $net
            }
            puts $order_file "$index [$inst getName]"
            incr count
        }
    }

    if {$::chain_end eq "partition"} {
        $entry connect $net
        return "$count flops, then [[$entry getInst] getName]"
    }
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set tied [$out_port getNet]
    $out_port disconnect
    drop_dead_driver $tied
    $out_port connect $net
    return "$count flops"
}

set order_file [open $build/scan_chains.txt w]
set index 0
foreach {domain count} [list clk_core $core_chains clk_ring $ring_chains] {
    foreach chain [$chain_shape [dict get $units $domain] $count] {
        if {$chain_shape eq "out_and_back"} {
            set chain [nearest_first $chain [$block findBTerm "scan_in\[$index\]"]]
        }
        puts "stitch: chain $index on $domain, [stitch $chain $index $order_file]"
        incr index
    }
}
close $order_file
