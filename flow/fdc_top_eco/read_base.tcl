foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_IN)

# A DEF holds no supply rules, so the grid script's are set again, and the
# cells that the ECO and fill add join the supplies as the released ones did.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
write_db $::env(DB_OUT)
