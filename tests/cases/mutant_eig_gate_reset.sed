# Bad mutant: u_eig.u_output_gate.enable is the local reset alone, so eig_data never takes a streamed word
# file: rtl/mvbf_eig.sv
# proof: eig
# expect: eig_data_valid
s/\.enable(stream || reset),/.enable(reset),/
