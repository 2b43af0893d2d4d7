# ----------------------------------------------------------------------------
# grid.tcl  Top power mesh, straps and partition connections
# ----------------------------------------------------------------------------

# ---- Top grid ---------------------------------------------------------------

# Rails and M5 straps feed the top's own rows. pdngen cuts them at the
# partitions and at the keep-out obstructions, but a strap that straddles a
# partition's edge is left in pieces that reach into the partition and past
# the die. The pairs of straps therefore stand, on the M5 tracks, where the
# partition edges fall farthest from them.
set pair_before [expr {$strap_m5_width / 2}]
set pair_after  [expr {1.5 * $strap_m5_width + $strap_m5_spacing}]
set edges {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    set box [$inst getBBox]
    lappend edges [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
}
set strap_m5_offset ""
set best_clearance  -inf
for {set offset $pair_before} {$offset < $strap_m5_pitch + $pair_before} \
    {set offset [expr {$offset + $m5_track_pitch}]} {
    set clearance inf
    foreach edge $edges {
        set phase [expr {fmod(fmod($edge - $offset, $strap_m5_pitch) + $strap_m5_pitch, $strap_m5_pitch)}]
        set clearance [expr {min($clearance, $phase - $pair_after, $strap_m5_pitch - $pair_before - $phase)}]
    }
    if {$clearance > $best_clearance} {
        set strap_m5_offset $offset
        set best_clearance  $clearance
    }
}
if {$best_clearance <= 0} { error "grid: every M5 strap offset meets a partition edge" }
puts [format "grid: M5 straps at offset %.3f um, %.3f um clear of the partition edges" $strap_m5_offset $best_clearance]

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
    -pitch $strap_m5_pitch -offset $strap_m5_offset

# M6 and M7 run over the whole die, partitions and keep-out included.
add_pdn_stripe -grid top -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
    -pitch $strap_m6_pitch -offset $strap_m6_offset
add_pdn_stripe -grid top -layer M7 -width $strap_m7_width -spacing $strap_m7_spacing \
    -pitch $strap_m7_pitch -offset $strap_m7_offset

# The mesh is mesh_straps straps of each rail in every bump pitch, both
# ways, VDD and VSS in turn. Each strap position of a pitch is a stripe of
# its own with the bump pitch, so that every strap lands on the 1 nm grid:
# a VDD strap and the VSS strap half a bump pitch after it. The first pair
# lies under the VDD bumps and the VSS bumps. A pair that would start within
# a strap width of the edge starts a bump pitch later, and its VDD strap
# moves into the lower edge strip instead.
if {$mesh_straps % 2 != 1} { error "grid: mesh_straps must be odd, so that the rails alternate" }
set mesh_step    [expr {$bump_pitch / $mesh_straps}]
set mesh_spacing [expr {[dict get $bump_first VSS] - [dict get $bump_first VDD] - $mesh_width}]
for {set k 0} {$k < $mesh_straps} {incr k} {
    set offset [expr {fmod([dict get $bump_first VDD] + $k * $mesh_step, $bump_pitch)}]
    if {$offset < $mesh_width} { set offset [expr {$offset + $bump_pitch}] }
    set offset [expr {round($offset * 1000) / 1000.0}]
    foreach layer {M8 M9} {
        add_pdn_stripe -grid top -layer $layer -width $mesh_width -spacing $mesh_spacing \
            -pitch $bump_pitch -offset $offset -starts_with POWER -extend_to_boundary
    }
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ---- Partition connections --------------------------------------------------

# The partitions' supply pins are M5 straps over their whole height. The top
# M6 straps cross them and are joined to them by vias alone.
define_pdn_grid -name partition -macro -cells $partition_master -voltage_domains CORE
add_pdn_connect -grid partition -layers {M5 M6}

pdngen

# ---- Shapes over the partitions ---------------------------------------------

# pdngen leaves pieces of the top's own M5 straps, with vias on them, inside
# the partitions and even past the die, where they would short to the
# partitions' own wiring. Every supply shape below M6 inside a partition goes,
# except the vias that join the partition's own supply pins to the M6 straps.
proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc inside {x y box} {
    expr {$x >= [lindex $box 0] && $x <= [lindex $box 2] && $y >= [lindex $box 1] && $y <= [lindex $box 3]}
}

set block      [ord::get_db_block]
set partitions {}
set supply_pins [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne $partition_master} continue
    set box [$inst getBBox]
    lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign [$inst getLocation] x0 y0
    set height [$master getHeight]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$inst getOrient] eq "MX"} {
                    set y_low  [expr {$y0 + $height - [$shape yMax]}]
                    set y_high [expr {$y0 + $height - [$shape yMin]}]
                } else {
                    set y_low  [expr {$y0 + [$shape yMin]}]
                    set y_high [expr {$y0 + [$shape yMax]}]
                }
                dict lappend supply_pins [$mterm getName] \
                    [list [expr {$x0 + [$shape xMin]}] $y_low [expr {$x0 + [$shape xMax]}] $y_high]
            }
        }
    }
}

set upper_layers {M6 M7 M8 M9}
set removed 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            set over 0
            foreach partition $partitions {
                if {[overlaps $partition $box]} { set over 1; break }
            }
            if {!$over} continue
            if {[$sbox isVia]} {
                set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                set bottom [[$via getBottomLayer] getName]
                if {$bottom in $upper_layers} continue
                if {$bottom eq "M5"} {
                    lassign [$sbox getViaXY] x y
                    set on_pin 0
                    foreach pin [dict get $supply_pins $net_name] {
                        if {[inside $x $y $pin]} { set on_pin 1; break }
                    }
                    if {$on_pin} continue
                }
            } elseif {[[$sbox getTechLayer] getName] in $upper_layers} {
                continue
            }
            odb::dbSBox_destroy $sbox
            incr removed
        }
    }
}
puts "grid: $removed supply shapes below M6 removed from the partitions"

# A strap that started inside a partition went whole, and left its vias to
# M6 outside the partition with a bare M5 pad, which breaks the M5 rules.
# Those vias go too.
set orphans 0
foreach net_name {VDD VSS} {
    set m5_boxes {}
    set m5_vias  {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                if {[[$sbox getTechLayer] getName] eq "M5"} {
                    lappend m5_boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
                continue
            }
            set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
            if {[[$via getBottomLayer] getName] eq "M5"} { lappend m5_vias $sbox }
        }
    }
    foreach sbox $m5_vias {
        lassign [$sbox getViaXY] x y
        set held 0
        foreach box [concat $m5_boxes [dict get $supply_pins $net_name]] {
            if {[inside $x $y $box]} { set held 1; break }
        }
        if {$held} continue
        odb::dbSBox_destroy $sbox
        incr orphans
    }
}
puts "grid: $orphans vias without an M5 shape under them removed"

# ---- Bump pins --------------------------------------------------------------

# The grid generator leaves pins where the straps meet the die edge. They are
# replaced by one pin a bump, on the M9 strap under its pad, for every bump
# whose pad lies inside the die. The same bumps, as five feed points each on
# that strap, are written out for the sign-off configuration.
set block      [ord::get_db_block]
set m9         [[[ord::get_db] getTech] findLayer M9]
set die        [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

set sources [open $build/bumps.toml w]
puts $sources "\[power\]"
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set first [dict get $bump_first $net]
    set count 0
    puts $sources "sources.$net = \["
    for {set y $first} {$y + $bump_pad / 2 <= $die_height} {set y [expr {$y + $bump_pitch}]} {
        for {set x $first} {$x + $bump_pad / 2 <= $die_width} {set x [expr {$x + $bump_pitch}]} {
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $m9 \
                [ord::microns_to_dbu [expr {$x - $mesh_width / 2}]] [ord::microns_to_dbu [expr {$y - $bump_pad / 2}]] \
                [ord::microns_to_dbu [expr {$x + $mesh_width / 2}]] [ord::microns_to_dbu [expr {$y + $bump_pad / 2}]]
            $bpin setPlacementStatus FIRM
            set points {}
            for {set step -2} {$step <= 2} {incr step} {
                lappend points [format {["M9", %.1f, %.1f]} $x [expr {$y + $step * $bump_pad / 4}]]
            }
            puts $sources "    [join $points {, }],"
            incr count
        }
    }
    puts $sources "\]"
    puts "grid: $count $net bumps"
}
close $sources
