# Parasitics of one corner, for a session that has loaded the design and
# only that corner's libraries. The wires are extracted with the kit's
# pattern rules and the cut resistances of the kit's technology LEF, and the
# capacitance is scaled to maximum RC at the slow corner and minimum RC at
# the fast one.
#
#   fdc_extract_corner CORNER SPEF_OUT ?READ_BACK?
#
# CORNER is slow, typ or fast. The SPEF is written with the corner's scale
# in its capacitance unit and, unless READ_BACK is 0, read back, so that the
# timer sees the scaled values.

proc fdc_extract_corner {corner spef_out {read_back 1}} {
  set scales {slow 1.12 typ 1.0 fast 0.88}
  if {![dict exists $scales $corner]} {
    error "extract: unknown corner $corner, expected slow, typ or fast"
  }
  set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  if {![file exists $rules]} {
    error "extract: no extraction rules at $rules"
  }

  # CUT RESISTANCE
  # The kit's values, whatever the database was written with
  set cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
  set tech [ord::get_db_tech]
  dict for {name ohms} $cuts {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "extract: no layer $name in the technology"
    }
    $layer setResistance $ohms
  }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  set nominal ${spef_out}.nominal
  write_spef $nominal

  # CORNER SCALE
  set input [open $nominal]
  set text [read $input]
  close $input
  set unit [format "*C_UNIT %s PF" [dict get $scales $corner]]
  if {[regsub -line {^\*C_UNIT 1 PF$} $text $unit text] != 1} {
    error "extract: $nominal has no '*C_UNIT 1 PF' line to scale"
  }
  set output [open $spef_out w]
  puts -nonewline $output $text
  close $output
  file delete $nominal
  if {$read_back} {
    read_spef $spef_out
  }
}
