# Repair of a routed database against extracted wires, routing only the
# nets that change
proc fdc_eco_repair {hold_margin} {
  repair_routed_timing -extract_args "-ext_model_file $::env(RCX_RULES)" \
    -hold_margin $hold_margin -setup_margin 0
}
