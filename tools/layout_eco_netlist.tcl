# Functional change of a routed database: registers, blocks and ports take
# the signals of the new netlist, cells that still serve stay, and new cells
# are put near their place. Returns the number of nets with other pins.
proc fdc_eco_netlist {netlist} {
  return [update_netlist -top fdc_top $netlist]
}

# Repair of the changed routes against an exact extraction, aiming at a
# setup margin
proc fdc_eco_close {setup_margin hold_margin} {
  repair_routed_timing -extract_args "-exact -ext_model_file $::env(RCX_RULES)" \
    -setup_margin $setup_margin -hold_margin $hold_margin
}
