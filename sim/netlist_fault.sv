module netlist_fault;

  // the self-test holds bit 0 of result lane 0 of side A at zero in the netlist, and the same binary runs
  // the smoke test without the plusarg
  initial
    if ($test$plusargs("stuck_result_lane"))
      force ermine_tb.dut.\side_a.transmitter.pin_data [0] = 1'b0;

endmodule

bind ermine_tb netlist_fault fault ();
