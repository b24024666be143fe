include = ["signoff/mvbf.limits.toml", "signoff/mvbf.power.toml"]
design = "design.json"
# About 85,000 cells and four SRAMs, so every tool gets three times its time-out
patience = 3

[files]
synth = "build/flow/results/asap7/mvbf/base/1_2_yosys.v"
odb = "build/flow/results/asap7/mvbf/base/6_final.odb"
gds = "build/flow/results/asap7/mvbf/base/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# The drop is judged at FF, where the cells draw the most current, with the
# sustained workload's activity.
[power]
mode = "func"
corner = "FF"
workload = "test=workload"

# The averaged vector is at most 32,762 in magnitude and a V entry at least
# -2^19, so the sum of eight products rounds to at most 524,192, below the
# 20-bit limit, and g never saturates.
[[coverage.exclude]]
module = "mvbf_wgt"
text = ["if (g_rounded[20] != g_rounded[19])", "g_value = g_rounded[20] ? 20'h80000 : 20'h7FFFF;"]
reason = "g cannot leave the 20-bit range for any bank contents, so its saturation is unreachable"

[[mode]]
name = "func"
sdc = ["flow/mvbf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/mvbf_shift.sdc"]

[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "LOADING, KEEP and APPLY use bits 15:0 at most, and unused register bits ignore writes"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_presetn"]
modes = ["func"]
reason = "each reset port enters its own domain only through its mvbf_reset_sync"

[[crossing]]
scheme = "static"
from = ["core_rst_n", "apb_presetn"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and the tester holds both resets inactive while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctl.u_config_send.request", "u_ctl.u_config_receive.acknowledge", "u_ctl.u_status_send.request", "u_ctl.u_status_receive.acknowledge", "u_ctl.cfg_valid", "u_ctl.u_core_reset_sync.stage", "u_ctl.u_apb_reset_sync.stage"]
reason = "four-phase request and acknowledge of the configuration and status crossings, the core's set-held flag for STATUS bit 1, and each domain's synchronized reset passed to the other domain, each one flop into its own two-stage mvbf_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ctl.u_config_send.data"]
reason = "LOADING and KEEP snapshot, loaded only when a crossing starts; the core copy loads through a clock gate whose enable follows the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ctl.u_status_send.data"]
reason = "counter snapshot, loaded only when a status crossing starts; the APB copy loads through a clock gate whose enable follows the synchronized request"
