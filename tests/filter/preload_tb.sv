module fdc_top_preload_tb;

  fdc_top_tb bench ();

  // FILTER_COUNT PRELOAD
  // The counter cannot be counted up to its top in a short run, so each
  // request of the bench is answered by a hierarchical deposit into the run
  // merger's counter. It is made on a falling core edge, between label lines,
  // while no removed run is being counted.
  always @(negedge bench.clk_core)
    if (bench.preloads_done != bench.preload_requests) begin
      bench.dut.u_run_merge.filter_count <= bench.preload_value;
      bench.preloads_done = bench.preload_requests;
    end

endmodule
