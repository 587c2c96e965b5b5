# SRAM CLOCKS
# An SRAM gives its read data 6.9 ns after its clock at the slow corner with
# the late derate, so at grade 2 each SRAM must be clocked ahead of the
# registers that take its read data. Each SRAM's clock pins move to a
# buffer of their own, which is hung on the lowest net of the SRAM's own
# tree path whose arrival gives the lead. The target at each corner is the
# mean late arrival at the read registers less the lead of that corner.
#
# The caller sets sram_clock_targets (instance of the SRAM wrapper, its
# clock pins, patterns of its read registers), sram_clock_lead (lead in ns
# for each scene) and sram_clock_tolerance (how far in ns the slow corner's
# arrival may stay above its target when a net is taken).
foreach setting {sram_clock_targets sram_clock_lead sram_clock_tolerance} {
  if {![info exists $setting]} {
    error "sram_clocks: $setting is not set"
  }
}
set sram_clock_buffer sg13g2_buf_8

proc sram_clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "sram_clocks: no rising clock arrival at $pin in scene $scene"
  }
  return $late
}

proc sram_read_arrival {pattern scene} {
  set times {}
  foreach cell [get_cells $pattern] {
    if {[string match sg13g2_*df* [get_property $cell ref_name]]} {
      lappend times [sram_clock_arrival [get_full_name $cell]/CLK $scene]
    }
  }
  if {![llength $times]} { error "sram_clocks: no read registers match $pattern" }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# The tree buffer that drives a net, or empty at the clock port or a gate
proc sram_tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { return $inst }
      return ""
    }
  }
  return ""
}

proc sram_tree_path {net} {
  set path [list $net]
  while {[set driver [sram_tree_driver $net]] ne ""} {
    set net [[$driver findITerm A] getNet]
    lappend path $net
  }
  return $path
}

# Tree buffers left without loads go, up to the first one that still drives
proc sram_prune_tree {net} {
  while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set driver [sram_tree_driver $net]
    if {$driver eq ""} { return }
    set parent [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $parent
  }
}

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $sram_clock_buffer]
set scenes [lmap scene [sta::scenes] { $scene name }]
foreach {sram pins registers} $sram_clock_targets {
  set macro [$block findInst $sram.u_macro]
  set first [$macro findITerm [lindex $pins 0]]
  set old_net [$first getNet]
  set tree_path [lrange [sram_tree_path $old_net] 1 end]

  set targets {}
  foreach scene $scenes {
    dict set targets $scene [expr {[sram_read_arrival $registers $scene] - [dict get $sram_clock_lead $scene]}]
  }

  set buffer [odb::dbInst_create $block $master ${sram}_clock_buffer]
  set net [odb::dbNet_create $block ${sram}_clock]
  $net setSigType CLOCK
  foreach pin $pins {
    set iterm [$macro findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm X] connect $net

  # Climb until the slow corner meets its target
  set chosen ""
  foreach candidate $tree_path {
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $candidate
    set driver [sram_tree_driver $candidate]
    if {$driver ne ""} {
      $buffer setLocation {*}[$driver getLocation]
    } else {
      $buffer setLocation {*}[$macro getLocation]
    }
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set arrival [sram_clock_arrival $sram.u_macro/[lindex $pins 0] slow]
    set chosen $candidate
    if {$arrival <= [dict get $targets slow] + $sram_clock_tolerance} { break }
  }
  sram_prune_tree $old_net

  foreach scene $scenes {
    set arrival [sram_clock_arrival $sram.u_macro/[lindex $pins 0] $scene]
    puts [format "sram_clocks: %s %s on %s, arrival %.3f ns, target %.3f ns, read registers %.3f ns" \
            $sram $scene [$chosen getName] $arrival [dict get $targets $scene] \
            [expr {[dict get $targets $scene] + [dict get $sram_clock_lead $scene]}]]
  }
}
global_connect
estimate_parasitics -placement
