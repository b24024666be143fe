# Bad mutant: u_cov.mac_group[0] stuck at 1 in 'mac_group == 4'd10' of MAC 2's operand B, so group 10 of the averaged vector takes tap 2 instead of tap 6
# file: rtl/mvbf_cov.sv
# proof: cov
# expect: operand_b_loaded
s/operand_b\[n\] = (mac_group == 4'd10) ?/operand_b[n] = ((n == 2 ? {mac_group[3:1], 1'b1} : mac_group) == 4'd10) ?/
