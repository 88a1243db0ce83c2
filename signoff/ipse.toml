include = "signoff/ipse.limits.toml"
design = "design.json"
related_clocks = [["clk", "axi_clk"]]
patience = 4

[files]
synth = "build/ipse/1_synth.v"
odb = "build/ipse/6_final.odb"
gds = "build/ipse/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS
# Scan ports in func: the SDC gives them the parser's budget.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.415]
output_ns = [0.0, 0.415]

# Shift mode keeps the functional budgets on the functional ports, and gives
# the scan ports 40% of the 10 ns tester period.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 0.415]
output_ns = [0.0, 0.415]

[[timing.port]]
name = "fwd_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "cpl_*"
modes = ["shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.830]
output_ns = [0.0, 0.830]

# Every port: the neighbour's BUFx4 driver and 10 fF, about 50 um of wire to
# the neighbour's first register.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axi_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each taken through reset_sync in its own domain"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the flow after synthesis"

# POWER
# Static drop is judged with the parent grid's feed points: bumps 50 um apart
# on each rail under 16 um pads, landing on the M9 straps. The lines below are
# written by scripts/power_sources.tcl from the power-grid database.
[power]
mode = "func"
sources.VDD = [["M9", 30.940, 25.000], ["M9", 24.540, 25.000], ["M9", 18.140, 25.000], ["M9", 82.140, 25.000], ["M9", 75.740, 25.000], ["M9", 69.340, 25.000], ["M9", 126.940, 25.000], ["M9", 120.540, 25.000], ["M9", 178.140, 25.000], ["M9", 171.740, 25.000], ["M9", 30.940, 75.000], ["M9", 24.540, 75.000], ["M9", 18.140, 75.000], ["M9", 82.140, 75.000], ["M9", 75.740, 75.000], ["M9", 69.340, 75.000], ["M9", 126.940, 75.000], ["M9", 120.540, 75.000], ["M9", 178.140, 75.000], ["M9", 171.740, 75.000], ["M9", 30.940, 125.000], ["M9", 24.540, 125.000], ["M9", 18.140, 125.000], ["M9", 82.140, 125.000], ["M9", 75.740, 125.000], ["M9", 69.340, 125.000], ["M9", 126.940, 125.000], ["M9", 120.540, 125.000], ["M9", 178.140, 125.000], ["M9", 171.740, 125.000], ["M9", 30.940, 175.000], ["M9", 24.540, 175.000], ["M9", 18.140, 175.000], ["M9", 82.140, 175.000], ["M9", 75.740, 175.000], ["M9", 69.340, 175.000], ["M9", 126.940, 175.000], ["M9", 120.540, 175.000], ["M9", 178.140, 175.000], ["M9", 171.740, 175.000], ["M9", 30.940, 225.000], ["M9", 24.540, 225.000], ["M9", 18.140, 225.000], ["M9", 82.140, 225.000], ["M9", 75.740, 225.000], ["M9", 69.340, 225.000], ["M9", 30.940, 275.000], ["M9", 24.540, 275.000], ["M9", 18.140, 275.000], ["M9", 82.140, 275.000], ["M9", 75.740, 275.000], ["M9", 69.340, 275.000], ["M9", 30.940, 325.000], ["M9", 24.540, 325.000], ["M9", 18.140, 325.000], ["M9", 82.140, 325.000], ["M9", 75.740, 325.000], ["M9", 69.340, 325.000]]
sources.VSS = [["M9", 53.340, 50.000], ["M9", 46.940, 50.000], ["M9", 104.540, 50.000], ["M9", 98.140, 50.000], ["M9", 155.740, 50.000], ["M9", 149.340, 50.000], ["M9", 142.940, 50.000], ["M9", 53.340, 100.000], ["M9", 46.940, 100.000], ["M9", 104.540, 100.000], ["M9", 98.140, 100.000], ["M9", 155.740, 100.000], ["M9", 149.340, 100.000], ["M9", 142.940, 100.000], ["M9", 53.340, 150.000], ["M9", 46.940, 150.000], ["M9", 104.540, 150.000], ["M9", 98.140, 150.000], ["M9", 155.740, 150.000], ["M9", 149.340, 150.000], ["M9", 142.940, 150.000], ["M9", 53.340, 200.000], ["M9", 46.940, 200.000], ["M9", 53.340, 250.000], ["M9", 46.940, 250.000], ["M9", 53.340, 300.000], ["M9", 46.940, 300.000], ["M9", 53.340, 350.000], ["M9", 46.940, 350.000]]
