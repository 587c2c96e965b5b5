# PARTITION CLOCK GATES AT THE CLOCK PINS
# Each partition's clock comes through a gate of its own at the top. The gate
# is moved beside the partition's clock pin, so the gated net is a short stub
# and the tree above the gate stops at the partition's edge. Detailed
# placement legalizes it.
set block [ord::get_db_block]
set microns [[ord::get_db] getDbuPerMicron]
set moved 0

foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "fdc_slice"} {
    continue
  }
  set clock_pin [$partition findITerm clk]
  set clock_net [$clock_pin getNet]
  set driver "NULL"
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [[$driver getMaster] getName] ne "sg13g2_slgcp_1"} {
    error "slice gates: the clock pin of [$partition getName] is not driven by a clock gate"
  }

  # Just outside the edge that holds the pin
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set bounds [$partition getBBox]
  set gap [expr {round(4 * $microns)}]
  set width [[$driver getMaster] getWidth]
  set height [[$driver getMaster] getHeight]
  set distances [list \
    [expr {$pin_x - [$bounds xMin]}] west \
    [expr {[$bounds xMax] - $pin_x}] east \
    [expr {$pin_y - [$bounds yMin]}] south \
    [expr {[$bounds yMax] - $pin_y}] north]
  set nearest [lindex [lsort -stride 2 -integer -index 0 $distances] 1]
  switch $nearest {
    west  { set x [expr {[$bounds xMin] - $gap - $width}]; set y $pin_y }
    east  { set x [expr {[$bounds xMax] + $gap}]; set y $pin_y }
    south { set x $pin_x; set y [expr {[$bounds yMin] - $gap - $height}] }
    north { set x $pin_x; set y [expr {[$bounds yMax] + $gap}] }
  }
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  incr moved
  puts "slice gates: [$driver getName] beside the $nearest clock pin of [$partition getName]"
}

if {$moved != 4} {
  error "slice gates: $moved partition clock gates found, expected 4"
}
