# Floorplan geometry

# Every figure is in microns from the lower left corner of the core. The
# slot array is anchored to the east edge and the metadata block sits west
# of it, so both move with the outline.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Site, row and pin grids
# A macro row starts a multiple of 8 rows (2.16 um) above the core, so the
# M4 pins of every macro land on M4 tracks.
set site_width 0.054
set macro_step_y 2.16

# Macro sizes
set db [ord::get_db]
set slot_width [expr {double([[$db findMaster fakeram7_128x64] getWidth]) / $dbu}]
set slot_height [expr {double([[$db findMaster fakeram7_128x64] getHeight]) / $dbu}]
set tag_width [expr {double([[$db findMaster fakeram_32x46] getWidth]) / $dbu}]
set tag_height [expr {double([[$db findMaster fakeram_32x46] getHeight]) / $dbu}]

# Channels and gaps
# A channel leaves row pieces of 14.04 um beside the 0.54 um row halos.
# Back-to-back columns stand two halos apart, so no row piece is left
# between them.
set channel_width 15.12
set back_gap 1.08
set row_gap 8.64
set east_band 15.0
set tag_gap 3.0

# Slot array columns, west to east
set column_x(4) [snap_down [expr {$core_width - $east_band - $slot_width}] $site_width]
set column_x(3) [snap_down [expr {$column_x(4) - $channel_width - $slot_width}] $site_width]
set column_x(2) [snap_down [expr {$column_x(3) - $back_gap - $slot_width}] $site_width]
set column_x(1) [snap_down [expr {$column_x(2) - $channel_width - $slot_width}] $site_width]

# Slot array rows, north to south
set row_pitch [expr {$slot_height + $row_gap}]
set array_height [expr {4 * $slot_height + 3 * $row_gap}]
set array_bottom [snap_down [expr {($core_height - $array_height) / 2}] $macro_step_y]
for {set row 1} {$row <= 4} {incr row} {
  set row_y($row) [expr {$array_bottom + (4 - $row) * $row_pitch}]
}

# Metadata columns
set meta_x(right) [snap_down [expr {$column_x(1) - $back_gap - $slot_width}] $site_width]
set meta_x(left) [snap_down [expr {$meta_x(right) - $channel_width - $slot_width}] $site_width]

# Tag arrays
# They share the height of slot row 2 and stand on its lower edge, so the
# row gaps stay open and both metadata rows are within about 30 um.
set tag_y $row_y(2)
set tag_x(0) [snap_down [expr {$meta_x(left) + $slot_width - $tag_width}] $site_width]
set tag_x(1) [snap_down [expr {$tag_x(0) - $tag_gap - $tag_width}] $site_width]
set tag_x(2) $meta_x(right)
set tag_x(3) [snap_down [expr {$tag_x(2) + $tag_width + $tag_gap + $site_width}] $site_width]
