include = "signoff/rre_top.limits.toml"
design = "design.json"
# Each timing audit of the top (one a mode, at SS) checks its 3,053 ports one at a time and ran
# over two hours on r25d's layout, so every time-out is six times the default.
patience = 6

# make signoff passes its build folder; the partition's views can point at a scratch build.
[vars]
build = "build/rre_top"
partition_views = "build/rre_part"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/rre_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rre_top.sdc"]

# MACROS
[[macro]]
name = "rre_part"
lef = "$partition_views/rre_part.lef"
gds = "$partition_views/final.gds"
lib = { slow = "$partition_views/rre_part_slow.lib", typical = "$partition_views/rre_part_typical.lib", fast = "$partition_views/rre_part_fast.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# Inside rre_part only, listed because its model is simulated with the top's RTL
[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a field above bit 14, and the counters clear on any write data"

# COVERAGE
[[coverage.exclude]]
module = "rre_line_split"
text = ["cfg_line_limit > 7'(PART_LINES)"]
reason = "cfg_line_limit comes from rre_apb_regs, which already holds it to 1 to PART_LINES, so the split's own clamp above PART_LINES is never taken"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and scan_out is tied low in the RTL"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request_reg", "u_apb_regs.acknowledge_reg"]
reason = "request and acknowledge levels of the APB handshake, each into its own rre_sync pair"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.hold_index*", "u_apb_regs.hold_write*", "u_apb_regs.hold_wdata*", "u_apb_regs.read_data*"]
reason = "access words held from the request until its acknowledge, sampled only behind the synchronized level"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each released through an rre_rst_sync pair"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_part*.scan_in"]
modes = ["func"]
reason = "chains 0 to 15 enter the partitions straight from the top's scan inputs; functional mode holds scan_en low, so each partition's first scan flop takes D and no register reads the input, which the SDC false-paths there; shift mode times the path against clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so the pins drive the resets directly while the chains shift"

# POWER
# Bump sites on M9 at a 50 um pitch, columns alternating VDD and VSS. Each 16 um pad feeds the five
# M9 straps under it, each at three points. The feed points are generated.
[power]
# BEGIN bump feed points, written by scripts/bump_sources.py
sources.VDD = [
  ["M9", 19.0, 17.0], ["M9", 19.0, 25.0], ["M9", 19.0, 33.0],
  ["M9", 19.0, 67.0], ["M9", 19.0, 75.0], ["M9", 19.0, 83.0],
  ["M9", 19.0, 117.0], ["M9", 19.0, 125.0], ["M9", 19.0, 133.0],
  ["M9", 19.0, 167.0], ["M9", 19.0, 175.0], ["M9", 19.0, 183.0],
  ["M9", 19.0, 217.0], ["M9", 19.0, 225.0], ["M9", 19.0, 233.0],
  ["M9", 22.0, 17.0], ["M9", 22.0, 25.0], ["M9", 22.0, 33.0],
  ["M9", 22.0, 67.0], ["M9", 22.0, 75.0], ["M9", 22.0, 83.0],
  ["M9", 22.0, 117.0], ["M9", 22.0, 125.0], ["M9", 22.0, 133.0],
  ["M9", 22.0, 167.0], ["M9", 22.0, 175.0], ["M9", 22.0, 183.0],
  ["M9", 22.0, 217.0], ["M9", 22.0, 225.0], ["M9", 22.0, 233.0],
  ["M9", 25.0, 17.0], ["M9", 25.0, 25.0], ["M9", 25.0, 33.0],
  ["M9", 25.0, 67.0], ["M9", 25.0, 75.0], ["M9", 25.0, 83.0],
  ["M9", 25.0, 117.0], ["M9", 25.0, 125.0], ["M9", 25.0, 133.0],
  ["M9", 25.0, 167.0], ["M9", 25.0, 175.0], ["M9", 25.0, 183.0],
  ["M9", 25.0, 217.0], ["M9", 25.0, 225.0], ["M9", 25.0, 233.0],
  ["M9", 28.0, 17.0], ["M9", 28.0, 25.0], ["M9", 28.0, 33.0],
  ["M9", 28.0, 67.0], ["M9", 28.0, 75.0], ["M9", 28.0, 83.0],
  ["M9", 28.0, 117.0], ["M9", 28.0, 125.0], ["M9", 28.0, 133.0],
  ["M9", 28.0, 167.0], ["M9", 28.0, 175.0], ["M9", 28.0, 183.0],
  ["M9", 28.0, 217.0], ["M9", 28.0, 225.0], ["M9", 28.0, 233.0],
  ["M9", 31.0, 17.0], ["M9", 31.0, 25.0], ["M9", 31.0, 33.0],
  ["M9", 31.0, 67.0], ["M9", 31.0, 75.0], ["M9", 31.0, 83.0],
  ["M9", 31.0, 117.0], ["M9", 31.0, 125.0], ["M9", 31.0, 133.0],
  ["M9", 31.0, 167.0], ["M9", 31.0, 175.0], ["M9", 31.0, 183.0],
  ["M9", 31.0, 217.0], ["M9", 31.0, 225.0], ["M9", 31.0, 233.0],
  ["M9", 119.0, 17.0], ["M9", 119.0, 25.0], ["M9", 119.0, 33.0],
  ["M9", 119.0, 67.0], ["M9", 119.0, 75.0], ["M9", 119.0, 83.0],
  ["M9", 119.0, 117.0], ["M9", 119.0, 125.0], ["M9", 119.0, 133.0],
  ["M9", 119.0, 167.0], ["M9", 119.0, 175.0], ["M9", 119.0, 183.0],
  ["M9", 119.0, 217.0], ["M9", 119.0, 225.0], ["M9", 119.0, 233.0],
  ["M9", 122.0, 17.0], ["M9", 122.0, 25.0], ["M9", 122.0, 33.0],
  ["M9", 122.0, 67.0], ["M9", 122.0, 75.0], ["M9", 122.0, 83.0],
  ["M9", 122.0, 117.0], ["M9", 122.0, 125.0], ["M9", 122.0, 133.0],
  ["M9", 122.0, 167.0], ["M9", 122.0, 175.0], ["M9", 122.0, 183.0],
  ["M9", 122.0, 217.0], ["M9", 122.0, 225.0], ["M9", 122.0, 233.0],
  ["M9", 125.0, 17.0], ["M9", 125.0, 25.0], ["M9", 125.0, 33.0],
  ["M9", 125.0, 67.0], ["M9", 125.0, 75.0], ["M9", 125.0, 83.0],
  ["M9", 125.0, 117.0], ["M9", 125.0, 125.0], ["M9", 125.0, 133.0],
  ["M9", 125.0, 167.0], ["M9", 125.0, 175.0], ["M9", 125.0, 183.0],
  ["M9", 125.0, 217.0], ["M9", 125.0, 225.0], ["M9", 125.0, 233.0],
  ["M9", 128.0, 17.0], ["M9", 128.0, 25.0], ["M9", 128.0, 33.0],
  ["M9", 128.0, 67.0], ["M9", 128.0, 75.0], ["M9", 128.0, 83.0],
  ["M9", 128.0, 117.0], ["M9", 128.0, 125.0], ["M9", 128.0, 133.0],
  ["M9", 128.0, 167.0], ["M9", 128.0, 175.0], ["M9", 128.0, 183.0],
  ["M9", 128.0, 217.0], ["M9", 128.0, 225.0], ["M9", 128.0, 233.0],
  ["M9", 131.0, 17.0], ["M9", 131.0, 25.0], ["M9", 131.0, 33.0],
  ["M9", 131.0, 67.0], ["M9", 131.0, 75.0], ["M9", 131.0, 83.0],
  ["M9", 131.0, 117.0], ["M9", 131.0, 125.0], ["M9", 131.0, 133.0],
  ["M9", 131.0, 167.0], ["M9", 131.0, 175.0], ["M9", 131.0, 183.0],
  ["M9", 131.0, 217.0], ["M9", 131.0, 225.0], ["M9", 131.0, 233.0],
  ["M9", 219.0, 17.0], ["M9", 219.0, 25.0], ["M9", 219.0, 33.0],
  ["M9", 219.0, 67.0], ["M9", 219.0, 75.0], ["M9", 219.0, 83.0],
  ["M9", 219.0, 117.0], ["M9", 219.0, 125.0], ["M9", 219.0, 133.0],
  ["M9", 219.0, 167.0], ["M9", 219.0, 175.0], ["M9", 219.0, 183.0],
  ["M9", 219.0, 217.0], ["M9", 219.0, 225.0], ["M9", 219.0, 233.0],
  ["M9", 222.0, 17.0], ["M9", 222.0, 25.0], ["M9", 222.0, 33.0],
  ["M9", 222.0, 67.0], ["M9", 222.0, 75.0], ["M9", 222.0, 83.0],
  ["M9", 222.0, 117.0], ["M9", 222.0, 125.0], ["M9", 222.0, 133.0],
  ["M9", 222.0, 167.0], ["M9", 222.0, 175.0], ["M9", 222.0, 183.0],
  ["M9", 222.0, 217.0], ["M9", 222.0, 225.0], ["M9", 222.0, 233.0],
  ["M9", 225.0, 17.0], ["M9", 225.0, 25.0], ["M9", 225.0, 33.0],
  ["M9", 225.0, 67.0], ["M9", 225.0, 75.0], ["M9", 225.0, 83.0],
  ["M9", 225.0, 117.0], ["M9", 225.0, 125.0], ["M9", 225.0, 133.0],
  ["M9", 225.0, 167.0], ["M9", 225.0, 175.0], ["M9", 225.0, 183.0],
  ["M9", 225.0, 217.0], ["M9", 225.0, 225.0], ["M9", 225.0, 233.0],
  ["M9", 228.0, 17.0], ["M9", 228.0, 25.0], ["M9", 228.0, 33.0],
  ["M9", 228.0, 67.0], ["M9", 228.0, 75.0], ["M9", 228.0, 83.0],
  ["M9", 228.0, 117.0], ["M9", 228.0, 125.0], ["M9", 228.0, 133.0],
  ["M9", 228.0, 167.0], ["M9", 228.0, 175.0], ["M9", 228.0, 183.0],
  ["M9", 228.0, 217.0], ["M9", 228.0, 225.0], ["M9", 228.0, 233.0],
  ["M9", 231.0, 17.0], ["M9", 231.0, 25.0], ["M9", 231.0, 33.0],
  ["M9", 231.0, 67.0], ["M9", 231.0, 75.0], ["M9", 231.0, 83.0],
  ["M9", 231.0, 117.0], ["M9", 231.0, 125.0], ["M9", 231.0, 133.0],
  ["M9", 231.0, 167.0], ["M9", 231.0, 175.0], ["M9", 231.0, 183.0],
  ["M9", 231.0, 217.0], ["M9", 231.0, 225.0], ["M9", 231.0, 233.0],
  ["M9", 319.0, 17.0], ["M9", 319.0, 25.0], ["M9", 319.0, 33.0],
  ["M9", 319.0, 67.0], ["M9", 319.0, 75.0], ["M9", 319.0, 83.0],
  ["M9", 319.0, 117.0], ["M9", 319.0, 125.0], ["M9", 319.0, 133.0],
  ["M9", 319.0, 167.0], ["M9", 319.0, 175.0], ["M9", 319.0, 183.0],
  ["M9", 319.0, 217.0], ["M9", 319.0, 225.0], ["M9", 319.0, 233.0],
  ["M9", 322.0, 17.0], ["M9", 322.0, 25.0], ["M9", 322.0, 33.0],
  ["M9", 322.0, 67.0], ["M9", 322.0, 75.0], ["M9", 322.0, 83.0],
  ["M9", 322.0, 117.0], ["M9", 322.0, 125.0], ["M9", 322.0, 133.0],
  ["M9", 322.0, 167.0], ["M9", 322.0, 175.0], ["M9", 322.0, 183.0],
  ["M9", 322.0, 217.0], ["M9", 322.0, 225.0], ["M9", 322.0, 233.0],
  ["M9", 325.0, 17.0], ["M9", 325.0, 25.0], ["M9", 325.0, 33.0],
  ["M9", 325.0, 67.0], ["M9", 325.0, 75.0], ["M9", 325.0, 83.0],
  ["M9", 325.0, 117.0], ["M9", 325.0, 125.0], ["M9", 325.0, 133.0],
  ["M9", 325.0, 167.0], ["M9", 325.0, 175.0], ["M9", 325.0, 183.0],
  ["M9", 325.0, 217.0], ["M9", 325.0, 225.0], ["M9", 325.0, 233.0],
  ["M9", 328.0, 17.0], ["M9", 328.0, 25.0], ["M9", 328.0, 33.0],
  ["M9", 328.0, 67.0], ["M9", 328.0, 75.0], ["M9", 328.0, 83.0],
  ["M9", 328.0, 117.0], ["M9", 328.0, 125.0], ["M9", 328.0, 133.0],
  ["M9", 328.0, 167.0], ["M9", 328.0, 175.0], ["M9", 328.0, 183.0],
  ["M9", 328.0, 217.0], ["M9", 328.0, 225.0], ["M9", 328.0, 233.0],
  ["M9", 331.0, 17.0], ["M9", 331.0, 25.0], ["M9", 331.0, 33.0],
  ["M9", 331.0, 67.0], ["M9", 331.0, 75.0], ["M9", 331.0, 83.0],
  ["M9", 331.0, 117.0], ["M9", 331.0, 125.0], ["M9", 331.0, 133.0],
  ["M9", 331.0, 167.0], ["M9", 331.0, 175.0], ["M9", 331.0, 183.0],
  ["M9", 331.0, 217.0], ["M9", 331.0, 225.0], ["M9", 331.0, 233.0],
  ["M9", 419.0, 17.0], ["M9", 419.0, 25.0], ["M9", 419.0, 33.0],
  ["M9", 419.0, 67.0], ["M9", 419.0, 75.0], ["M9", 419.0, 83.0],
  ["M9", 419.0, 117.0], ["M9", 419.0, 125.0], ["M9", 419.0, 133.0],
  ["M9", 419.0, 167.0], ["M9", 419.0, 175.0], ["M9", 419.0, 183.0],
  ["M9", 419.0, 217.0], ["M9", 419.0, 225.0], ["M9", 419.0, 233.0],
  ["M9", 422.0, 17.0], ["M9", 422.0, 25.0], ["M9", 422.0, 33.0],
  ["M9", 422.0, 67.0], ["M9", 422.0, 75.0], ["M9", 422.0, 83.0],
  ["M9", 422.0, 117.0], ["M9", 422.0, 125.0], ["M9", 422.0, 133.0],
  ["M9", 422.0, 167.0], ["M9", 422.0, 175.0], ["M9", 422.0, 183.0],
  ["M9", 422.0, 217.0], ["M9", 422.0, 225.0], ["M9", 422.0, 233.0],
  ["M9", 425.0, 17.0], ["M9", 425.0, 25.0], ["M9", 425.0, 33.0],
  ["M9", 425.0, 67.0], ["M9", 425.0, 75.0], ["M9", 425.0, 83.0],
  ["M9", 425.0, 117.0], ["M9", 425.0, 125.0], ["M9", 425.0, 133.0],
  ["M9", 425.0, 167.0], ["M9", 425.0, 175.0], ["M9", 425.0, 183.0],
  ["M9", 425.0, 217.0], ["M9", 425.0, 225.0], ["M9", 425.0, 233.0],
  ["M9", 428.0, 17.0], ["M9", 428.0, 25.0], ["M9", 428.0, 33.0],
  ["M9", 428.0, 67.0], ["M9", 428.0, 75.0], ["M9", 428.0, 83.0],
  ["M9", 428.0, 117.0], ["M9", 428.0, 125.0], ["M9", 428.0, 133.0],
  ["M9", 428.0, 167.0], ["M9", 428.0, 175.0], ["M9", 428.0, 183.0],
  ["M9", 428.0, 217.0], ["M9", 428.0, 225.0], ["M9", 428.0, 233.0],
  ["M9", 431.0, 17.0], ["M9", 431.0, 25.0], ["M9", 431.0, 33.0],
  ["M9", 431.0, 67.0], ["M9", 431.0, 75.0], ["M9", 431.0, 83.0],
  ["M9", 431.0, 117.0], ["M9", 431.0, 125.0], ["M9", 431.0, 133.0],
  ["M9", 431.0, 167.0], ["M9", 431.0, 175.0], ["M9", 431.0, 183.0],
  ["M9", 431.0, 217.0], ["M9", 431.0, 225.0], ["M9", 431.0, 233.0],
]
sources.VSS = [
  ["M9", 69.0, 17.0], ["M9", 69.0, 25.0], ["M9", 69.0, 33.0],
  ["M9", 69.0, 67.0], ["M9", 69.0, 75.0], ["M9", 69.0, 83.0],
  ["M9", 69.0, 117.0], ["M9", 69.0, 125.0], ["M9", 69.0, 133.0],
  ["M9", 69.0, 167.0], ["M9", 69.0, 175.0], ["M9", 69.0, 183.0],
  ["M9", 69.0, 217.0], ["M9", 69.0, 225.0], ["M9", 69.0, 233.0],
  ["M9", 72.0, 17.0], ["M9", 72.0, 25.0], ["M9", 72.0, 33.0],
  ["M9", 72.0, 67.0], ["M9", 72.0, 75.0], ["M9", 72.0, 83.0],
  ["M9", 72.0, 117.0], ["M9", 72.0, 125.0], ["M9", 72.0, 133.0],
  ["M9", 72.0, 167.0], ["M9", 72.0, 175.0], ["M9", 72.0, 183.0],
  ["M9", 72.0, 217.0], ["M9", 72.0, 225.0], ["M9", 72.0, 233.0],
  ["M9", 75.0, 17.0], ["M9", 75.0, 25.0], ["M9", 75.0, 33.0],
  ["M9", 75.0, 67.0], ["M9", 75.0, 75.0], ["M9", 75.0, 83.0],
  ["M9", 75.0, 117.0], ["M9", 75.0, 125.0], ["M9", 75.0, 133.0],
  ["M9", 75.0, 167.0], ["M9", 75.0, 175.0], ["M9", 75.0, 183.0],
  ["M9", 75.0, 217.0], ["M9", 75.0, 225.0], ["M9", 75.0, 233.0],
  ["M9", 78.0, 17.0], ["M9", 78.0, 25.0], ["M9", 78.0, 33.0],
  ["M9", 78.0, 67.0], ["M9", 78.0, 75.0], ["M9", 78.0, 83.0],
  ["M9", 78.0, 117.0], ["M9", 78.0, 125.0], ["M9", 78.0, 133.0],
  ["M9", 78.0, 167.0], ["M9", 78.0, 175.0], ["M9", 78.0, 183.0],
  ["M9", 78.0, 217.0], ["M9", 78.0, 225.0], ["M9", 78.0, 233.0],
  ["M9", 81.0, 17.0], ["M9", 81.0, 25.0], ["M9", 81.0, 33.0],
  ["M9", 81.0, 67.0], ["M9", 81.0, 75.0], ["M9", 81.0, 83.0],
  ["M9", 81.0, 117.0], ["M9", 81.0, 125.0], ["M9", 81.0, 133.0],
  ["M9", 81.0, 167.0], ["M9", 81.0, 175.0], ["M9", 81.0, 183.0],
  ["M9", 81.0, 217.0], ["M9", 81.0, 225.0], ["M9", 81.0, 233.0],
  ["M9", 169.0, 17.0], ["M9", 169.0, 25.0], ["M9", 169.0, 33.0],
  ["M9", 169.0, 67.0], ["M9", 169.0, 75.0], ["M9", 169.0, 83.0],
  ["M9", 169.0, 117.0], ["M9", 169.0, 125.0], ["M9", 169.0, 133.0],
  ["M9", 169.0, 167.0], ["M9", 169.0, 175.0], ["M9", 169.0, 183.0],
  ["M9", 169.0, 217.0], ["M9", 169.0, 225.0], ["M9", 169.0, 233.0],
  ["M9", 172.0, 17.0], ["M9", 172.0, 25.0], ["M9", 172.0, 33.0],
  ["M9", 172.0, 67.0], ["M9", 172.0, 75.0], ["M9", 172.0, 83.0],
  ["M9", 172.0, 117.0], ["M9", 172.0, 125.0], ["M9", 172.0, 133.0],
  ["M9", 172.0, 167.0], ["M9", 172.0, 175.0], ["M9", 172.0, 183.0],
  ["M9", 172.0, 217.0], ["M9", 172.0, 225.0], ["M9", 172.0, 233.0],
  ["M9", 175.0, 17.0], ["M9", 175.0, 25.0], ["M9", 175.0, 33.0],
  ["M9", 175.0, 67.0], ["M9", 175.0, 75.0], ["M9", 175.0, 83.0],
  ["M9", 175.0, 117.0], ["M9", 175.0, 125.0], ["M9", 175.0, 133.0],
  ["M9", 175.0, 167.0], ["M9", 175.0, 175.0], ["M9", 175.0, 183.0],
  ["M9", 175.0, 217.0], ["M9", 175.0, 225.0], ["M9", 175.0, 233.0],
  ["M9", 178.0, 17.0], ["M9", 178.0, 25.0], ["M9", 178.0, 33.0],
  ["M9", 178.0, 67.0], ["M9", 178.0, 75.0], ["M9", 178.0, 83.0],
  ["M9", 178.0, 117.0], ["M9", 178.0, 125.0], ["M9", 178.0, 133.0],
  ["M9", 178.0, 167.0], ["M9", 178.0, 175.0], ["M9", 178.0, 183.0],
  ["M9", 178.0, 217.0], ["M9", 178.0, 225.0], ["M9", 178.0, 233.0],
  ["M9", 181.0, 17.0], ["M9", 181.0, 25.0], ["M9", 181.0, 33.0],
  ["M9", 181.0, 67.0], ["M9", 181.0, 75.0], ["M9", 181.0, 83.0],
  ["M9", 181.0, 117.0], ["M9", 181.0, 125.0], ["M9", 181.0, 133.0],
  ["M9", 181.0, 167.0], ["M9", 181.0, 175.0], ["M9", 181.0, 183.0],
  ["M9", 181.0, 217.0], ["M9", 181.0, 225.0], ["M9", 181.0, 233.0],
  ["M9", 269.0, 17.0], ["M9", 269.0, 25.0], ["M9", 269.0, 33.0],
  ["M9", 269.0, 67.0], ["M9", 269.0, 75.0], ["M9", 269.0, 83.0],
  ["M9", 269.0, 117.0], ["M9", 269.0, 125.0], ["M9", 269.0, 133.0],
  ["M9", 269.0, 167.0], ["M9", 269.0, 175.0], ["M9", 269.0, 183.0],
  ["M9", 269.0, 217.0], ["M9", 269.0, 225.0], ["M9", 269.0, 233.0],
  ["M9", 272.0, 17.0], ["M9", 272.0, 25.0], ["M9", 272.0, 33.0],
  ["M9", 272.0, 67.0], ["M9", 272.0, 75.0], ["M9", 272.0, 83.0],
  ["M9", 272.0, 117.0], ["M9", 272.0, 125.0], ["M9", 272.0, 133.0],
  ["M9", 272.0, 167.0], ["M9", 272.0, 175.0], ["M9", 272.0, 183.0],
  ["M9", 272.0, 217.0], ["M9", 272.0, 225.0], ["M9", 272.0, 233.0],
  ["M9", 275.0, 17.0], ["M9", 275.0, 25.0], ["M9", 275.0, 33.0],
  ["M9", 275.0, 67.0], ["M9", 275.0, 75.0], ["M9", 275.0, 83.0],
  ["M9", 275.0, 117.0], ["M9", 275.0, 125.0], ["M9", 275.0, 133.0],
  ["M9", 275.0, 167.0], ["M9", 275.0, 175.0], ["M9", 275.0, 183.0],
  ["M9", 275.0, 217.0], ["M9", 275.0, 225.0], ["M9", 275.0, 233.0],
  ["M9", 278.0, 17.0], ["M9", 278.0, 25.0], ["M9", 278.0, 33.0],
  ["M9", 278.0, 67.0], ["M9", 278.0, 75.0], ["M9", 278.0, 83.0],
  ["M9", 278.0, 117.0], ["M9", 278.0, 125.0], ["M9", 278.0, 133.0],
  ["M9", 278.0, 167.0], ["M9", 278.0, 175.0], ["M9", 278.0, 183.0],
  ["M9", 278.0, 217.0], ["M9", 278.0, 225.0], ["M9", 278.0, 233.0],
  ["M9", 281.0, 17.0], ["M9", 281.0, 25.0], ["M9", 281.0, 33.0],
  ["M9", 281.0, 67.0], ["M9", 281.0, 75.0], ["M9", 281.0, 83.0],
  ["M9", 281.0, 117.0], ["M9", 281.0, 125.0], ["M9", 281.0, 133.0],
  ["M9", 281.0, 167.0], ["M9", 281.0, 175.0], ["M9", 281.0, 183.0],
  ["M9", 281.0, 217.0], ["M9", 281.0, 225.0], ["M9", 281.0, 233.0],
  ["M9", 369.0, 17.0], ["M9", 369.0, 25.0], ["M9", 369.0, 33.0],
  ["M9", 369.0, 67.0], ["M9", 369.0, 75.0], ["M9", 369.0, 83.0],
  ["M9", 369.0, 117.0], ["M9", 369.0, 125.0], ["M9", 369.0, 133.0],
  ["M9", 369.0, 167.0], ["M9", 369.0, 175.0], ["M9", 369.0, 183.0],
  ["M9", 369.0, 217.0], ["M9", 369.0, 225.0], ["M9", 369.0, 233.0],
  ["M9", 372.0, 17.0], ["M9", 372.0, 25.0], ["M9", 372.0, 33.0],
  ["M9", 372.0, 67.0], ["M9", 372.0, 75.0], ["M9", 372.0, 83.0],
  ["M9", 372.0, 117.0], ["M9", 372.0, 125.0], ["M9", 372.0, 133.0],
  ["M9", 372.0, 167.0], ["M9", 372.0, 175.0], ["M9", 372.0, 183.0],
  ["M9", 372.0, 217.0], ["M9", 372.0, 225.0], ["M9", 372.0, 233.0],
  ["M9", 375.0, 17.0], ["M9", 375.0, 25.0], ["M9", 375.0, 33.0],
  ["M9", 375.0, 67.0], ["M9", 375.0, 75.0], ["M9", 375.0, 83.0],
  ["M9", 375.0, 117.0], ["M9", 375.0, 125.0], ["M9", 375.0, 133.0],
  ["M9", 375.0, 167.0], ["M9", 375.0, 175.0], ["M9", 375.0, 183.0],
  ["M9", 375.0, 217.0], ["M9", 375.0, 225.0], ["M9", 375.0, 233.0],
  ["M9", 378.0, 17.0], ["M9", 378.0, 25.0], ["M9", 378.0, 33.0],
  ["M9", 378.0, 67.0], ["M9", 378.0, 75.0], ["M9", 378.0, 83.0],
  ["M9", 378.0, 117.0], ["M9", 378.0, 125.0], ["M9", 378.0, 133.0],
  ["M9", 378.0, 167.0], ["M9", 378.0, 175.0], ["M9", 378.0, 183.0],
  ["M9", 378.0, 217.0], ["M9", 378.0, 225.0], ["M9", 378.0, 233.0],
  ["M9", 381.0, 17.0], ["M9", 381.0, 25.0], ["M9", 381.0, 33.0],
  ["M9", 381.0, 67.0], ["M9", 381.0, 75.0], ["M9", 381.0, 83.0],
  ["M9", 381.0, 117.0], ["M9", 381.0, 125.0], ["M9", 381.0, 133.0],
  ["M9", 381.0, 167.0], ["M9", 381.0, 175.0], ["M9", 381.0, 183.0],
  ["M9", 381.0, 217.0], ["M9", 381.0, 225.0], ["M9", 381.0, 233.0],
  ["M9", 469.0, 17.0], ["M9", 469.0, 25.0], ["M9", 469.0, 33.0],
  ["M9", 469.0, 67.0], ["M9", 469.0, 75.0], ["M9", 469.0, 83.0],
  ["M9", 469.0, 117.0], ["M9", 469.0, 125.0], ["M9", 469.0, 133.0],
  ["M9", 469.0, 167.0], ["M9", 469.0, 175.0], ["M9", 469.0, 183.0],
  ["M9", 469.0, 217.0], ["M9", 469.0, 225.0], ["M9", 469.0, 233.0],
  ["M9", 472.0, 17.0], ["M9", 472.0, 25.0], ["M9", 472.0, 33.0],
  ["M9", 472.0, 67.0], ["M9", 472.0, 75.0], ["M9", 472.0, 83.0],
  ["M9", 472.0, 117.0], ["M9", 472.0, 125.0], ["M9", 472.0, 133.0],
  ["M9", 472.0, 167.0], ["M9", 472.0, 175.0], ["M9", 472.0, 183.0],
  ["M9", 472.0, 217.0], ["M9", 472.0, 225.0], ["M9", 472.0, 233.0],
  ["M9", 475.0, 17.0], ["M9", 475.0, 25.0], ["M9", 475.0, 33.0],
  ["M9", 475.0, 67.0], ["M9", 475.0, 75.0], ["M9", 475.0, 83.0],
  ["M9", 475.0, 117.0], ["M9", 475.0, 125.0], ["M9", 475.0, 133.0],
  ["M9", 475.0, 167.0], ["M9", 475.0, 175.0], ["M9", 475.0, 183.0],
  ["M9", 475.0, 217.0], ["M9", 475.0, 225.0], ["M9", 475.0, 233.0],
  ["M9", 478.0, 17.0], ["M9", 478.0, 25.0], ["M9", 478.0, 33.0],
  ["M9", 478.0, 67.0], ["M9", 478.0, 75.0], ["M9", 478.0, 83.0],
  ["M9", 478.0, 117.0], ["M9", 478.0, 125.0], ["M9", 478.0, 133.0],
  ["M9", 478.0, 167.0], ["M9", 478.0, 175.0], ["M9", 478.0, 183.0],
  ["M9", 478.0, 217.0], ["M9", 478.0, 225.0], ["M9", 478.0, 233.0],
  ["M9", 481.0, 17.0], ["M9", 481.0, 25.0], ["M9", 481.0, 33.0],
  ["M9", 481.0, 67.0], ["M9", 481.0, 75.0], ["M9", 481.0, 83.0],
  ["M9", 481.0, 117.0], ["M9", 481.0, 125.0], ["M9", 481.0, 133.0],
  ["M9", 481.0, 167.0], ["M9", 481.0, 175.0], ["M9", 481.0, 183.0],
  ["M9", 481.0, 217.0], ["M9", 481.0, 225.0], ["M9", 481.0, 233.0],
]
# END bump feed points
