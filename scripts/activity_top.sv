module activity_top;

  pordenone_bb_tb bench ();

  initial begin
    string activity_file;

    if ($value$plusargs("activity=%s", activity_file)) begin
      $dumpfile(activity_file);
      $dumpvars(0, bench.dut);
    end
  end

endmodule
