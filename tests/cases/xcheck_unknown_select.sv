// Bad case for the four-state check: apb_psel left unknown after reset
// expect: apb_pready is x
module xcheck_unknown_select;

  initial begin
    #100ns;
    force mvbf_xcheck.apb_psel = 1'bx;
  end

endmodule
