// Value changes of the whole design over one window, for the register load shares
`timescale 1ns/1ps

module plp_load_dump;

  string path;
  real from_ns;
  real to_ns;

  initial begin
    if ($value$plusargs("load_vcd=%s", path)) begin
      if (!$value$plusargs("load_from_ns=%f", from_ns) || !$value$plusargs("load_to_ns=%f", to_ns))
        $fatal(1, "load dump: +load_from_ns and +load_to_ns must be given with +load_vcd");
      if (to_ns <= from_ns)
        $fatal(1, "load dump: window %0.3f to %0.3f ns is empty", from_ns, to_ns);
      $dumpfile(path);
      $dumpvars(0, phrae_plp);
      $dumpoff;
      #(from_ns);
      $dumpon;
      #(to_ns - from_ns);
      $dumpoff;
      $dumpflush;
      $display("LOAD DUMP %0.3f to %0.3f ns written to %s", from_ns, to_ns, path);
    end
  end

endmodule

bind phrae_plp plp_load_dump u_load_dump ();
