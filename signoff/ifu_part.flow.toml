# Partition flow: ORFS under build/ifu_part (mk/flow_part.mk).
[files]
synth = "build/ifu_part/results/asap7/ifu_part/base/1_2_yosys.v"
odb = "build/ifu_part/results/asap7/ifu_part/base/6_final.odb"
gds = "build/ifu_part/results/asap7/ifu_part/base/6_final.gds"

# One SDC for both modes: SIGNOFF_MODE holds scan_en off in func and on in shift.
[[mode]]
name = "func"
sdc = ["constraints/ifu_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ifu_part.sdc"]

# The shipped fakeregfile models have other ports than the LEF and Liberty.
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# SIMD ports: the top's budgets plus 30 ps (estimate) for the top's port
# buffer and wire, to be replaced by the figure from the top's placement.
[[timing.port]]
name = ["simd_pick", "simd_op_ready"]
modes = ["func"]
input_ns = [0.0, 0.795]

[[timing.port]]
name = ["simd_op_avail", "simd_op_valid", "simd_op_wave", "simd_op_data"]
modes = ["func"]
output_ns = [0.0, 0.795]

[[timing.port]]
name = ["simd_redirect_*"]
modes = ["func"]
input_ns = [0.0, 0.500]

# Refill, configuration and status: the top's side of paths between registers.
[[timing.port]]
name = ["fill_ret_*", "fill_req_ready", "cfg_depth", "cfg_invalidate"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["fill_req_valid", "fill_req_addr", "fill_req_tag", "stat_*"]
modes = ["func"]
output_ns = [0.0, 0.600]

# The top forms the reset without a register, and the SIMD outputs follow it.
[[timing.port]]
name = ["rst_core_n"]
modes = ["func"]
input_ns = [0.0, 0.250]

# Scan ports in every mode, and every port in shift: a quarter of the period.
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# The flow stitches the chains and drives scan_out, which the RTL ties low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"

# Power and drop at the sign-off corner, where the IR-drop shares are set.
[power]
mode = "func"
corner = "SS"

# Waves 12 to 15 do not exist in a 12-wave partition (interface, SIMD ports).
[[allow]]
what = "constant_output"
names = ["simd_op_avail[12]", "simd_op_avail[13]", "simd_op_avail[14]", "simd_op_avail[15]"]
reason = "the partition holds 12 waves, so the availability bits of waves 12 to 15 are tied low"

[[allow]]
what = "unread_input"
names = ["simd_redirect_pc[0]", "simd_redirect_pc[1]"]
reason = "instructions are dword aligned, so bits 1:0 of a redirect PC are ignored"
