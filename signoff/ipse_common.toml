related_clocks = [["clk", "axi_clk"]]
patience = 4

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

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]", "desc_data[0]", "desc_data[1]", "desc_data[2]", "desc_data[3]", "desc_data[4]", "desc_data[5]", "desc_data[6]", "desc_data[7]", "desc_data[8]", "desc_data[9]", "desc_data[10]", "desc_data[11]", "desc_data[12]", "desc_data[13]", "desc_data[14]", "desc_data[15]", "desc_data[16]", "desc_data[17]", "desc_data[18]", "desc_data[19]", "desc_data[20]", "desc_data[21]", "desc_data[22]", "desc_data[23]", "desc_data[24]", "desc_data[25]", "desc_data[26]", "desc_data[27]", "desc_data[28]", "desc_data[29]", "desc_data[30]", "desc_data[31]", "desc_data[32]", "desc_data[33]", "desc_data[34]", "desc_data[35]", "desc_data[36]", "desc_data[37]", "desc_data[38]", "desc_data[39]", "desc_data[40]", "desc_data[41]", "desc_data[42]", "desc_data[43]", "desc_data[44]", "desc_data[45]", "desc_data[46]", "desc_data[47]", "desc_data[48]", "desc_data[49]", "desc_data[50]", "desc_data[51]", "desc_data[52]", "desc_data[53]", "desc_data[54]", "desc_data[55]", "desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]", "desc_data[64]", "desc_data[65]", "desc_data[66]", "desc_data[67]", "desc_data[68]", "desc_data[69]", "desc_data[70]", "desc_data[71]", "desc_data[72]", "desc_data[73]", "desc_data[74]", "desc_data[75]", "desc_data[76]", "desc_data[77]", "desc_data[78]", "desc_data[79]", "desc_data[80]", "desc_data[81]", "desc_data[82]", "desc_data[83]", "desc_data[84]", "desc_data[85]", "desc_data[86]", "desc_data[87]", "desc_data[88]", "desc_data[89]", "desc_data[90]", "desc_data[91]", "desc_data[92]", "desc_data[93]", "desc_data[94]", "desc_data[95]", "desc_data[96]", "desc_data[97]", "desc_data[98]"]
reason = "the descriptor's bits 98 to 0 are zero by the interface, and the AXI4-Lite responses are OKAY or SLVERR only, so their bit 0 is always 0"

[[allow]]
what = "unread_input"
names = ["rx_meta[0]", "rx_meta[1]", "rx_meta[2]", "rx_meta[3]", "rx_meta[4]", "rx_meta[5]", "rx_meta[6]", "rx_meta[7]", "cpl_data[104]", "cpl_data[105]", "cpl_data[106]", "cpl_data[107]", "cpl_data[108]", "cpl_data[109]", "cpl_data[110]", "cpl_data[111]", "cpl_data[112]", "cpl_data[113]", "cpl_data[114]", "cpl_data[115]", "cpl_data[116]", "cpl_data[117]"]
reason = "the interface leaves rx_meta[7:0] and the completion's bits 117 to 104 unread; the beat's metadata bits are replaced on output"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the flow's scan chains where a chain passes from one clock domain to the other"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the flow after synthesis"

# POWER
# Static drop is judged with the parent grid's feed points: bumps 50 um apart
# on each rail under 16 um pads, fed along the M9 straps beneath each pad.
# The lines below are written by scripts/power_sources.tcl from the
# power-grid database.
[power]
mode = "func"
sources.VDD = [["M9", 15.040, 1.830], ["M9", 15.040, 3.490], ["M9", 15.040, 5.150], ["M9", 15.040, 6.810], ["M9", 15.040, 8.470], ["M9", 15.040, 10.130], ["M9", 15.040, 11.790], ["M9", 15.040, 13.450], ["M9", 15.040, 15.110], ["M9", 9.640, 1.830], ["M9", 9.640, 3.490], ["M9", 9.640, 5.150], ["M9", 9.640, 6.810], ["M9", 9.640, 8.470], ["M9", 9.640, 10.130], ["M9", 9.640, 11.790], ["M9", 9.640, 13.450], ["M9", 9.640, 15.110], ["M9", 4.240, 1.830], ["M9", 4.240, 3.490], ["M9", 4.240, 5.150], ["M9", 4.240, 6.810], ["M9", 4.240, 8.470], ["M9", 4.240, 10.130], ["M9", 4.240, 11.790], ["M9", 4.240, 13.450], ["M9", 4.240, 15.110], ["M9", 63.640, 1.830], ["M9", 63.640, 3.490], ["M9", 63.640, 5.150], ["M9", 63.640, 6.810], ["M9", 63.640, 8.470], ["M9", 63.640, 10.130], ["M9", 63.640, 11.790], ["M9", 63.640, 13.450], ["M9", 63.640, 15.110], ["M9", 58.240, 1.830], ["M9", 58.240, 3.490], ["M9", 58.240, 5.150], ["M9", 58.240, 6.810], ["M9", 58.240, 8.470], ["M9", 58.240, 10.130], ["M9", 58.240, 11.790], ["M9", 58.240, 13.450], ["M9", 58.240, 15.110], ["M9", 52.840, 1.830], ["M9", 52.840, 3.490], ["M9", 52.840, 5.150], ["M9", 52.840, 6.810], ["M9", 52.840, 8.470], ["M9", 52.840, 10.130], ["M9", 52.840, 11.790], ["M9", 52.840, 13.450], ["M9", 52.840, 15.110], ["M9", 112.240, 1.830], ["M9", 112.240, 3.490], ["M9", 112.240, 5.150], ["M9", 112.240, 6.810], ["M9", 112.240, 8.470], ["M9", 112.240, 10.130], ["M9", 112.240, 11.790], ["M9", 112.240, 13.450], ["M9", 112.240, 15.110], ["M9", 106.840, 1.830], ["M9", 106.840, 3.490], ["M9", 106.840, 5.150], ["M9", 106.840, 6.810], ["M9", 106.840, 8.470], ["M9", 106.840, 10.130], ["M9", 106.840, 11.790], ["M9", 106.840, 13.450], ["M9", 106.840, 15.110], ["M9", 101.440, 1.830], ["M9", 101.440, 3.490], ["M9", 101.440, 5.150], ["M9", 101.440, 6.810], ["M9", 101.440, 8.470], ["M9", 101.440, 10.130], ["M9", 101.440, 11.790], ["M9", 101.440, 13.450], ["M9", 101.440, 15.110], ["M9", 166.240, 1.830], ["M9", 166.240, 3.490], ["M9", 166.240, 5.150], ["M9", 166.240, 6.810], ["M9", 166.240, 8.470], ["M9", 166.240, 10.130], ["M9", 166.240, 11.790], ["M9", 166.240, 13.450], ["M9", 166.240, 15.110], ["M9", 160.840, 1.830], ["M9", 160.840, 3.490], ["M9", 160.840, 5.150], ["M9", 160.840, 6.810], ["M9", 160.840, 8.470], ["M9", 160.840, 10.130], ["M9", 160.840, 11.790], ["M9", 160.840, 13.450], ["M9", 160.840, 15.110], ["M9", 155.440, 1.830], ["M9", 155.440, 3.490], ["M9", 155.440, 5.150], ["M9", 155.440, 6.810], ["M9", 155.440, 8.470], ["M9", 155.440, 10.130], ["M9", 155.440, 11.790], ["M9", 155.440, 13.450], ["M9", 155.440, 15.110], ["M9", 15.040, 51.830], ["M9", 15.040, 53.490], ["M9", 15.040, 55.150], ["M9", 15.040, 56.810], ["M9", 15.040, 58.470], ["M9", 15.040, 60.130], ["M9", 15.040, 61.790], ["M9", 15.040, 63.450], ["M9", 15.040, 65.110], ["M9", 9.640, 51.830], ["M9", 9.640, 53.490], ["M9", 9.640, 55.150], ["M9", 9.640, 56.810], ["M9", 9.640, 58.470], ["M9", 9.640, 60.130], ["M9", 9.640, 61.790], ["M9", 9.640, 63.450], ["M9", 9.640, 65.110], ["M9", 4.240, 51.830], ["M9", 4.240, 53.490], ["M9", 4.240, 55.150], ["M9", 4.240, 56.810], ["M9", 4.240, 58.470], ["M9", 4.240, 60.130], ["M9", 4.240, 61.790], ["M9", 4.240, 63.450], ["M9", 4.240, 65.110], ["M9", 63.640, 51.830], ["M9", 63.640, 53.490], ["M9", 63.640, 55.150], ["M9", 63.640, 56.810], ["M9", 63.640, 58.470], ["M9", 63.640, 60.130], ["M9", 63.640, 61.790], ["M9", 63.640, 63.450], ["M9", 63.640, 65.110], ["M9", 58.240, 51.830], ["M9", 58.240, 53.490], ["M9", 58.240, 55.150], ["M9", 58.240, 56.810], ["M9", 58.240, 58.470], ["M9", 58.240, 60.130], ["M9", 58.240, 61.790], ["M9", 58.240, 63.450], ["M9", 58.240, 65.110], ["M9", 52.840, 51.830], ["M9", 52.840, 53.490], ["M9", 52.840, 55.150], ["M9", 52.840, 56.810], ["M9", 52.840, 58.470], ["M9", 52.840, 60.130], ["M9", 52.840, 61.790], ["M9", 52.840, 63.450], ["M9", 52.840, 65.110], ["M9", 112.240, 51.830], ["M9", 112.240, 53.490], ["M9", 112.240, 55.150], ["M9", 112.240, 56.810], ["M9", 112.240, 58.470], ["M9", 112.240, 60.130], ["M9", 112.240, 61.790], ["M9", 112.240, 63.450], ["M9", 112.240, 65.110], ["M9", 106.840, 51.830], ["M9", 106.840, 53.490], ["M9", 106.840, 55.150], ["M9", 106.840, 56.810], ["M9", 106.840, 58.470], ["M9", 106.840, 60.130], ["M9", 106.840, 61.790], ["M9", 106.840, 63.450], ["M9", 106.840, 65.110], ["M9", 101.440, 51.830], ["M9", 101.440, 53.490], ["M9", 101.440, 55.150], ["M9", 101.440, 56.810], ["M9", 101.440, 58.470], ["M9", 101.440, 60.130], ["M9", 101.440, 61.790], ["M9", 101.440, 63.450], ["M9", 101.440, 65.110], ["M9", 166.240, 51.830], ["M9", 166.240, 53.490], ["M9", 166.240, 55.150], ["M9", 166.240, 56.810], ["M9", 166.240, 58.470], ["M9", 166.240, 60.130], ["M9", 166.240, 61.790], ["M9", 166.240, 63.450], ["M9", 166.240, 65.110], ["M9", 160.840, 51.830], ["M9", 160.840, 53.490], ["M9", 160.840, 55.150], ["M9", 160.840, 56.810], ["M9", 160.840, 58.470], ["M9", 160.840, 60.130], ["M9", 160.840, 61.790], ["M9", 160.840, 63.450], ["M9", 160.840, 65.110], ["M9", 155.440, 51.830], ["M9", 155.440, 53.490], ["M9", 155.440, 55.150], ["M9", 155.440, 56.810], ["M9", 155.440, 58.470], ["M9", 155.440, 60.130], ["M9", 155.440, 61.790], ["M9", 155.440, 63.450], ["M9", 155.440, 65.110], ["M9", 15.040, 101.830], ["M9", 15.040, 103.490], ["M9", 15.040, 105.150], ["M9", 15.040, 106.810], ["M9", 15.040, 108.470], ["M9", 15.040, 110.130], ["M9", 15.040, 111.790], ["M9", 15.040, 113.450], ["M9", 15.040, 115.110], ["M9", 9.640, 101.830], ["M9", 9.640, 103.490], ["M9", 9.640, 105.150], ["M9", 9.640, 106.810], ["M9", 9.640, 108.470], ["M9", 9.640, 110.130], ["M9", 9.640, 111.790], ["M9", 9.640, 113.450], ["M9", 9.640, 115.110], ["M9", 4.240, 101.830], ["M9", 4.240, 103.490], ["M9", 4.240, 105.150], ["M9", 4.240, 106.810], ["M9", 4.240, 108.470], ["M9", 4.240, 110.130], ["M9", 4.240, 111.790], ["M9", 4.240, 113.450], ["M9", 4.240, 115.110], ["M9", 63.640, 101.830], ["M9", 63.640, 103.490], ["M9", 63.640, 105.150], ["M9", 63.640, 106.810], ["M9", 63.640, 108.470], ["M9", 63.640, 110.130], ["M9", 63.640, 111.790], ["M9", 63.640, 113.450], ["M9", 63.640, 115.110], ["M9", 58.240, 101.830], ["M9", 58.240, 103.490], ["M9", 58.240, 105.150], ["M9", 58.240, 106.810], ["M9", 58.240, 108.470], ["M9", 58.240, 110.130], ["M9", 58.240, 111.790], ["M9", 58.240, 113.450], ["M9", 58.240, 115.110], ["M9", 52.840, 101.830], ["M9", 52.840, 103.490], ["M9", 52.840, 105.150], ["M9", 52.840, 106.810], ["M9", 52.840, 108.470], ["M9", 52.840, 110.130], ["M9", 52.840, 111.790], ["M9", 52.840, 113.450], ["M9", 52.840, 115.110], ["M9", 112.240, 101.830], ["M9", 112.240, 103.490], ["M9", 112.240, 105.150], ["M9", 112.240, 106.810], ["M9", 112.240, 108.470], ["M9", 112.240, 110.130], ["M9", 112.240, 111.790], ["M9", 112.240, 113.450], ["M9", 112.240, 115.110], ["M9", 106.840, 101.830], ["M9", 106.840, 103.490], ["M9", 106.840, 105.150], ["M9", 106.840, 106.810], ["M9", 106.840, 108.470], ["M9", 106.840, 110.130], ["M9", 106.840, 111.790], ["M9", 106.840, 113.450], ["M9", 106.840, 115.110], ["M9", 101.440, 101.830], ["M9", 101.440, 103.490], ["M9", 101.440, 105.150], ["M9", 101.440, 106.810], ["M9", 101.440, 108.470], ["M9", 101.440, 110.130], ["M9", 101.440, 111.790], ["M9", 101.440, 113.450], ["M9", 101.440, 115.110], ["M9", 166.240, 101.830], ["M9", 166.240, 103.490], ["M9", 166.240, 105.150], ["M9", 166.240, 106.810], ["M9", 166.240, 108.470], ["M9", 166.240, 110.130], ["M9", 166.240, 111.790], ["M9", 166.240, 113.450], ["M9", 166.240, 115.110], ["M9", 160.840, 101.830], ["M9", 160.840, 103.490], ["M9", 160.840, 105.150], ["M9", 160.840, 106.810], ["M9", 160.840, 108.470], ["M9", 160.840, 110.130], ["M9", 160.840, 111.790], ["M9", 160.840, 113.450], ["M9", 160.840, 115.110], ["M9", 155.440, 101.830], ["M9", 155.440, 103.490], ["M9", 155.440, 105.150], ["M9", 155.440, 106.810], ["M9", 155.440, 108.470], ["M9", 155.440, 110.130], ["M9", 155.440, 111.790], ["M9", 155.440, 113.450], ["M9", 155.440, 115.110], ["M9", 15.040, 151.830], ["M9", 15.040, 153.490], ["M9", 15.040, 155.150], ["M9", 15.040, 156.810], ["M9", 15.040, 158.470], ["M9", 15.040, 160.130], ["M9", 15.040, 161.790], ["M9", 15.040, 163.450], ["M9", 15.040, 165.110], ["M9", 9.640, 151.830], ["M9", 9.640, 153.490], ["M9", 9.640, 155.150], ["M9", 9.640, 156.810], ["M9", 9.640, 158.470], ["M9", 9.640, 160.130], ["M9", 9.640, 161.790], ["M9", 9.640, 163.450], ["M9", 9.640, 165.110], ["M9", 4.240, 151.830], ["M9", 4.240, 153.490], ["M9", 4.240, 155.150], ["M9", 4.240, 156.810], ["M9", 4.240, 158.470], ["M9", 4.240, 160.130], ["M9", 4.240, 161.790], ["M9", 4.240, 163.450], ["M9", 4.240, 165.110], ["M9", 63.640, 151.830], ["M9", 63.640, 153.490], ["M9", 63.640, 155.150], ["M9", 63.640, 156.810], ["M9", 63.640, 158.470], ["M9", 63.640, 160.130], ["M9", 63.640, 161.790], ["M9", 63.640, 163.450], ["M9", 63.640, 165.110], ["M9", 58.240, 151.830], ["M9", 58.240, 153.490], ["M9", 58.240, 155.150], ["M9", 58.240, 156.810], ["M9", 58.240, 158.470], ["M9", 58.240, 160.130], ["M9", 58.240, 161.790], ["M9", 58.240, 163.450], ["M9", 58.240, 165.110], ["M9", 52.840, 151.830], ["M9", 52.840, 153.490], ["M9", 52.840, 155.150], ["M9", 52.840, 156.810], ["M9", 52.840, 158.470], ["M9", 52.840, 160.130], ["M9", 52.840, 161.790], ["M9", 52.840, 163.450], ["M9", 52.840, 165.110], ["M9", 112.240, 151.830], ["M9", 112.240, 153.490], ["M9", 112.240, 155.150], ["M9", 112.240, 156.810], ["M9", 112.240, 158.470], ["M9", 112.240, 160.130], ["M9", 112.240, 161.790], ["M9", 112.240, 163.450], ["M9", 112.240, 165.110], ["M9", 106.840, 151.830], ["M9", 106.840, 153.490], ["M9", 106.840, 155.150], ["M9", 106.840, 156.810], ["M9", 106.840, 158.470], ["M9", 106.840, 160.130], ["M9", 106.840, 161.790], ["M9", 106.840, 163.450], ["M9", 106.840, 165.110], ["M9", 101.440, 151.830], ["M9", 101.440, 153.490], ["M9", 101.440, 155.150], ["M9", 101.440, 156.810], ["M9", 101.440, 158.470], ["M9", 101.440, 160.130], ["M9", 101.440, 161.790], ["M9", 101.440, 163.450], ["M9", 101.440, 165.110], ["M9", 166.240, 151.830], ["M9", 166.240, 153.490], ["M9", 166.240, 155.150], ["M9", 166.240, 156.810], ["M9", 166.240, 158.470], ["M9", 166.240, 160.130], ["M9", 166.240, 161.790], ["M9", 166.240, 163.450], ["M9", 166.240, 165.110], ["M9", 160.840, 151.830], ["M9", 160.840, 153.490], ["M9", 160.840, 155.150], ["M9", 160.840, 156.810], ["M9", 160.840, 158.470], ["M9", 160.840, 160.130], ["M9", 160.840, 161.790], ["M9", 160.840, 163.450], ["M9", 160.840, 165.110], ["M9", 155.440, 151.830], ["M9", 155.440, 153.490], ["M9", 155.440, 155.150], ["M9", 155.440, 156.810], ["M9", 155.440, 158.470], ["M9", 155.440, 160.130], ["M9", 155.440, 161.790], ["M9", 155.440, 163.450], ["M9", 155.440, 165.110], ["M9", 15.040, 201.830], ["M9", 15.040, 203.490], ["M9", 15.040, 205.150], ["M9", 15.040, 206.810], ["M9", 15.040, 208.470], ["M9", 15.040, 210.130], ["M9", 15.040, 211.790], ["M9", 15.040, 213.450], ["M9", 15.040, 215.110], ["M9", 9.640, 201.830], ["M9", 9.640, 203.490], ["M9", 9.640, 205.150], ["M9", 9.640, 206.810], ["M9", 9.640, 208.470], ["M9", 9.640, 210.130], ["M9", 9.640, 211.790], ["M9", 9.640, 213.450], ["M9", 9.640, 215.110], ["M9", 4.240, 201.830], ["M9", 4.240, 203.490], ["M9", 4.240, 205.150], ["M9", 4.240, 206.810], ["M9", 4.240, 208.470], ["M9", 4.240, 210.130], ["M9", 4.240, 211.790], ["M9", 4.240, 213.450], ["M9", 4.240, 215.110], ["M9", 63.640, 201.830], ["M9", 63.640, 203.490], ["M9", 63.640, 205.150], ["M9", 63.640, 206.810], ["M9", 63.640, 208.470], ["M9", 63.640, 210.130], ["M9", 63.640, 211.790], ["M9", 63.640, 213.450], ["M9", 63.640, 215.110], ["M9", 58.240, 201.830], ["M9", 58.240, 203.490], ["M9", 58.240, 205.150], ["M9", 58.240, 206.810], ["M9", 58.240, 208.470], ["M9", 58.240, 210.130], ["M9", 58.240, 211.790], ["M9", 58.240, 213.450], ["M9", 58.240, 215.110], ["M9", 52.840, 201.830], ["M9", 52.840, 203.490], ["M9", 52.840, 205.150], ["M9", 52.840, 206.810], ["M9", 52.840, 208.470], ["M9", 52.840, 210.130], ["M9", 52.840, 211.790], ["M9", 52.840, 213.450], ["M9", 52.840, 215.110], ["M9", 15.040, 251.830], ["M9", 15.040, 253.490], ["M9", 15.040, 255.150], ["M9", 15.040, 256.810], ["M9", 15.040, 258.470], ["M9", 15.040, 260.130], ["M9", 15.040, 261.790], ["M9", 15.040, 263.450], ["M9", 15.040, 265.110], ["M9", 9.640, 251.830], ["M9", 9.640, 253.490], ["M9", 9.640, 255.150], ["M9", 9.640, 256.810], ["M9", 9.640, 258.470], ["M9", 9.640, 260.130], ["M9", 9.640, 261.790], ["M9", 9.640, 263.450], ["M9", 9.640, 265.110], ["M9", 4.240, 251.830], ["M9", 4.240, 253.490], ["M9", 4.240, 255.150], ["M9", 4.240, 256.810], ["M9", 4.240, 258.470], ["M9", 4.240, 260.130], ["M9", 4.240, 261.790], ["M9", 4.240, 263.450], ["M9", 4.240, 265.110], ["M9", 63.640, 251.830], ["M9", 63.640, 253.490], ["M9", 63.640, 255.150], ["M9", 63.640, 256.810], ["M9", 63.640, 258.470], ["M9", 63.640, 260.130], ["M9", 63.640, 261.790], ["M9", 63.640, 263.450], ["M9", 63.640, 265.110], ["M9", 58.240, 251.830], ["M9", 58.240, 253.490], ["M9", 58.240, 255.150], ["M9", 58.240, 256.810], ["M9", 58.240, 258.470], ["M9", 58.240, 260.130], ["M9", 58.240, 261.790], ["M9", 58.240, 263.450], ["M9", 58.240, 265.110], ["M9", 52.840, 251.830], ["M9", 52.840, 253.490], ["M9", 52.840, 255.150], ["M9", 52.840, 256.810], ["M9", 52.840, 258.470], ["M9", 52.840, 260.130], ["M9", 52.840, 261.790], ["M9", 52.840, 263.450], ["M9", 52.840, 265.110], ["M9", 15.040, 301.830], ["M9", 15.040, 303.490], ["M9", 15.040, 305.150], ["M9", 15.040, 306.810], ["M9", 15.040, 308.470], ["M9", 15.040, 310.130], ["M9", 15.040, 311.790], ["M9", 15.040, 313.450], ["M9", 15.040, 315.110], ["M9", 9.640, 301.830], ["M9", 9.640, 303.490], ["M9", 9.640, 305.150], ["M9", 9.640, 306.810], ["M9", 9.640, 308.470], ["M9", 9.640, 310.130], ["M9", 9.640, 311.790], ["M9", 9.640, 313.450], ["M9", 9.640, 315.110], ["M9", 4.240, 301.830], ["M9", 4.240, 303.490], ["M9", 4.240, 305.150], ["M9", 4.240, 306.810], ["M9", 4.240, 308.470], ["M9", 4.240, 310.130], ["M9", 4.240, 311.790], ["M9", 4.240, 313.450], ["M9", 4.240, 315.110], ["M9", 63.640, 301.830], ["M9", 63.640, 303.490], ["M9", 63.640, 305.150], ["M9", 63.640, 306.810], ["M9", 63.640, 308.470], ["M9", 63.640, 310.130], ["M9", 63.640, 311.790], ["M9", 63.640, 313.450], ["M9", 63.640, 315.110], ["M9", 58.240, 301.830], ["M9", 58.240, 303.490], ["M9", 58.240, 305.150], ["M9", 58.240, 306.810], ["M9", 58.240, 308.470], ["M9", 58.240, 310.130], ["M9", 58.240, 311.790], ["M9", 58.240, 313.450], ["M9", 58.240, 315.110], ["M9", 52.840, 301.830], ["M9", 52.840, 303.490], ["M9", 52.840, 305.150], ["M9", 52.840, 306.810], ["M9", 52.840, 308.470], ["M9", 52.840, 310.130], ["M9", 52.840, 311.790], ["M9", 52.840, 313.450], ["M9", 52.840, 315.110], ["M9", 15.040, 351.830], ["M9", 15.040, 353.490], ["M9", 15.040, 355.150], ["M9", 15.040, 356.810], ["M9", 15.040, 358.470], ["M9", 15.040, 360.130], ["M9", 15.040, 361.790], ["M9", 15.040, 363.450], ["M9", 15.040, 365.110], ["M9", 9.640, 351.830], ["M9", 9.640, 353.490], ["M9", 9.640, 355.150], ["M9", 9.640, 356.810], ["M9", 9.640, 358.470], ["M9", 9.640, 360.130], ["M9", 9.640, 361.790], ["M9", 9.640, 363.450], ["M9", 9.640, 365.110], ["M9", 4.240, 351.830], ["M9", 4.240, 353.490], ["M9", 4.240, 355.150], ["M9", 4.240, 356.810], ["M9", 4.240, 358.470], ["M9", 4.240, 360.130], ["M9", 4.240, 361.790], ["M9", 4.240, 363.450], ["M9", 4.240, 365.110], ["M9", 63.640, 351.830], ["M9", 63.640, 353.490], ["M9", 63.640, 355.150], ["M9", 63.640, 356.810], ["M9", 63.640, 358.470], ["M9", 63.640, 360.130], ["M9", 63.640, 361.790], ["M9", 63.640, 363.450], ["M9", 63.640, 365.110], ["M9", 58.240, 351.830], ["M9", 58.240, 353.490], ["M9", 58.240, 355.150], ["M9", 58.240, 356.810], ["M9", 58.240, 358.470], ["M9", 58.240, 360.130], ["M9", 58.240, 361.790], ["M9", 58.240, 363.450], ["M9", 58.240, 365.110], ["M9", 52.840, 351.830], ["M9", 52.840, 353.490], ["M9", 52.840, 355.150], ["M9", 52.840, 356.810], ["M9", 52.840, 358.470], ["M9", 52.840, 360.130], ["M9", 52.840, 361.790], ["M9", 52.840, 363.450], ["M9", 52.840, 365.110]]
sources.VSS = [["M9", 39.340, 26.830], ["M9", 39.340, 28.490], ["M9", 39.340, 30.150], ["M9", 39.340, 31.810], ["M9", 39.340, 33.470], ["M9", 39.340, 35.130], ["M9", 39.340, 36.790], ["M9", 39.340, 38.450], ["M9", 39.340, 40.110], ["M9", 33.940, 26.830], ["M9", 33.940, 28.490], ["M9", 33.940, 30.150], ["M9", 33.940, 31.810], ["M9", 33.940, 33.470], ["M9", 33.940, 35.130], ["M9", 33.940, 36.790], ["M9", 33.940, 38.450], ["M9", 33.940, 40.110], ["M9", 28.540, 26.830], ["M9", 28.540, 28.490], ["M9", 28.540, 30.150], ["M9", 28.540, 31.810], ["M9", 28.540, 33.470], ["M9", 28.540, 35.130], ["M9", 28.540, 36.790], ["M9", 28.540, 38.450], ["M9", 28.540, 40.110], ["M9", 87.940, 26.830], ["M9", 87.940, 28.490], ["M9", 87.940, 30.150], ["M9", 87.940, 31.810], ["M9", 87.940, 33.470], ["M9", 87.940, 35.130], ["M9", 87.940, 36.790], ["M9", 87.940, 38.450], ["M9", 87.940, 40.110], ["M9", 82.540, 26.830], ["M9", 82.540, 28.490], ["M9", 82.540, 30.150], ["M9", 82.540, 31.810], ["M9", 82.540, 33.470], ["M9", 82.540, 35.130], ["M9", 82.540, 36.790], ["M9", 82.540, 38.450], ["M9", 82.540, 40.110], ["M9", 77.140, 26.830], ["M9", 77.140, 28.490], ["M9", 77.140, 30.150], ["M9", 77.140, 31.810], ["M9", 77.140, 33.470], ["M9", 77.140, 35.130], ["M9", 77.140, 36.790], ["M9", 77.140, 38.450], ["M9", 77.140, 40.110], ["M9", 141.940, 26.830], ["M9", 141.940, 28.490], ["M9", 141.940, 30.150], ["M9", 141.940, 31.810], ["M9", 141.940, 33.470], ["M9", 141.940, 35.130], ["M9", 141.940, 36.790], ["M9", 141.940, 38.450], ["M9", 141.940, 40.110], ["M9", 136.540, 26.830], ["M9", 136.540, 28.490], ["M9", 136.540, 30.150], ["M9", 136.540, 31.810], ["M9", 136.540, 33.470], ["M9", 136.540, 35.130], ["M9", 136.540, 36.790], ["M9", 136.540, 38.450], ["M9", 136.540, 40.110], ["M9", 131.140, 26.830], ["M9", 131.140, 28.490], ["M9", 131.140, 30.150], ["M9", 131.140, 31.810], ["M9", 131.140, 33.470], ["M9", 131.140, 35.130], ["M9", 131.140, 36.790], ["M9", 131.140, 38.450], ["M9", 131.140, 40.110], ["M9", 190.540, 26.830], ["M9", 190.540, 28.490], ["M9", 190.540, 30.150], ["M9", 190.540, 31.810], ["M9", 190.540, 33.470], ["M9", 190.540, 35.130], ["M9", 190.540, 36.790], ["M9", 190.540, 38.450], ["M9", 190.540, 40.110], ["M9", 185.140, 26.830], ["M9", 185.140, 28.490], ["M9", 185.140, 30.150], ["M9", 185.140, 31.810], ["M9", 185.140, 33.470], ["M9", 185.140, 35.130], ["M9", 185.140, 36.790], ["M9", 185.140, 38.450], ["M9", 185.140, 40.110], ["M9", 179.740, 26.830], ["M9", 179.740, 28.490], ["M9", 179.740, 30.150], ["M9", 179.740, 31.810], ["M9", 179.740, 33.470], ["M9", 179.740, 35.130], ["M9", 179.740, 36.790], ["M9", 179.740, 38.450], ["M9", 179.740, 40.110], ["M9", 39.340, 76.830], ["M9", 39.340, 78.490], ["M9", 39.340, 80.150], ["M9", 39.340, 81.810], ["M9", 39.340, 83.470], ["M9", 39.340, 85.130], ["M9", 39.340, 86.790], ["M9", 39.340, 88.450], ["M9", 39.340, 90.110], ["M9", 33.940, 76.830], ["M9", 33.940, 78.490], ["M9", 33.940, 80.150], ["M9", 33.940, 81.810], ["M9", 33.940, 83.470], ["M9", 33.940, 85.130], ["M9", 33.940, 86.790], ["M9", 33.940, 88.450], ["M9", 33.940, 90.110], ["M9", 28.540, 76.830], ["M9", 28.540, 78.490], ["M9", 28.540, 80.150], ["M9", 28.540, 81.810], ["M9", 28.540, 83.470], ["M9", 28.540, 85.130], ["M9", 28.540, 86.790], ["M9", 28.540, 88.450], ["M9", 28.540, 90.110], ["M9", 87.940, 76.830], ["M9", 87.940, 78.490], ["M9", 87.940, 80.150], ["M9", 87.940, 81.810], ["M9", 87.940, 83.470], ["M9", 87.940, 85.130], ["M9", 87.940, 86.790], ["M9", 87.940, 88.450], ["M9", 87.940, 90.110], ["M9", 82.540, 76.830], ["M9", 82.540, 78.490], ["M9", 82.540, 80.150], ["M9", 82.540, 81.810], ["M9", 82.540, 83.470], ["M9", 82.540, 85.130], ["M9", 82.540, 86.790], ["M9", 82.540, 88.450], ["M9", 82.540, 90.110], ["M9", 77.140, 76.830], ["M9", 77.140, 78.490], ["M9", 77.140, 80.150], ["M9", 77.140, 81.810], ["M9", 77.140, 83.470], ["M9", 77.140, 85.130], ["M9", 77.140, 86.790], ["M9", 77.140, 88.450], ["M9", 77.140, 90.110], ["M9", 141.940, 76.830], ["M9", 141.940, 78.490], ["M9", 141.940, 80.150], ["M9", 141.940, 81.810], ["M9", 141.940, 83.470], ["M9", 141.940, 85.130], ["M9", 141.940, 86.790], ["M9", 141.940, 88.450], ["M9", 141.940, 90.110], ["M9", 136.540, 76.830], ["M9", 136.540, 78.490], ["M9", 136.540, 80.150], ["M9", 136.540, 81.810], ["M9", 136.540, 83.470], ["M9", 136.540, 85.130], ["M9", 136.540, 86.790], ["M9", 136.540, 88.450], ["M9", 136.540, 90.110], ["M9", 131.140, 76.830], ["M9", 131.140, 78.490], ["M9", 131.140, 80.150], ["M9", 131.140, 81.810], ["M9", 131.140, 83.470], ["M9", 131.140, 85.130], ["M9", 131.140, 86.790], ["M9", 131.140, 88.450], ["M9", 131.140, 90.110], ["M9", 190.540, 76.830], ["M9", 190.540, 78.490], ["M9", 190.540, 80.150], ["M9", 190.540, 81.810], ["M9", 190.540, 83.470], ["M9", 190.540, 85.130], ["M9", 190.540, 86.790], ["M9", 190.540, 88.450], ["M9", 190.540, 90.110], ["M9", 185.140, 76.830], ["M9", 185.140, 78.490], ["M9", 185.140, 80.150], ["M9", 185.140, 81.810], ["M9", 185.140, 83.470], ["M9", 185.140, 85.130], ["M9", 185.140, 86.790], ["M9", 185.140, 88.450], ["M9", 185.140, 90.110], ["M9", 179.740, 76.830], ["M9", 179.740, 78.490], ["M9", 179.740, 80.150], ["M9", 179.740, 81.810], ["M9", 179.740, 83.470], ["M9", 179.740, 85.130], ["M9", 179.740, 86.790], ["M9", 179.740, 88.450], ["M9", 179.740, 90.110], ["M9", 39.340, 126.830], ["M9", 39.340, 128.490], ["M9", 39.340, 130.150], ["M9", 39.340, 131.810], ["M9", 39.340, 133.470], ["M9", 39.340, 135.130], ["M9", 39.340, 136.790], ["M9", 39.340, 138.450], ["M9", 39.340, 140.110], ["M9", 33.940, 126.830], ["M9", 33.940, 128.490], ["M9", 33.940, 130.150], ["M9", 33.940, 131.810], ["M9", 33.940, 133.470], ["M9", 33.940, 135.130], ["M9", 33.940, 136.790], ["M9", 33.940, 138.450], ["M9", 33.940, 140.110], ["M9", 28.540, 126.830], ["M9", 28.540, 128.490], ["M9", 28.540, 130.150], ["M9", 28.540, 131.810], ["M9", 28.540, 133.470], ["M9", 28.540, 135.130], ["M9", 28.540, 136.790], ["M9", 28.540, 138.450], ["M9", 28.540, 140.110], ["M9", 87.940, 126.830], ["M9", 87.940, 128.490], ["M9", 87.940, 130.150], ["M9", 87.940, 131.810], ["M9", 87.940, 133.470], ["M9", 87.940, 135.130], ["M9", 87.940, 136.790], ["M9", 87.940, 138.450], ["M9", 87.940, 140.110], ["M9", 82.540, 126.830], ["M9", 82.540, 128.490], ["M9", 82.540, 130.150], ["M9", 82.540, 131.810], ["M9", 82.540, 133.470], ["M9", 82.540, 135.130], ["M9", 82.540, 136.790], ["M9", 82.540, 138.450], ["M9", 82.540, 140.110], ["M9", 77.140, 126.830], ["M9", 77.140, 128.490], ["M9", 77.140, 130.150], ["M9", 77.140, 131.810], ["M9", 77.140, 133.470], ["M9", 77.140, 135.130], ["M9", 77.140, 136.790], ["M9", 77.140, 138.450], ["M9", 77.140, 140.110], ["M9", 141.940, 126.830], ["M9", 141.940, 128.490], ["M9", 141.940, 130.150], ["M9", 141.940, 131.810], ["M9", 141.940, 133.470], ["M9", 141.940, 135.130], ["M9", 141.940, 136.790], ["M9", 141.940, 138.450], ["M9", 141.940, 140.110], ["M9", 136.540, 126.830], ["M9", 136.540, 128.490], ["M9", 136.540, 130.150], ["M9", 136.540, 131.810], ["M9", 136.540, 133.470], ["M9", 136.540, 135.130], ["M9", 136.540, 136.790], ["M9", 136.540, 138.450], ["M9", 136.540, 140.110], ["M9", 131.140, 126.830], ["M9", 131.140, 128.490], ["M9", 131.140, 130.150], ["M9", 131.140, 131.810], ["M9", 131.140, 133.470], ["M9", 131.140, 135.130], ["M9", 131.140, 136.790], ["M9", 131.140, 138.450], ["M9", 131.140, 140.110], ["M9", 190.540, 126.830], ["M9", 190.540, 128.490], ["M9", 190.540, 130.150], ["M9", 190.540, 131.810], ["M9", 190.540, 133.470], ["M9", 190.540, 135.130], ["M9", 190.540, 136.790], ["M9", 190.540, 138.450], ["M9", 190.540, 140.110], ["M9", 185.140, 126.830], ["M9", 185.140, 128.490], ["M9", 185.140, 130.150], ["M9", 185.140, 131.810], ["M9", 185.140, 133.470], ["M9", 185.140, 135.130], ["M9", 185.140, 136.790], ["M9", 185.140, 138.450], ["M9", 185.140, 140.110], ["M9", 179.740, 126.830], ["M9", 179.740, 128.490], ["M9", 179.740, 130.150], ["M9", 179.740, 131.810], ["M9", 179.740, 133.470], ["M9", 179.740, 135.130], ["M9", 179.740, 136.790], ["M9", 179.740, 138.450], ["M9", 179.740, 140.110], ["M9", 39.340, 176.830], ["M9", 39.340, 178.490], ["M9", 39.340, 180.150], ["M9", 39.340, 181.810], ["M9", 39.340, 183.470], ["M9", 39.340, 185.130], ["M9", 39.340, 186.790], ["M9", 39.340, 188.450], ["M9", 39.340, 190.110], ["M9", 33.940, 176.830], ["M9", 33.940, 178.490], ["M9", 33.940, 180.150], ["M9", 33.940, 181.810], ["M9", 33.940, 183.470], ["M9", 33.940, 185.130], ["M9", 33.940, 186.790], ["M9", 33.940, 188.450], ["M9", 33.940, 190.110], ["M9", 28.540, 176.830], ["M9", 28.540, 178.490], ["M9", 28.540, 180.150], ["M9", 28.540, 181.810], ["M9", 28.540, 183.470], ["M9", 28.540, 185.130], ["M9", 28.540, 186.790], ["M9", 28.540, 188.450], ["M9", 28.540, 190.110], ["M9", 87.940, 176.830], ["M9", 87.940, 178.490], ["M9", 87.940, 180.150], ["M9", 87.940, 181.810], ["M9", 87.940, 183.470], ["M9", 87.940, 185.130], ["M9", 87.940, 186.790], ["M9", 87.940, 188.450], ["M9", 87.940, 190.110], ["M9", 82.540, 176.830], ["M9", 82.540, 178.490], ["M9", 82.540, 180.150], ["M9", 82.540, 181.810], ["M9", 82.540, 183.470], ["M9", 82.540, 185.130], ["M9", 82.540, 186.790], ["M9", 82.540, 188.450], ["M9", 82.540, 190.110], ["M9", 77.140, 176.830], ["M9", 77.140, 178.490], ["M9", 77.140, 180.150], ["M9", 77.140, 181.810], ["M9", 77.140, 183.470], ["M9", 77.140, 185.130], ["M9", 77.140, 186.790], ["M9", 77.140, 188.450], ["M9", 77.140, 190.110], ["M9", 141.940, 176.830], ["M9", 141.940, 178.490], ["M9", 141.940, 180.150], ["M9", 141.940, 181.810], ["M9", 141.940, 183.470], ["M9", 141.940, 185.130], ["M9", 141.940, 186.790], ["M9", 141.940, 188.450], ["M9", 141.940, 190.110], ["M9", 136.540, 176.830], ["M9", 136.540, 178.490], ["M9", 136.540, 180.150], ["M9", 136.540, 181.810], ["M9", 136.540, 183.470], ["M9", 136.540, 185.130], ["M9", 136.540, 186.790], ["M9", 136.540, 188.450], ["M9", 136.540, 190.110], ["M9", 131.140, 176.830], ["M9", 131.140, 178.490], ["M9", 131.140, 180.150], ["M9", 131.140, 181.810], ["M9", 131.140, 183.470], ["M9", 131.140, 185.130], ["M9", 131.140, 186.790], ["M9", 131.140, 188.450], ["M9", 131.140, 190.110], ["M9", 190.540, 176.830], ["M9", 190.540, 178.490], ["M9", 190.540, 180.150], ["M9", 190.540, 181.810], ["M9", 190.540, 183.470], ["M9", 190.540, 185.130], ["M9", 190.540, 186.790], ["M9", 190.540, 188.450], ["M9", 190.540, 190.110], ["M9", 185.140, 176.830], ["M9", 185.140, 178.490], ["M9", 185.140, 180.150], ["M9", 185.140, 181.810], ["M9", 185.140, 183.470], ["M9", 185.140, 185.130], ["M9", 185.140, 186.790], ["M9", 185.140, 188.450], ["M9", 185.140, 190.110], ["M9", 179.740, 176.830], ["M9", 179.740, 178.490], ["M9", 179.740, 180.150], ["M9", 179.740, 181.810], ["M9", 179.740, 183.470], ["M9", 179.740, 185.130], ["M9", 179.740, 186.790], ["M9", 179.740, 188.450], ["M9", 179.740, 190.110], ["M9", 39.340, 226.830], ["M9", 39.340, 228.490], ["M9", 39.340, 230.150], ["M9", 39.340, 231.810], ["M9", 39.340, 233.470], ["M9", 39.340, 235.130], ["M9", 39.340, 236.790], ["M9", 39.340, 238.450], ["M9", 39.340, 240.110], ["M9", 33.940, 226.830], ["M9", 33.940, 228.490], ["M9", 33.940, 230.150], ["M9", 33.940, 231.810], ["M9", 33.940, 233.470], ["M9", 33.940, 235.130], ["M9", 33.940, 236.790], ["M9", 33.940, 238.450], ["M9", 33.940, 240.110], ["M9", 28.540, 226.830], ["M9", 28.540, 228.490], ["M9", 28.540, 230.150], ["M9", 28.540, 231.810], ["M9", 28.540, 233.470], ["M9", 28.540, 235.130], ["M9", 28.540, 236.790], ["M9", 28.540, 238.450], ["M9", 28.540, 240.110], ["M9", 87.940, 226.830], ["M9", 87.940, 228.490], ["M9", 87.940, 230.150], ["M9", 87.940, 231.810], ["M9", 87.940, 233.470], ["M9", 87.940, 235.130], ["M9", 87.940, 236.790], ["M9", 87.940, 238.450], ["M9", 87.940, 240.110], ["M9", 82.540, 226.830], ["M9", 82.540, 228.490], ["M9", 82.540, 230.150], ["M9", 82.540, 231.810], ["M9", 82.540, 233.470], ["M9", 82.540, 235.130], ["M9", 82.540, 236.790], ["M9", 82.540, 238.450], ["M9", 82.540, 240.110], ["M9", 77.140, 226.830], ["M9", 77.140, 228.490], ["M9", 77.140, 230.150], ["M9", 77.140, 231.810], ["M9", 77.140, 233.470], ["M9", 77.140, 235.130], ["M9", 77.140, 236.790], ["M9", 77.140, 238.450], ["M9", 77.140, 240.110], ["M9", 39.340, 276.830], ["M9", 39.340, 278.490], ["M9", 39.340, 280.150], ["M9", 39.340, 281.810], ["M9", 39.340, 283.470], ["M9", 39.340, 285.130], ["M9", 39.340, 286.790], ["M9", 39.340, 288.450], ["M9", 39.340, 290.110], ["M9", 33.940, 276.830], ["M9", 33.940, 278.490], ["M9", 33.940, 280.150], ["M9", 33.940, 281.810], ["M9", 33.940, 283.470], ["M9", 33.940, 285.130], ["M9", 33.940, 286.790], ["M9", 33.940, 288.450], ["M9", 33.940, 290.110], ["M9", 28.540, 276.830], ["M9", 28.540, 278.490], ["M9", 28.540, 280.150], ["M9", 28.540, 281.810], ["M9", 28.540, 283.470], ["M9", 28.540, 285.130], ["M9", 28.540, 286.790], ["M9", 28.540, 288.450], ["M9", 28.540, 290.110], ["M9", 87.940, 276.830], ["M9", 87.940, 278.490], ["M9", 87.940, 280.150], ["M9", 87.940, 281.810], ["M9", 87.940, 283.470], ["M9", 87.940, 285.130], ["M9", 87.940, 286.790], ["M9", 87.940, 288.450], ["M9", 87.940, 290.110], ["M9", 82.540, 276.830], ["M9", 82.540, 278.490], ["M9", 82.540, 280.150], ["M9", 82.540, 281.810], ["M9", 82.540, 283.470], ["M9", 82.540, 285.130], ["M9", 82.540, 286.790], ["M9", 82.540, 288.450], ["M9", 82.540, 290.110], ["M9", 77.140, 276.830], ["M9", 77.140, 278.490], ["M9", 77.140, 280.150], ["M9", 77.140, 281.810], ["M9", 77.140, 283.470], ["M9", 77.140, 285.130], ["M9", 77.140, 286.790], ["M9", 77.140, 288.450], ["M9", 77.140, 290.110], ["M9", 39.340, 326.830], ["M9", 39.340, 328.490], ["M9", 39.340, 330.150], ["M9", 39.340, 331.810], ["M9", 39.340, 333.470], ["M9", 39.340, 335.130], ["M9", 39.340, 336.790], ["M9", 39.340, 338.450], ["M9", 39.340, 340.110], ["M9", 33.940, 326.830], ["M9", 33.940, 328.490], ["M9", 33.940, 330.150], ["M9", 33.940, 331.810], ["M9", 33.940, 333.470], ["M9", 33.940, 335.130], ["M9", 33.940, 336.790], ["M9", 33.940, 338.450], ["M9", 33.940, 340.110], ["M9", 28.540, 326.830], ["M9", 28.540, 328.490], ["M9", 28.540, 330.150], ["M9", 28.540, 331.810], ["M9", 28.540, 333.470], ["M9", 28.540, 335.130], ["M9", 28.540, 336.790], ["M9", 28.540, 338.450], ["M9", 28.540, 340.110], ["M9", 87.940, 326.830], ["M9", 87.940, 328.490], ["M9", 87.940, 330.150], ["M9", 87.940, 331.810], ["M9", 87.940, 333.470], ["M9", 87.940, 335.130], ["M9", 87.940, 336.790], ["M9", 87.940, 338.450], ["M9", 87.940, 340.110], ["M9", 82.540, 326.830], ["M9", 82.540, 328.490], ["M9", 82.540, 330.150], ["M9", 82.540, 331.810], ["M9", 82.540, 333.470], ["M9", 82.540, 335.130], ["M9", 82.540, 336.790], ["M9", 82.540, 338.450], ["M9", 82.540, 340.110], ["M9", 77.140, 326.830], ["M9", 77.140, 328.490], ["M9", 77.140, 330.150], ["M9", 77.140, 331.810], ["M9", 77.140, 333.470], ["M9", 77.140, 335.130], ["M9", 77.140, 336.790], ["M9", 77.140, 338.450], ["M9", 77.140, 340.110]]
