read_db $::env(DB_IN)
write_verilog $::env(VERILOG_OUT)
write_verilog -include_pwr_gnd $::env(PG_VERILOG_OUT)
