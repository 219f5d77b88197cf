patience = 3

[vars]
top = "build/ifu/results/asap7/ifu/base"
part = "build/ifu_part/results/asap7/ifu_part/base"

[files]
synth = "$top/1_2_yosys.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

# One SDC serves both modes; SIGNOFF_MODE selects the clocks, the scan enable
# and the port budgets.
[[mode]]
name = "func"
sdc = ["constraints/ifu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ifu.sdc"]

# cache SRAMs, and the partition's SRAMs, which sit inside its abstract
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# the partition, hardened by its own flow and placed four times
[[macro]]
name = "ifu_part"
lef = "$part/ifu_part.lef"
gds = "$part/6_final.gds"
lib = { slow = "$part/ifu_part_slow.lib", typical = "$part/ifu_part_typ.lib", fast = "$part/ifu_part_fast.lib" }

# reset pins: each is synchronized by its own ifu_reset_sync
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func", "shift"]
reason = "asynchronous reset pins, each taken by the two-flop ifu_reset_sync of its own clock"

# ring node handshakes: request and acknowledge levels through ifu_sync. An
# acknowledge leaves the core from the last stage of the request's own
# synchronizer, which synthesis names after its output q.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.config_request", "u_ring.u_config_request_sync.q", "u_ring.status_request",
        "u_ring.u_status_request_sync.q", "u_ring.cfg_loaded"]
modes = ["func", "shift"]
reason = "single-bit handshake levels between clk_ring and clk_core, each into the first stage of an ifu_sync"

# configuration and status copies, held while the handshake carries them
[[crossing]]
scheme = "qualified"
from = ["u_ring.config_shadow_depth", "u_ring.config_shadow_enable", "u_ring.config_shadow_command",
        "u_ring.status_shadow_ops", "u_ring.status_shadow_bad_picks", "u_ring.status_shadow_misses",
        "u_ring.status_shadow_live", "u_ring.status_shadow_busy"]
modes = ["func", "shift"]
reason = "held copies, loaded on the far side only while the synchronized request or acknowledge is high"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops to scan flops and stitches the top's four chains by location after global placement"

# Power and drop at the sign-off corner, where the IR-drop shares are set.
[power]
mode = "func"
corner = "SS"

# the chip's bumps on the M9 straps, each rail's 50 um apart; the table
# below, five points along the strap under each 16 um pad, is written by
# flow/ifu/power_bumps.py from the die
[power.sources]
VDD = [
  ["M9", 12.5, 19.0], ["M9", 12.5, 22.0], ["M9", 12.5, 25.0], ["M9", 12.5, 28.0], ["M9", 12.5, 31.0],
  ["M9", 12.5, 69.0], ["M9", 12.5, 72.0], ["M9", 12.5, 75.0], ["M9", 12.5, 78.0], ["M9", 12.5, 81.0],
  ["M9", 12.5, 119.0], ["M9", 12.5, 122.0], ["M9", 12.5, 125.0], ["M9", 12.5, 128.0], ["M9", 12.5, 131.0],
  ["M9", 12.5, 169.0], ["M9", 12.5, 172.0], ["M9", 12.5, 175.0], ["M9", 12.5, 178.0], ["M9", 12.5, 181.0],
  ["M9", 12.5, 219.0], ["M9", 12.5, 222.0], ["M9", 12.5, 225.0], ["M9", 12.5, 228.0], ["M9", 12.5, 231.0],
  ["M9", 62.5, 19.0], ["M9", 62.5, 22.0], ["M9", 62.5, 25.0], ["M9", 62.5, 28.0], ["M9", 62.5, 31.0],
  ["M9", 62.5, 69.0], ["M9", 62.5, 72.0], ["M9", 62.5, 75.0], ["M9", 62.5, 78.0], ["M9", 62.5, 81.0],
  ["M9", 62.5, 119.0], ["M9", 62.5, 122.0], ["M9", 62.5, 125.0], ["M9", 62.5, 128.0], ["M9", 62.5, 131.0],
  ["M9", 62.5, 169.0], ["M9", 62.5, 172.0], ["M9", 62.5, 175.0], ["M9", 62.5, 178.0], ["M9", 62.5, 181.0],
  ["M9", 62.5, 219.0], ["M9", 62.5, 222.0], ["M9", 62.5, 225.0], ["M9", 62.5, 228.0], ["M9", 62.5, 231.0],
  ["M9", 112.5, 19.0], ["M9", 112.5, 22.0], ["M9", 112.5, 25.0], ["M9", 112.5, 28.0], ["M9", 112.5, 31.0],
  ["M9", 112.5, 69.0], ["M9", 112.5, 72.0], ["M9", 112.5, 75.0], ["M9", 112.5, 78.0], ["M9", 112.5, 81.0],
  ["M9", 112.5, 119.0], ["M9", 112.5, 122.0], ["M9", 112.5, 125.0], ["M9", 112.5, 128.0], ["M9", 112.5, 131.0],
  ["M9", 112.5, 169.0], ["M9", 112.5, 172.0], ["M9", 112.5, 175.0], ["M9", 112.5, 178.0], ["M9", 112.5, 181.0],
  ["M9", 112.5, 219.0], ["M9", 112.5, 222.0], ["M9", 112.5, 225.0], ["M9", 112.5, 228.0], ["M9", 112.5, 231.0],
  ["M9", 162.5, 19.0], ["M9", 162.5, 22.0], ["M9", 162.5, 25.0], ["M9", 162.5, 28.0], ["M9", 162.5, 31.0],
  ["M9", 162.5, 69.0], ["M9", 162.5, 72.0], ["M9", 162.5, 75.0], ["M9", 162.5, 78.0], ["M9", 162.5, 81.0],
  ["M9", 162.5, 119.0], ["M9", 162.5, 122.0], ["M9", 162.5, 125.0], ["M9", 162.5, 128.0], ["M9", 162.5, 131.0],
  ["M9", 162.5, 169.0], ["M9", 162.5, 172.0], ["M9", 162.5, 175.0], ["M9", 162.5, 178.0], ["M9", 162.5, 181.0],
  ["M9", 162.5, 219.0], ["M9", 162.5, 222.0], ["M9", 162.5, 225.0], ["M9", 162.5, 228.0], ["M9", 162.5, 231.0],
  ["M9", 212.5, 19.0], ["M9", 212.5, 22.0], ["M9", 212.5, 25.0], ["M9", 212.5, 28.0], ["M9", 212.5, 31.0],
  ["M9", 212.5, 69.0], ["M9", 212.5, 72.0], ["M9", 212.5, 75.0], ["M9", 212.5, 78.0], ["M9", 212.5, 81.0],
  ["M9", 212.5, 119.0], ["M9", 212.5, 122.0], ["M9", 212.5, 125.0], ["M9", 212.5, 128.0], ["M9", 212.5, 131.0],
  ["M9", 212.5, 169.0], ["M9", 212.5, 172.0], ["M9", 212.5, 175.0], ["M9", 212.5, 178.0], ["M9", 212.5, 181.0],
  ["M9", 212.5, 219.0], ["M9", 212.5, 222.0], ["M9", 212.5, 225.0], ["M9", 212.5, 228.0], ["M9", 212.5, 231.0],
  ["M9", 262.5, 19.0], ["M9", 262.5, 22.0], ["M9", 262.5, 25.0], ["M9", 262.5, 28.0], ["M9", 262.5, 31.0],
  ["M9", 262.5, 69.0], ["M9", 262.5, 72.0], ["M9", 262.5, 75.0], ["M9", 262.5, 78.0], ["M9", 262.5, 81.0],
  ["M9", 262.5, 119.0], ["M9", 262.5, 122.0], ["M9", 262.5, 125.0], ["M9", 262.5, 128.0], ["M9", 262.5, 131.0],
  ["M9", 262.5, 169.0], ["M9", 262.5, 172.0], ["M9", 262.5, 175.0], ["M9", 262.5, 178.0], ["M9", 262.5, 181.0],
  ["M9", 262.5, 219.0], ["M9", 262.5, 222.0], ["M9", 262.5, 225.0], ["M9", 262.5, 228.0], ["M9", 262.5, 231.0],
  ["M9", 312.5, 19.0], ["M9", 312.5, 22.0], ["M9", 312.5, 25.0], ["M9", 312.5, 28.0], ["M9", 312.5, 31.0],
  ["M9", 312.5, 69.0], ["M9", 312.5, 72.0], ["M9", 312.5, 75.0], ["M9", 312.5, 78.0], ["M9", 312.5, 81.0],
  ["M9", 312.5, 119.0], ["M9", 312.5, 122.0], ["M9", 312.5, 125.0], ["M9", 312.5, 128.0], ["M9", 312.5, 131.0],
  ["M9", 312.5, 169.0], ["M9", 312.5, 172.0], ["M9", 312.5, 175.0], ["M9", 312.5, 178.0], ["M9", 312.5, 181.0],
  ["M9", 312.5, 219.0], ["M9", 312.5, 222.0], ["M9", 312.5, 225.0], ["M9", 312.5, 228.0], ["M9", 312.5, 231.0],
  ["M9", 362.5, 19.0], ["M9", 362.5, 22.0], ["M9", 362.5, 25.0], ["M9", 362.5, 28.0], ["M9", 362.5, 31.0],
  ["M9", 362.5, 69.0], ["M9", 362.5, 72.0], ["M9", 362.5, 75.0], ["M9", 362.5, 78.0], ["M9", 362.5, 81.0],
  ["M9", 362.5, 119.0], ["M9", 362.5, 122.0], ["M9", 362.5, 125.0], ["M9", 362.5, 128.0], ["M9", 362.5, 131.0],
  ["M9", 362.5, 169.0], ["M9", 362.5, 172.0], ["M9", 362.5, 175.0], ["M9", 362.5, 178.0], ["M9", 362.5, 181.0],
  ["M9", 362.5, 219.0], ["M9", 362.5, 222.0], ["M9", 362.5, 225.0], ["M9", 362.5, 228.0], ["M9", 362.5, 231.0],
  ["M9", 412.5, 19.0], ["M9", 412.5, 22.0], ["M9", 412.5, 25.0], ["M9", 412.5, 28.0], ["M9", 412.5, 31.0],
  ["M9", 412.5, 69.0], ["M9", 412.5, 72.0], ["M9", 412.5, 75.0], ["M9", 412.5, 78.0], ["M9", 412.5, 81.0],
  ["M9", 412.5, 119.0], ["M9", 412.5, 122.0], ["M9", 412.5, 125.0], ["M9", 412.5, 128.0], ["M9", 412.5, 131.0],
  ["M9", 412.5, 169.0], ["M9", 412.5, 172.0], ["M9", 412.5, 175.0], ["M9", 412.5, 178.0], ["M9", 412.5, 181.0],
  ["M9", 412.5, 219.0], ["M9", 412.5, 222.0], ["M9", 412.5, 225.0], ["M9", 412.5, 228.0], ["M9", 412.5, 231.0],
  ["M9", 462.5, 19.0], ["M9", 462.5, 22.0], ["M9", 462.5, 25.0], ["M9", 462.5, 28.0], ["M9", 462.5, 31.0],
  ["M9", 462.5, 69.0], ["M9", 462.5, 72.0], ["M9", 462.5, 75.0], ["M9", 462.5, 78.0], ["M9", 462.5, 81.0],
  ["M9", 462.5, 119.0], ["M9", 462.5, 122.0], ["M9", 462.5, 125.0], ["M9", 462.5, 128.0], ["M9", 462.5, 131.0],
  ["M9", 462.5, 169.0], ["M9", 462.5, 172.0], ["M9", 462.5, 175.0], ["M9", 462.5, 178.0], ["M9", 462.5, 181.0],
  ["M9", 462.5, 219.0], ["M9", 462.5, 222.0], ["M9", 462.5, 225.0], ["M9", 462.5, 228.0], ["M9", 462.5, 231.0],
]
VSS = [
  ["M9", 50.0, 44.0], ["M9", 50.0, 47.0], ["M9", 50.0, 50.0], ["M9", 50.0, 53.0], ["M9", 50.0, 56.0],
  ["M9", 50.0, 94.0], ["M9", 50.0, 97.0], ["M9", 50.0, 100.0], ["M9", 50.0, 103.0], ["M9", 50.0, 106.0],
  ["M9", 50.0, 144.0], ["M9", 50.0, 147.0], ["M9", 50.0, 150.0], ["M9", 50.0, 153.0], ["M9", 50.0, 156.0],
  ["M9", 50.0, 194.0], ["M9", 50.0, 197.0], ["M9", 50.0, 200.0], ["M9", 50.0, 203.0], ["M9", 50.0, 206.0],
  ["M9", 100.0, 44.0], ["M9", 100.0, 47.0], ["M9", 100.0, 50.0], ["M9", 100.0, 53.0], ["M9", 100.0, 56.0],
  ["M9", 100.0, 94.0], ["M9", 100.0, 97.0], ["M9", 100.0, 100.0], ["M9", 100.0, 103.0], ["M9", 100.0, 106.0],
  ["M9", 100.0, 144.0], ["M9", 100.0, 147.0], ["M9", 100.0, 150.0], ["M9", 100.0, 153.0], ["M9", 100.0, 156.0],
  ["M9", 100.0, 194.0], ["M9", 100.0, 197.0], ["M9", 100.0, 200.0], ["M9", 100.0, 203.0], ["M9", 100.0, 206.0],
  ["M9", 150.0, 44.0], ["M9", 150.0, 47.0], ["M9", 150.0, 50.0], ["M9", 150.0, 53.0], ["M9", 150.0, 56.0],
  ["M9", 150.0, 94.0], ["M9", 150.0, 97.0], ["M9", 150.0, 100.0], ["M9", 150.0, 103.0], ["M9", 150.0, 106.0],
  ["M9", 150.0, 144.0], ["M9", 150.0, 147.0], ["M9", 150.0, 150.0], ["M9", 150.0, 153.0], ["M9", 150.0, 156.0],
  ["M9", 150.0, 194.0], ["M9", 150.0, 197.0], ["M9", 150.0, 200.0], ["M9", 150.0, 203.0], ["M9", 150.0, 206.0],
  ["M9", 200.0, 44.0], ["M9", 200.0, 47.0], ["M9", 200.0, 50.0], ["M9", 200.0, 53.0], ["M9", 200.0, 56.0],
  ["M9", 200.0, 94.0], ["M9", 200.0, 97.0], ["M9", 200.0, 100.0], ["M9", 200.0, 103.0], ["M9", 200.0, 106.0],
  ["M9", 200.0, 144.0], ["M9", 200.0, 147.0], ["M9", 200.0, 150.0], ["M9", 200.0, 153.0], ["M9", 200.0, 156.0],
  ["M9", 200.0, 194.0], ["M9", 200.0, 197.0], ["M9", 200.0, 200.0], ["M9", 200.0, 203.0], ["M9", 200.0, 206.0],
  ["M9", 250.0, 44.0], ["M9", 250.0, 47.0], ["M9", 250.0, 50.0], ["M9", 250.0, 53.0], ["M9", 250.0, 56.0],
  ["M9", 250.0, 94.0], ["M9", 250.0, 97.0], ["M9", 250.0, 100.0], ["M9", 250.0, 103.0], ["M9", 250.0, 106.0],
  ["M9", 250.0, 144.0], ["M9", 250.0, 147.0], ["M9", 250.0, 150.0], ["M9", 250.0, 153.0], ["M9", 250.0, 156.0],
  ["M9", 250.0, 194.0], ["M9", 250.0, 197.0], ["M9", 250.0, 200.0], ["M9", 250.0, 203.0], ["M9", 250.0, 206.0],
  ["M9", 300.0, 44.0], ["M9", 300.0, 47.0], ["M9", 300.0, 50.0], ["M9", 300.0, 53.0], ["M9", 300.0, 56.0],
  ["M9", 300.0, 94.0], ["M9", 300.0, 97.0], ["M9", 300.0, 100.0], ["M9", 300.0, 103.0], ["M9", 300.0, 106.0],
  ["M9", 300.0, 144.0], ["M9", 300.0, 147.0], ["M9", 300.0, 150.0], ["M9", 300.0, 153.0], ["M9", 300.0, 156.0],
  ["M9", 300.0, 194.0], ["M9", 300.0, 197.0], ["M9", 300.0, 200.0], ["M9", 300.0, 203.0], ["M9", 300.0, 206.0],
  ["M9", 350.0, 44.0], ["M9", 350.0, 47.0], ["M9", 350.0, 50.0], ["M9", 350.0, 53.0], ["M9", 350.0, 56.0],
  ["M9", 350.0, 94.0], ["M9", 350.0, 97.0], ["M9", 350.0, 100.0], ["M9", 350.0, 103.0], ["M9", 350.0, 106.0],
  ["M9", 350.0, 144.0], ["M9", 350.0, 147.0], ["M9", 350.0, 150.0], ["M9", 350.0, 153.0], ["M9", 350.0, 156.0],
  ["M9", 350.0, 194.0], ["M9", 350.0, 197.0], ["M9", 350.0, 200.0], ["M9", 350.0, 203.0], ["M9", 350.0, 206.0],
  ["M9", 400.0, 44.0], ["M9", 400.0, 47.0], ["M9", 400.0, 50.0], ["M9", 400.0, 53.0], ["M9", 400.0, 56.0],
  ["M9", 400.0, 94.0], ["M9", 400.0, 97.0], ["M9", 400.0, 100.0], ["M9", 400.0, 103.0], ["M9", 400.0, 106.0],
  ["M9", 400.0, 144.0], ["M9", 400.0, 147.0], ["M9", 400.0, 150.0], ["M9", 400.0, 153.0], ["M9", 400.0, 156.0],
  ["M9", 400.0, 194.0], ["M9", 400.0, 197.0], ["M9", 400.0, 200.0], ["M9", 400.0, 203.0], ["M9", 400.0, 206.0],
  ["M9", 450.0, 44.0], ["M9", 450.0, 47.0], ["M9", 450.0, 50.0], ["M9", 450.0, 53.0], ["M9", 450.0, 56.0],
  ["M9", 450.0, 94.0], ["M9", 450.0, 97.0], ["M9", 450.0, 100.0], ["M9", 450.0, 103.0], ["M9", 450.0, 106.0],
  ["M9", 450.0, 144.0], ["M9", 450.0, 147.0], ["M9", 450.0, 150.0], ["M9", 450.0, 153.0], ["M9", 450.0, 156.0],
  ["M9", 450.0, 194.0], ["M9", 450.0, 197.0], ["M9", 450.0, 200.0], ["M9", 450.0, 203.0], ["M9", 450.0, 206.0],
]

# Live outputs: each SIMD reads its bit with the ops, at the op budget.
[[timing.port]]
name = ["simd*_live"]
modes = ["func", "shift"]
output_ns = [0.0, 0.765]

# Requests are whole 64-byte lines (interface, L2 ports).
[[allow]]
what = "constant_output"
names = ["l2_req_addr[0]", "l2_req_addr[1]", "l2_req_addr[2]", "l2_req_addr[3]", "l2_req_addr[4]", "l2_req_addr[5]"]
reason = "the L2 request carries a 64-byte line address, whose bits 5:0 are zero"
