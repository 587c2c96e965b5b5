source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_base.odb 5_0_base.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
source $::env(ECO_NETLIST_HOOK)

set block [ord::get_db_block]
set microns [[ord::get_db] getDbuPerMicron]
file mkdir [file dirname $::env(ECO_REPORT)]
set report [open $::env(ECO_REPORT) w]

# RELEASED CELLS
# Fill cells are taken out and placed again around the new cells. Every
# other released cell keeps its place, and is locked while the new ones are
# legalized.
set released {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
remove_fillers
set fill_removed [expr {[dict size $released] - [llength [$block getInsts]]}]

# NETLIST CHANGE
global_route -start_incremental
set changed_nets [fdc_eco_netlist $::env(ECO_NETLIST)]

set added {}
set removed {}
set kept {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    lappend kept $inst
  } else {
    lappend added $inst
  }
}
foreach name [dict keys $released] {
  if {[$block findInst $name] eq "NULL" && ![string match FILLER_* $name]} {
    lappend removed $name
  }
}

# FIRST PLACES
# The netlist change puts a new cell near the mean of all its pins, which
# for logic that joins the four partitions lies over a partition, and for a
# gate with one far input halfway along that input's wire. Each new cell
# starts instead on the one of its neighbours (the cells that drive its
# inputs and those that its output drives, clock, reset and scan nets
# aside) that is nearest to all the others, so it never lands over a
# partition. Cells that only meet other new cells follow them over a few
# rounds.
set added_names {}
foreach inst $added {
  dict set added_names [$inst getName] 1
}
proc fdc_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc fdc_medoid {points} {
  set best ""
  set best_sum 0
  foreach point $points {
    lassign $point x y
    set sum 0
    foreach other $points {
      lassign $other ox oy
      incr sum [expr {abs($x - $ox) + abs($y - $oy)}]
    }
    if {$best eq "" || $sum < $best_sum} {
      set best $point
      set best_sum $sum
    }
  }
  return $best
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $added {
    set neighbours {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"
          || [string match *scan* [$net getName]] || [string match clknet* [$net getName]]} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} {
          continue
        }
        if {[$iterm isInputSignal] && [$other isOutputSignal]} {
          lappend neighbours [$other getInst]
        } elseif {[$iterm isOutputSignal] && [llength [$net getITerms]] <= 16} {
          lappend neighbours [$other getInst]
        }
      }
    }
    set points {}
    foreach other $neighbours {
      if {[[$other getMaster] getType] ne "CORE"
          || ($round == 0 && [dict exists $added_names [$other getName]])} {
        continue
      }
      lappend points [fdc_center $other]
    }
    if {[llength $points]} {
      $inst setLocation {*}[fdc_medoid $points]
    }
  }
}

# SCAN
# Each new flop goes into the chain just ahead of the nearest released flop
# of its clock domain, so its scan wires stay short.
set chain_of {}
set chain_file [open $::env(BASE_CHAINS) r]
set order {}
foreach line [split [read $chain_file] \n] {
  if {[regexp {^(\d+)\s+(\d+)\s+(\S+)$} $line -> chain position name]} {
    dict set chain_of $name $chain
    dict lappend order $chain $name
  }
}
close $chain_file

proc fdc_clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set domain_chains {clk_core {0 1 2 3} clk_cam {4} clk_ahb {5}}
set new_flops {}
set changed_scan {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $added] {
  if {[string match sg13g2_sdfrb* [[$inst getMaster] getName]]} {
    lappend new_flops $inst
  }
}

foreach flop $new_flops {
  set domain [fdc_clock_root [[$flop findITerm CLK] getNet]]
  if {![dict exists $domain_chains $domain]} {
    error "eco: new flop [$flop getName] is clocked from '$domain'"
  }
  lassign [$flop getLocation] fx fy
  set best ""
  set best_distance 0
  dict for {name chain} $chain_of {
    if {$chain ni [dict get $domain_chains $domain]} {
      continue
    }
    lassign [[$block findInst $name] getLocation] x y
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  set next [$block findInst $best]
  set scan_in [[$next findITerm SCD] getNet]
  set old_scan [[$flop findITerm SCD] getNet]
  [$flop findITerm SCD] disconnect
  if {$old_scan ne "NULL" && [llength [$old_scan getITerms]] == 1 && [llength [$old_scan getBTerms]] == 0} {
    set driver [lindex [$old_scan getITerms] 0]
    if {[$driver isOutputSignal]} {
      odb::dbInst_destroy [$driver getInst]
    }
  }
  if {$old_scan ne "NULL" && [llength [$old_scan getITerms]] == 0} {
    odb::dbNet_destroy $old_scan
  }
  [$flop findITerm SCD] connect $scan_in
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect [[$flop findITerm Q] getNet]
  lappend changed_scan $scan_in [[$flop findITerm Q] getNet]

  set chain [dict get $chain_of $best]
  set names [dict get $order $chain]
  set position [lsearch -exact $names $best]
  dict set order $chain [linsert $names $position [$flop getName]]
  dict set chain_of [$flop getName] $chain
  puts $report [format "scan: %s into chain %d ahead of %s, %.1f um apart" [$flop getName] $chain $best \
    [expr {double($best_distance) / $microns}]]
}

file mkdir [file dirname $::env(SCAN_CHAIN_FILE)]
set chain_out [open $::env(SCAN_CHAIN_FILE) w]
puts $chain_out "# Generated by flow/fdc_top_eco/netlist_change.tcl: chain, position, flop of the top, from u_slice3 or scan_in to scan_out."
dict for {chain names} $order {
  set position 0
  foreach name $names {
    puts $chain_out "$chain $position $name"
    incr position
  }
  puts $report "scan: chain $chain has [llength $names] flops of the top"
}
close $chain_out

# CLOCK LEAVES
# The library's fanout limit of 8 binds the tree's leaves too, and the
# leaves around the run merger are full. A new flop joins a leaf of its
# domain within reach that has room, or else a copy of the nearest leaf
# buffer, driven from the same branch, so its latency stays that of its
# neighbours.
set leaf_limit 8
set leaf_reach [expr {60 * $microns}]
proc fdc_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
proc fdc_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
set leaves {}
foreach net [$block getNets] {
  if {[string match clknet_leaf_* [$net getName]]} {
    lappend leaves $net
  }
}
set leaf_copies 0
foreach flop $new_flops {
  set clock_pin [$flop findITerm CLK]
  set old_leaf [$clock_pin getNet]
  set domain [fdc_clock_root $old_leaf]
  $clock_pin disconnect
  lassign [fdc_center $flop] fx fy

  set nearest ""
  set nearest_distance 0
  set roomy ""
  set roomy_distance 0
  foreach net $leaves {
    set driver [fdc_driver $net]
    if {$driver eq "" || [fdc_clock_root $net] ne $domain} {
      continue
    }
    lassign [fdc_center [$driver getInst]] x y
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {[fdc_sinks $net] < $leaf_limit && ($roomy eq "" || $distance < $roomy_distance)} {
      set roomy $net
      set roomy_distance $distance
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    if {[fdc_sinks $parent] < $leaf_limit && ($nearest eq "" || $distance < $nearest_distance)} {
      set nearest $net
      set nearest_distance $distance
    }
  }

  if {$roomy ne "" && $roomy_distance <= $leaf_reach} {
    set leaf $roomy
    set distance $roomy_distance
  } elseif {$nearest ne ""} {
    set driver [fdc_driver $nearest]
    set parent [[[$driver getInst] findITerm A] getNet]
    set copy [odb::dbInst_create $block [[$driver getInst] getMaster] "eco_clkbuf_$leaf_copies"]
    set leaf [odb::dbNet_create $block "eco_clknet_leaf_${leaf_copies}_$domain"]
    $leaf setSigType CLOCK
    [$copy findITerm A] connect $parent
    [$copy findITerm X] connect $leaf
    $copy setLocation $fx $fy
    lappend added $copy
    lappend leaves $leaf
    lappend changed_scan $parent
    set distance 0
    incr leaf_copies
    puts $report "clock: [$copy getName] copies [[$driver getInst] getName] on [$parent getName]"
  } else {
    error "eco: no leaf of $domain has room for [$flop getName]"
  }
  $clock_pin connect $leaf
  lappend changed_scan $old_leaf $leaf
  puts $report [format "clock: %s on %s, driver %.1f um away" [$flop getName] [$leaf getName] \
    [expr {double($distance) / $microns}]]
}

# PLACEMENT
# Only the new cells move. Every released cell stays locked through the
# repairs and the timing ECO, which may size it but not move it, and is
# unlocked once the layout is final.
foreach inst $kept {
  $inst setPlacementStatus LOCKED
}
detailed_placement
# GLOBAL ROUTING AND REPAIR
# The netlist change has taken the wires off the nets it changed. Scan and
# clock nets changed here lose theirs too. The new logic spans the run
# merger's column, so it is repaired on global routes before detailed
# routing.
foreach net [lsort -unique $changed_scan] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
# Only nets that the change touched are repaired: every other net and every
# released cell is out of the repairs' reach.
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set touched [$net getName] 1
    }
  }
}
set fenced {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend fenced $net
  }
}
foreach inst $kept {
  $inst setDoNotTouch 1
}
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.3 -skip_pin_swap
detailed_placement
global_route -end_incremental
foreach net $fenced {
  $net setDoNotTouch 0
}
foreach inst $kept {
  $inst setDoNotTouch 0
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} {
    lappend added $inst
  }
}
set moved {}
set resized {}
foreach inst $kept {
  lassign [dict get $released [$inst getName]] location orient master
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    lappend moved [$inst getName]
  }
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized [$inst getName]
  }
}
set removed {}
foreach name [dict keys $released] {
  if {[$block findInst $name] eq "NULL" && ![string match FILLER_* $name]} {
    lappend removed $name
  }
}
check_placement

# DETAILED ROUTING
global_connect
detailed_route -verbose 0

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}

puts $report "cells: released [dict size $released], of which fill $fill_removed taken out and placed again"
puts $report "cells: added [llength $added], removed [llength $removed], moved [llength $moved], resized [llength $resized]"
puts $report "nets: changed by the netlist $changed_nets, unrouted after routing $unrouted"
foreach name $removed {
  puts $report "removed: $name [lindex [dict get $released $name] 2]"
}
foreach name $moved {
  puts $report "moved: $name [lindex [dict get $released $name] 2] from [lindex [dict get $released $name] 0] to [[$block findInst $name] getLocation]"
}
foreach name $resized {
  puts $report "resized: $name [lindex [dict get $released $name] 2] to [[[$block findInst $name] getMaster] getName]"
}
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $report [format "added: %s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $microns}] [expr {double($y) / $microns}]]
}
close $report
if {[llength $moved] || $unrouted} {
  error "eco: [llength $moved] released cells moved, $unrouted nets unrouted"
}
set locked [open $::env(ECO_LOCKED) w]
foreach inst $kept {
  puts $locked [$inst getName]
}
close $locked
orfs_write_db $::env(RESULTS_DIR)/5_1_eco_change.odb
