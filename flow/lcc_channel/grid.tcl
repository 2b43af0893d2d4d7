# ----------------------------------------------------------------------------
# grid.tcl  Channel partition rails, straps and SRAM connections
# ----------------------------------------------------------------------------

# ---- Core grid --------------------------------------------------------------

# Rails follow the rows on M1 and M2, and M5 straps carry the current. The
# core has no M4 straps, because any M4 strap along the rails blocks the
# M2-to-M5 via stacks of every rail within half a micron of it (PDN-0178).
# The M5 straps are the supply pins that the level above joins.
define_pdn_grid -name core -voltage_domains CORE -pins $top_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ---- SRAM grid --------------------------------------------------------------

# The SRAM supply pins are M4 bars across the macro, which serve as its M4
# straps. The core M5 straps run on over the macros and join every bar.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ---- SRAM edge vias ---------------------------------------------------------

# The SRAM model has no layout, so in the GDS a via on one of its bars stands
# alone, without the bar. Two kinds of via then break the M4 rules, both
# under the strap that runs over the macro's pin edge: their M4 pad either
# takes the bar's 96 nm height, which the layer's width table does not allow,
# or it starts within the M4 spacing of the signal pins, which end 24 nm
# before the bars. Both are removed; the straps over the inside of each
# macro join every bar.
set m4_widths     {0.024 0.12 0.216 0.312 0.408}
set m4_spacing    0.040
set block         [ord::get_db_block]
set removed_vias  0
foreach inst [$block getInsts] {
    if {![string match $sram_master [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    # The pin edge is the macro edge nearest the signal pins.
    set pin_x {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin_box [$iterm getBBox]
        lappend pin_x [$pin_box xMin] [$pin_box xMax]
    }
    if {![llength $pin_x]} { error "grid: [$inst getName] has no signal pins" }
    set left_depth  [expr {[tcl::mathfunc::max {*}$pin_x] - [$box xMin]}]
    set right_depth [expr {[$box xMax] - [tcl::mathfunc::min {*}$pin_x]}]
    set pins_left   [expr {$left_depth < $right_depth}]
    set keep_out    [ord::microns_to_dbu $m4_spacing]
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} continue
                set via [$sbox getBlockVia]
                if {$via eq "NULL"} { set via [$sbox getTechVia] }
                set pad {}
                foreach via_box [$via getBoxes] {
                    if {[[$via_box getTechLayer] getName] eq "M4"} { set pad $via_box }
                }
                if {$pad eq ""} continue
                set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
                set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
                if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
                set pad_x0 [expr {$x + [$pad xMin]}]
                set pad_x1 [expr {$x + [$pad xMax]}]
                set height [ord::dbu_to_microns [expr {[$pad yMax] - [$pad yMin]}]]
                set legal  [expr {[lsearch -real $m4_widths $height] >= 0}]
                if {$pins_left} {
                    set near [expr {$pad_x0 - [$box xMin] < $left_depth + $keep_out}]
                } else {
                    set near [expr {[$box xMax] - $pad_x1 < $right_depth + $keep_out}]
                }
                if {$legal && !$near} continue
                odb::dbSBox_destroy $sbox
                incr removed_vias
            }
        }
    }
}
puts "grid: $removed_vias SRAM edge vias removed"

# The rails end on the die edge, where pdngen gives them pin shapes of their
# own. The level above joins the supplies on the top layer only, so pins on
# lower layers are removed.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne $top_layer} { odb::dbBox_destroy $box }
        }
    }
}
