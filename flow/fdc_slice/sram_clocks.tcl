# PARTITION SRAM CLOCKS
# Each SRAM is clocked ahead of the registers that take its read data. The
# slow corner picks the net, and the fast one is reported against its own
# target. The first net at or under the slow target is taken.
set sram_clock_targets {
  u_buf_bf {A_CLK B_CLK} u_linebuf.bf_word*
  u_buf_df {A_CLK B_CLK} u_linebuf.df_word*
  u_buf_tr {A_CLK B_CLK} u_linebuf.tr_word*
  u_gain   {A_CLK}       u_prefetch.read_word*
}
set sram_clock_lead [dict create slow 0.80 fast 0.30]
set sram_clock_tolerance 0.0
source [file join $::env(PROJECT_ROOT) flow common sram_clocks.tcl]
