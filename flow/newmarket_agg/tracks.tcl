# Newmarket-AGG top hook before global routing

# Shift the M5 tracks by half a pitch onto the partitions' pins. The
# partitions stand 24 nm off the platform's M5 grid, so none of their 216
# pins is on a track and the router found no access to core_clk (DRT-0073).
# Standard cells have no pins on M5, and the top's own M5 pins are two
# tracks wide.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M5]
set grid [$block findTrackGrid $layer]
odb::dbTrackGrid_destroy $grid
make_tracks M5 -x_offset 0.036 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
puts "tracks: M5 moved onto the partitions' pins"
