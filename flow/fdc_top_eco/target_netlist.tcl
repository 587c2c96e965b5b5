# The 1.1 netlist as the ECO is to leave it: every flop of release 1.0 is
# the same scan flop as in its layout, in the same chain position. Flops
# that 1.1 adds keep an open scan input until they are placed.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST)
link_design fdc_top

source $::env(SCAN_SWAP_TCL)
set block [ord::get_db_block]
set db [ord::get_db]

# RELEASED MASTERS
# Flops that the release's repair sized up keep their size.
set masters [open $::env(BASE_FLOPS) r]
set resized 0
foreach line [split [read $masters] \n] {
  if {![regexp {^(\S+)\s+(\S+)$} $line -> name master_name]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "target netlist: released flop $name is not in the 1.1 netlist"
  }
  if {[[$inst getMaster] getName] ne $master_name} {
    $inst swapMaster [$db findMaster $master_name]
    incr resized
  }
}
close $masters

# CHAINS
# The release's order, chain by chain, from u_slice3 or scan_in to scan_out
set order {}
set chain_file [open $::env(BASE_CHAINS) r]
foreach line [split [read $chain_file] \n] {
  if {![regexp {^(\d+)\s+(\d+)\s+(\S+)$} $line -> chain position name]} {
    continue
  }
  dict lappend order $chain $name
}
close $chain_file

set stitched 0
dict for {chain names} $order {
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$chain < 4} {
    set head [$out_port getNet]
    $out_port disconnect
    $head rename "scan_partition_tail_$chain"
  } else {
    set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set old [$out_port getNet]
    $out_port disconnect
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    odb::dbNet_destroy $old
  }

  set previous $head
  foreach name $names {
    set inst [$block findInst $name]
    [$inst findITerm SCD] connect $previous
    set q [[$inst findITerm Q] getNet]
    if {$q eq "NULL"} {
      set q [odb::dbNet_create $block "scan_${name}_q"]
      [$inst findITerm Q] connect $q
    }
    set previous $q
    incr stitched
  }
  $out_port connect $previous
}

set added {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrb* [[$inst getMaster] getName]] && [[$inst findITerm SCD] getNet] eq "NULL"} {
    lappend added [$inst getName]
  }
}
puts "target netlist: $stitched flops in the release's chains, $resized resized as released, [llength $added] new flops to stitch once placed"
write_verilog $::env(VERILOG_OUT)
