# every fourth M7 track, counted from the die's first, is held free by an obstruction
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer M7]
set grid [$block findTrackGrid $layer]
if {$grid eq "NULL"} {
  error "m7 tracks: no M7 track grid"
}
set die [$block getDieArea]
set half_width [expr {[$layer getWidth] / 2}]
set reserved_tracks 0
set track_index 0
foreach x [$grid getGridX] {
  if {$track_index % 4 == 0} {
    odb::dbObstruction_create $block $layer [expr {$x - $half_width}] [$die yMin] \
      [expr {$x + $half_width}] [$die yMax]
    incr reserved_tracks
  }
  incr track_index
}
puts "m7 tracks: $reserved_tracks of $track_index tracks held free"
