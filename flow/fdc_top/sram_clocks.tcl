# RECORD FIFO SRAM CLOCKS
# u_rec_lo holds read_data bits 0 to 31, u_rec_hi bits 32 to 63. Only the
# read port's registers set the lead, but both clock pins move together, so
# the write port's inputs gain hold and give up setup they have to spare.
set sram_clock_targets {
  u_record_fifo.u_rec_lo {A_CLK B_CLK} {u_record_fifo.read_data\[?\]* u_record_fifo.read_data\[1?\]*
    u_record_fifo.read_data\[2?\]* u_record_fifo.read_data\[30\]* u_record_fifo.read_data\[31\]*}
  u_record_fifo.u_rec_hi {A_CLK B_CLK} {u_record_fifo.read_data\[32\]* u_record_fifo.read_data\[33\]*
    u_record_fifo.read_data\[34\]* u_record_fifo.read_data\[35\]* u_record_fifo.read_data\[36\]*
    u_record_fifo.read_data\[37\]* u_record_fifo.read_data\[38\]* u_record_fifo.read_data\[39\]*
    u_record_fifo.read_data\[4?\]* u_record_fifo.read_data\[5?\]* u_record_fifo.read_data\[6?\]*}
}
set sram_clock_lead [dict create slow 0.90 fast 0.40]
# A net within 50 ps of the slow target is taken, as on the trial layouts
# of the record "Top layout at speed grade 2"
set sram_clock_tolerance 0.05
source [file join $::env(PROJECT_ROOT) flow common sram_clocks.tcl]
