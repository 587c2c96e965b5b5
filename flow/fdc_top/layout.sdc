source [file join [file dirname [info script]] .. .. constraints grade2 fdc_top_func.sdc]

# PARTITION OUTPUTS
# The partition's views allow 300 fF on an output pin. Repair sizes the
# wires on estimates, and routing then added over 10% on the long
# configuration read nets to the register bank (302.7 fF on one of them), so
# the layout holds those pins to 250 fF.
set_max_capacitance 0.25 [get_pins -of_objects [get_cells u_slice*] -filter "direction == output"]
