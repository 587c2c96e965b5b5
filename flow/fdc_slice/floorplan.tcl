# SIDE OF THE PARTITION
# Core area = (cells + scan + tree and repair + macros) / 0.62. Scan adds
# 11 to 13 % of the synthesized cell area and the clock tree and repair 15 to
# 20 %, so the cells are taken at 1.35 times their synthesized area. The side
# must make side + 30 um, the step of the top's 2 x 2 array, a multiple of
# 84 um, the TopMetal1 strap pitch, and of those sides the one whose
# projected utilization comes closest to 62 % is taken.
#
# With the plan's figures (cells 0.47 mm2 after scan and repair, macros
# 0.602 mm2) the core is 1.729 mm2, about 1,315 um square. 1,344 = 16 x 84
# gives a side of 1,314 um, and the next step down (1,230 um) would need 71 %.

set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![$master isFiller] && [$master getType] ne "CORE_WELLTAP" } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set target $::env(TARGET_UTILIZATION)
set growth 1.35
set needed [expr { ($growth * $cell_area + $macro_area) / $target }]
set side 54
set best_error 1e9
for {set candidate 54} {$candidate < 3000} {incr candidate 84} {
  set candidate_core [expr { ($candidate - 2 * $::env(CORE_INSET_X)) * ($candidate - 2 * $::env(CORE_INSET_Y)) }]
  set error [expr { abs($needed * $target / $candidate_core - $target) }]
  if { $error < $best_error } {
    set best_error $error
    set side $candidate
  }
}
set core [$block getCoreArea]
set core_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] }]
puts [format "floorplan cells %.0f um2, macros %.0f um2, projected core %.0f um2" \
  $cell_area $macro_area $needed]
puts [format "floorplan derived side %d um, configured side %s um" $side $::env(SLICE_SIDE)]
puts [format "floorplan utilization now %.1f %%, projected %.1f %%" \
  [expr { 100 * ($cell_area + $macro_area) / $core_area }] \
  [expr { 100 * ($growth * $cell_area + $macro_area) / $core_area }]]

# SCAN FLOPS
# Flops are swapped here, ahead of the power grid, because OpenROAD's own
# scan_replace crashes once the grid exists.
source $::env(PROJECT_ROOT)/flow/common/scan_swap.tcl
