module workload_dump;

  bongora_rsd_tb bench ();

  initial begin
    string path;
    if (!$value$plusargs("vcd=%s", path)) begin
      $fatal(1, "FAIL idle power: no dump file given (+vcd=FILE)");
    end
    $dumpfile(path);
    $dumpvars(0, bench.dut);
  end

endmodule
