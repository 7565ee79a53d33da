# dm_tile spare sites
#
# A grid of 4 x 6 islands (cells of 14.4 x 15.7 um) keeps every cell within
# about 15 um of an island. Each island goes on the free site nearest its
# grid cell's middle, and those on a checkerboard's diagonals have flops on
# core_clk.
set spare_columns 4
set spare_grid_rows 6
set core [$spare_block getCoreArea]
set clock_net [[$spare_block findBTerm core_clk] getNet]
set index 0
for {set j 0} {$j < $spare_grid_rows} {incr j} {
  for {set i 0} {$i < $spare_columns} {incr i} {
    set x [expr {[$core xMin] + ($i + 0.5) * [$core dx] / $spare_columns}]
    set y [expr {[$core yMin] + ($j + 0.5) * [$core dy] / $spare_grid_rows}]
    set site [spare_site [expr {round($x)}] [expr {round($y)}] 5.0]
    if {$site eq ""} {
      error "spares: no free site within 5 um of ([expr {$x / $spare_dbu}], [expr {$y / $spare_dbu}])"
    }
    make_island $index {*}$site $clock_net [expr {($i + $j) % 2 == 0}]
    incr index
  }
}
