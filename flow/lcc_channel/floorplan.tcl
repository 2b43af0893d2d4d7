# ----------------------------------------------------------------------------
# floorplan.tcl  Channel partition outline, macro rows and pins
# ----------------------------------------------------------------------------

set sram       [[ord::get_db] findMaster $sram_master]
set sram_width  [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]

# ---- Outline ----------------------------------------------------------------

# The width is the least at which the top, with edge strips no wider than a
# channel, comes to its aspect ratio, and the height follows from the core
# area. The width is a multiple of the partition grid, so that every
# column's origin at the top stays on it and the pins meet the top's M3
# tracks. The core stands one row in from the north and south edges, so
# that the outer rails, and the M5 straps that end on them, lie inside the
# die.
set channel [snap_down $channel_width_max $partition_grid]
set spine   [snap_up $spine_height $macro_grid_y]

proc top_strip {width} {
    global core_area row_height aspect_ratio partition_columns channel spine partition_grid
    set die_height [expr {[snap_up [expr {$core_area / $width}] $row_height] + 2 * $row_height}]
    set top_height [expr {2 * $die_height + $spine}]
    set columns    [expr {$partition_columns * $width + ($partition_columns - 1) * $channel}]
    snap_up [expr {max(0.0, ($aspect_ratio * $top_height - $columns) / 2)}] $partition_grid
}

# Start a few grid steps below the width that gives strips exactly as wide
# as a channel without snapping, and widen step by step.
set linear [expr {($partition_columns + 1) * $channel - $aspect_ratio * (4 * $row_height + $spine)}]
set exact  [expr {(-$linear + sqrt($linear ** 2 + 8 * $partition_columns * $aspect_ratio * $core_area)) / (2 * $partition_columns)}]
set core_width [expr {[snap_down $exact $partition_grid] - 4 * $partition_grid}]
while {[top_strip $core_width] > $channel} {
    set core_width [expr {$core_width + $partition_grid}]
}
set core_height [snap_up [expr {$core_area / $core_width}] $row_height]
set die_height  [expr {$core_height + 2 * $row_height}]
initialize_floorplan -site $site \
    -die_area  [list 0 0 $core_width $die_height] \
    -core_area [list 0 $row_height $core_width [expr {$row_height + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: outline %.3f x %.3f um, top edge strips %.3f um" \
          $core_width $die_height [top_strip $core_width]]

# Ring columns, each macro with its pin channel on its left. Packed columns
# keep the least channel and leave the spare width as one strip for logic
# on the free side. Spread columns share it out among the channels.
set packed_pitch [snap_up [expr {$sram_width + $pin_channel}] $site_width]
set ring_width   [expr {[snap_up $pin_channel $site_width] + ($ring_columns - 1) * $packed_pitch + $sram_width}]
if {$ring_width > $core_width} {
    error [format "floorplan: ring rows of %.3f um do not fit the %.3f um core" $ring_width $core_width]
}
switch $ring_spacing {
    packed {
        set column_pitch $packed_pitch
        set first_column [expr {$ring_free_side eq "west" ? [snap_down [expr {$core_width - $ring_width}] $site_width] : 0.0}]
        set first_column [expr {$first_column + [snap_up $pin_channel $site_width]}]
    }
    spread {
        set column_pitch [snap_down [expr {$core_width / $ring_columns}] $site_width]
        set first_column [snap_down [expr {$core_width - ($ring_columns - 1) * $column_pitch - $sram_width}] $site_width]
        lset macro_row_halo 0 $first_column
    }
    default { error "floorplan: unknown ring spacing $ring_spacing" }
}
puts [format "floorplan: ring columns from %.3f um, pitch %.3f um, pin channels %.3f um" \
          $first_column $column_pitch [expr {$column_pitch - $sram_width}]]

# ---- Ring macros ------------------------------------------------------------

proc macros_like {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}

# Banks 0 to 7 form the upper row and 8 to 15 the lower, west to east, all R0
# with their pins on the west edge.
set ring_macros [macros_like $sram_master $ring_macro_pattern]
if {[llength $ring_macros] != 2 * $ring_columns} {
    error "floorplan: [llength $ring_macros] ring macros, [expr {2 * $ring_columns}] expected"
}
# The upper row ends inside the core, whose top stands one row below the die's.
set upper_y [snap_down [expr {$row_height + $core_height - $sram_height}] $macro_grid_y]
set lower_y [expr {$upper_y - [snap_up [expr {$sram_height + $row_gap}] $macro_grid_y]}]
foreach name $ring_macros index [lsort -integer [lsearch -all $ring_macros *]] {
    set column [expr {$index % $ring_columns}]
    set y [expr {$index < $ring_columns ? $upper_y : $lower_y}]
    place_macro -macro_name $name -orientation R0 -exact \
        -location [list [expr {$first_column + $column * $column_pitch}] $y]
}

# ---- Display macros ---------------------------------------------------------

# Two stacks of two, one on each side of the lane area, half way up the logic
# below the ring. The west stack is mirrored so that every pin faces the lanes.
set disp_macros [macros_like $sram_master $disp_macro_pattern]
if {[llength $disp_macros] != 4} {
    error "floorplan: [llength $disp_macros] display macros, 4 expected"
}
set stack_height [expr {[snap_up [expr {$sram_height + $row_gap}] $macro_grid_y] + $sram_height}]
set stack_y      [snap_down [expr {($lower_y - $stack_height) / 2}] $macro_grid_y]
set east_x       [snap_down [expr {$core_width - $sram_width}] $site_width]
set disp_places [list \
    [list 0       $stack_y MY] \
    [list 0       [expr {$stack_y + $stack_height - $sram_height}] MY] \
    [list $east_x $stack_y R0] \
    [list $east_x [expr {$stack_y + $stack_height - $sram_height}] R0]]
foreach name $disp_macros place $disp_places {
    lassign $place x y orientation
    place_macro -macro_name $name -orientation $orientation -exact -location [list $x $y]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# ---- Pins -------------------------------------------------------------------

# Every signal pin sits on the south edge, next to the spine. Each group is
# spread evenly over its share of the width, in the order of its patterns.
foreach {group span patterns} $pin_groups {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[$bterm getSigType] eq "SIGNAL" && [string match $pattern $name] && $name ni $names} {
                lappend matched $name
            }
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    lassign $span west east
    set step [expr {($east - $west) * $core_width / [llength $names]}]
    set x [expr {$west * $core_width + $step / 2}]
    foreach name $names {
        place_pin -pin_name $name -layer $pin_layer_ver -location [list $x 0] -pin_size $pin_size \
            -force_to_die_boundary
        set x [expr {$x + $step}]
    }
    puts [format "floorplan: %d %s pins" [llength $names] $group]
}

# ---- Pin edge band ----------------------------------------------------------

# Up to 0.2 um from the edge the pin layer holds no wire of the partition
# outside each pin's own column, so every pin leaves the edge straight. A
# wire that turned just above a pin's end stood 7 nm from it, which the
# top's router took for an end-of-line fault between the pin and the
# abstract's obstruction. The band stops short of the via pads on the first
# row's rail (0.27 um), and the hand-off stage drops it before it writes the
# abstract.
set band_layer  [[ord::get_db_tech] findLayer $pin_layer_ver]
set band_bottom [[$block getDieArea] yMin]
set band_top    [expr {$band_bottom + [ord::microns_to_dbu 0.2]}]
set band_gap    [ord::microns_to_dbu 0.054]

set columns {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $band_layer && [$box yMin] == $band_bottom} {
                lappend columns [list [expr {[$box xMin] - $band_gap}] [expr {[$box xMax] + $band_gap}]]
            }
        }
    }
}

set x [[$block getDieArea] xMin]
set band_count 0
foreach column [concat [lsort -integer -index 0 $columns] [list [list [[$block getDieArea] xMax] 0]]] {
    lassign $column left right
    if {$left > $x} {
        odb::dbObstruction_create $block $band_layer $x $band_bottom $left $band_top
        incr band_count
    }
    set x [expr {max($x, $right)}]
}
puts "floorplan: pin edge band of $band_count obstructions around [llength $columns] pins"
