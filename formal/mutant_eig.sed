# Surviving mutant of the sign-off mutant check: u_eig.u_output_gate.enable stuck at 1
# file: rtl/mvbf_eig.sv
# proof: eig
s/\.enable(stream || reset),/.enable(1'b1),/
