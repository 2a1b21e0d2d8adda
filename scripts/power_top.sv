// Workload activity of one partition
module power_top;
  string saif;

  age_tb tb ();

  // Record the activity of the whole run into the file that +saif names
  initial begin
    if (!$value$plusargs("saif=%s", saif)) begin
      $fatal(1, "power_top: no +saif=FILE given");
    end
    $dumpfile(saif);
    $dumpvars(0, tb.dut.u_ch0);
  end
endmodule
