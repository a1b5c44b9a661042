module pbd_power_dump;

  string path;

  initial begin
    if (!$value$plusargs("vcd=%s", path)) begin
      path = "workload.vcd";
    end
    $dumpfile(path);
    $dumpvars(0, pbd_tb.dut);
  end

endmodule

bind pbd_tb pbd_power_dump u_power_dump ();
