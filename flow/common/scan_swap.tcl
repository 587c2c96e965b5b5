# Every flop becomes a scan flop with the same instance name. The scan data
# input stays open until the chains are stitched after global placement, and
# the scan enable goes to the scan_en port at once.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster sg13g2_sdfrbpq_1]
set inverter_master [$db findMaster sg13g2_inv_1]
set enable_net [$block findNet scan_en]
if { $scan_master eq "NULL" || $inverter_master eq "NULL" || $enable_net eq "NULL" } {
  error "scan swap needs sg13g2_sdfrbpq_1, sg13g2_inv_1 and the net scan_en"
}

set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^sg13g2_dfrbpq?_[0-9]+$} $master_name] } { continue }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  $flop setLocation $x $y
  $flop setOrient $orient
  foreach pin {CLK D RESET_B Q} {
    if { [dict exists $nets $pin] } {
      [$flop findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$flop findITerm SCE] connect $enable_net

  # The scan flop has no Q_N, so an inverter takes its place.
  if { [dict exists $nets Q_N] } {
    if { ![dict exists $nets Q] } {
      set q_net [odb::dbNet_create $block ${name}_q]
      [$flop findITerm Q] connect $q_net
      dict set nets Q $q_net
    }
    set inverter [odb::dbInst_create $block $inverter_master ${name}_qn]
    [$inverter findITerm A] connect [dict get $nets Q]
    [$inverter findITerm Y] connect [dict get $nets Q_N]
    incr inverted
  }
  incr swapped
}
puts "scan swap: $swapped flops to sg13g2_sdfrbpq_1, $inverted inverters for Q_N"
