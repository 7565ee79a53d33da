# dm_tile spare sites: a grid of 4 x 6 islands over the core, one at the
# middle of each cell of the grid (14.4 x 15.7 um), so that every cell lies
# within about 15 um of an island (architecture, "Release 1.3: spare cells
# for metal-only ECOs", "How many, and where"). Each goes on the free site
# nearest that middle. Islands on the diagonals of a checkerboard have flops,
# on core_clk.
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
