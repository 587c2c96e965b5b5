# Parasitics of one corner, extracted as the sign-off command extracts them,
# from the final DEF. The router's own extractor reads about 18 ps more setup
# on the top, so the hand-off SPEF comes from this session and the model's
# session reads it.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_IN)
source $::env(EXTRACT_TCL)
fdc_extract_corner $::env(CORNER) $::env(SPEF_OUT) 0
