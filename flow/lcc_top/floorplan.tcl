# ----------------------------------------------------------------------------
# floorplan.tcl  Top outline, partitions, keep-out and ports
# ----------------------------------------------------------------------------

set tech [[ord::get_db] getTech]

proc microns_to_dbu {value} {
    expr {round($value * [$::block getDbUnitsPerMicron])}
}

# ---- Outline ----------------------------------------------------------------

# Three columns of partitions with plain channels between them and a strip
# at each side, two rows with the spine between them. The partition's width
# was chosen for this outline, so the strips come out no wider than a
# channel.
set partition [[ord::get_db] findMaster $partition_master]
set partition_width  [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]

if {abs($partition_width - [snap_down $partition_width $partition_grid]) > 1e-6} {
    error [format "floorplan: the partition's %.3f um width is off the %.3f um grid of its origins" \
               $partition_width $partition_grid]
}
set channel      [snap_down $channel_width_max $partition_grid]
set spine        [snap_up $spine_height $macro_grid_y]
set column_pitch [expr {$partition_width + $channel}]
set columns      [expr {$partition_columns * $partition_width + ($partition_columns - 1) * $channel}]
set die_height   [expr {2 * $partition_height + $spine}]
set strip        [snap_up [expr {max(0.0, ($aspect_ratio * $die_height - $columns) / 2)}] $partition_grid]
if {$strip > $channel} {
    error [format "floorplan: edge strips of %.3f um are wider than the %.3f um channels" $strip $channel]
}
set die_width    [expr {$columns + 2 * $strip}]
set spine_bottom $partition_height
set spine_top    [expr {$partition_height + $spine}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "floorplan: outline %.3f x %.3f um, aspect %.3f, spine %.2f um, channels %.3f um, edge strips %.3f um" \
          $die_width $die_height [expr {$die_width / $die_height}] $spine $channel $strip]

# ---- Partitions -------------------------------------------------------------

# In ring order the upper row runs west to east at R0 and the lower row east
# to west at MX, so every partition's pins face the spine and each ring and
# scan hop goes to a neighbour.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} { lappend partitions [$inst getName] }
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != 2 * $partition_columns} {
    error "floorplan: [llength $partitions] partitions, [expr {2 * $partition_columns}] expected"
}

foreach name $partitions {
    set index [lsearch -exact $partitions $name]
    if {$index < $partition_columns} {
        set column $index
        set y $spine_top
        set orientation R0
    } else {
        set column [expr {2 * $partition_columns - 1 - $index}]
        set y 0
        set orientation MX
    }
    set x [expr {$strip + $column * $column_pitch}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
    puts [format "floorplan: %s at (%.3f, %.3f) %s" $name $x $y $orientation]
}

# ---- Thermal monitor keep-out -----------------------------------------------

# Hard placement blockage and routing obstructions up to M5. The rows are cut
# around it with the macro halo, because a rail on its edge would overlap the
# M1 obstruction and leave the cells beside it unconnected.
set keepout_centre_x [expr {$strip + ($keepout_channel + 1) * $partition_width + $keepout_channel * $channel + $channel / 2}]
set keepout_centre_y [expr {($spine_bottom + $spine_top) / 2}]
set keepout_x1 [snap_down [expr {$keepout_centre_x - $keepout_size / 2}] $site_width]
set keepout_y1 [snap_down [expr {$keepout_centre_y - $keepout_size / 2}] $row_height]
set keepout_x2 [expr {$keepout_x1 + $keepout_size}]
set keepout_y2 [expr {$keepout_y1 + $keepout_size}]
set keepout [lmap value [list $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2] {microns_to_dbu $value}]

odb::dbBlockage_create $block {*}$keepout
foreach layer $keepout_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}

lassign $macro_row_halo halo_x halo_y
set cut [list [microns_to_dbu [expr {$keepout_x1 - $halo_x}]] [microns_to_dbu [expr {$keepout_y1 - $halo_y}]] \
              [microns_to_dbu [expr {$keepout_x2 + $halo_x}]] [microns_to_dbu [expr {$keepout_y2 + $halo_y}]]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [lindex $cut 1] || [$box yMin] >= [lindex $cut 3]} continue
    if {[$box xMax] <= [lindex $cut 0] || [$box xMin] >= [lindex $cut 2]} continue
    set row_site [$row getSite]
    set pitch    [$row getSpacing]
    set name     [$row getName]
    set orient   [$row getOrient]
    set x_start  [$box xMin]
    set x_end    [$box xMax]
    set y        [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {([lindex $cut 0] - $x_start) / $pitch}]
    set east_start [expr {$x_start + int(ceil(([lindex $cut 2] - $x_start) / double($pitch))) * $pitch}]
    set east_sites [expr {($x_end - $east_start) / $pitch}]
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $row_site $x_start $y $orient HORIZONTAL $west_sites $pitch
    }
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $row_site $east_start $y $orient HORIZONTAL $east_sites $pitch
    }
}
puts [format "floorplan: keep-out (%.3f, %.3f) to (%.3f, %.3f), %.1f um west of the die centre" \
          $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2 [expr {$die_width / 2 - $keepout_centre_x}]]

# ---- Ports ------------------------------------------------------------------

# Ports matching a list of patterns, with brackets taken literally
proc ports_like {patterns} {
    set names {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} continue
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

# Each group is held to its stretch of the edge, and the pin placer orders
# the pins within it by the trial placement of the cells.
set constrained {}
foreach {edge place patterns} $pin_groups {
    set names [ports_like $patterns]
    if {$place eq "spine"} {
        set begin [expr {$spine_bottom + $pin_margin}]
        set end   [expr {$spine_top - $pin_margin}]
    } elseif {[regexp {^channel_(\d+)$} $place -> index]} {
        set begin [expr {$strip + ($index + 1) * $partition_width + $index * $channel + $pin_margin}]
        set end   [expr {$begin + $channel - 2 * $pin_margin}]
    } else {
        error "floorplan: unknown pin place $place"
    }
    set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $begin $end]
    lappend constrained {*}$names
    puts [format "floorplan: %3d ports on the %s edge, %.2f to %.2f um" [llength $names] $edge $begin $end]
}

set free [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $constrained} continue
    $bterm getName
}]
if {[llength $free]} { error "floorplan: ports in no pin group: [lrange $free 0 9]" }

place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver
