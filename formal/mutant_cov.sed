# Surviving mutant of the sign-off mutant check: u_cov.mac_group[0] stuck at 0 in 'mac_group == 4'd10', in the logic of u_cov.g_mac[2].u_mac.operand_b
# file: rtl/mvbf_cov.sv
# proof: cov
s/operand_b\[n\] = (mac_group == 4'd10) ?/operand_b[n] = ((n == 2 ? {mac_group[3:1], 1'b0} : mac_group) == 4'd10) ?/
