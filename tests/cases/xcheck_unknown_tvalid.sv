// Bad case for the four-state check: m_axis_tvalid unknown for one core cycle
// expect: m_axis_tvalid is x
module xcheck_unknown_tvalid;

  initial begin
    #299.7ns;
    force mvbf_xcheck.m_axis_tvalid = 1'bx;
    #1ns;
    release mvbf_xcheck.m_axis_tvalid;
  end

endmodule
