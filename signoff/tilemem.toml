# -----------------------------------------------------------------------------
# tilemem.toml  Sign-off configuration of the tile memory block
# -----------------------------------------------------------------------------

include = "signoff/tilemem.limits.toml"
design = "design.json"
patience = 4

# The flow variant whose results are judged
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/tilemem/$variant/1_2_yosys.v"
odb   = "build/flow/results/asap7/tilemem/$variant/6_final.odb"
gds   = "build/flow/results/asap7/tilemem/$variant/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["flow/sdc/tilemem_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/tilemem_shift.sdc"]

# Macros and their simulation models
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# The flow swaps every plain flop for its scan twin and stitches 16 chains
# after placement; in functional mode scan_en and test_mode are 0.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the clock gates' test enable are added by the flow after synthesis"

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------

# Register request handshake: one flag each way, each taken by a
# two-flop synchronizer in the other domain
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_cdc.req_flag_reg", "u_reg_cdc.ack_flag_reg"]
reason = "four-phase request and acknowledge flags of the register crossing (interface specification, register port)"

# Words held static while their flag is up, taken under the synchronized flag
[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.cross_write_reg", "u_reg_cdc.cross_addr[*]_reg", "u_reg_cdc.cross_data[*]_reg"]
reason = "request command and data, held from before req_flag rises until the acknowledge returns; gpu_clk takes them under the synchronized req_flag"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.rsp_data[*]_reg"]
reason = "response data, held from before ack_flag rises until req_flag falls; reg_clk takes it under the synchronized ack_flag"

# Resets: asynchronous assertion, synchronous release in each domain
[[crossing]]
scheme = "reset"
from = ["rst_gpu_n"]
modes = ["func"]
reason = "gpu_clk reset, released through a two-flop reset synchronizer in gpu_clk, and through another in reg_clk that holds the register crossing's acknowledge during the reset"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
modes = ["func"]
reason = "reg_clk reset, released through the two-flop reset synchronizer"

# -----------------------------------------------------------------------------
# Constant outputs and unread inputs
# -----------------------------------------------------------------------------

[[allow]]
what = "constant_output"
names = ["axi_awid", "axi_awsize", "axi_awburst", "axi_awcache", "axi_awprot", "axi_wstrb",
         "axi_arid", "axi_arsize", "axi_arburst", "axi_arcache", "axi_arprot"]
reason = "fixed AXI4 attributes: ID 0, 16-byte beats, incrementing bursts, normal non-cacheable bufferable, unprivileged secure data, full strobes (interface specification, AXI4 master port)"

[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]",
         "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]"]
reason = "every transfer starts on a 16-byte beat boundary, so the low four address bits are zero"

[[allow]]
what = "unread_input"
names = ["axi_bid", "axi_rid", "axi_rlast", "axi_rresp[0]"]
reason = "one ID and in-order responses, so IDs are not needed; bursts are counted, so RLAST is not needed; RRESP[1] alone marks SLVERR and DECERR"

# -----------------------------------------------------------------------------
# Supply feed points
# -----------------------------------------------------------------------------

# Supply feed points. Bump pads of 12 um, VDD and VSS alternating along
# each column of pads: 5 pairs over each macro column (33.6 um apart over
# the banks, 34.3 um over the staging macros), 5 pairs over the bank
# channel, and 7 pairs 35.3 um apart over the logic strip and over the
# middle of the west logic. The channel and the strip get their own pads
# because the macro columns cut them off from the M8 mesh. Each pad feeds
# every M9 strap of its net wholly under it, at the pad's centre row. The
# straps are 0.8 um wide, VSS at 3.41 um plus multiples of 5 um and VDD
# 2.5 um east of each.
[power]
sources.VDD = [
  # C1 bank column
  ["M9", 150.91, 49.45], ["M9", 145.91, 49.45], ["M9", 140.91, 49.45],
  ["M9", 150.91, 83.10], ["M9", 145.91, 83.10], ["M9", 140.91, 83.10],
  ["M9", 150.91, 116.75], ["M9", 145.91, 116.75], ["M9", 140.91, 116.75],
  ["M9", 150.91, 150.40], ["M9", 145.91, 150.40], ["M9", 140.91, 150.40],
  ["M9", 150.91, 184.04], ["M9", 145.91, 184.04], ["M9", 140.91, 184.04],
  # C2 bank column
  ["M9", 115.91, 49.45], ["M9", 110.91, 49.45], ["M9", 105.91, 49.45],
  ["M9", 115.91, 83.10], ["M9", 110.91, 83.10], ["M9", 105.91, 83.10],
  ["M9", 115.91, 116.75], ["M9", 110.91, 116.75], ["M9", 105.91, 116.75],
  ["M9", 115.91, 150.40], ["M9", 110.91, 150.40], ["M9", 105.91, 150.40],
  ["M9", 115.91, 184.04], ["M9", 110.91, 184.04], ["M9", 105.91, 184.04],
  # C3 staging column
  ["M9", 80.91, 84.18], ["M9", 75.91, 84.18], ["M9", 70.91, 84.18],
  ["M9", 80.91, 118.50], ["M9", 75.91, 118.50], ["M9", 70.91, 118.50],
  ["M9", 80.91, 152.82], ["M9", 75.91, 152.82], ["M9", 70.91, 152.82],
  ["M9", 80.91, 187.14], ["M9", 75.91, 187.14], ["M9", 70.91, 187.14],
  ["M9", 80.91, 221.46], ["M9", 75.91, 221.46], ["M9", 70.91, 221.46],
  # bank channel
  ["M9", 130.91, 66.28], ["M9", 125.91, 66.28], ["M9", 120.91, 66.28],
  ["M9", 130.91, 99.92], ["M9", 125.91, 99.92], ["M9", 120.91, 99.92],
  ["M9", 130.91, 133.57], ["M9", 125.91, 133.57], ["M9", 120.91, 133.57],
  ["M9", 130.91, 167.22], ["M9", 125.91, 167.22], ["M9", 120.91, 167.22],
  ["M9", 130.91, 200.87], ["M9", 125.91, 200.87], ["M9", 120.91, 200.87],
  # logic strip
  ["M9", 100.91, 10.97], ["M9", 95.91, 10.97], ["M9", 90.91, 10.97],
  ["M9", 100.91, 46.23], ["M9", 95.91, 46.23], ["M9", 90.91, 46.23],
  ["M9", 100.91, 81.48], ["M9", 95.91, 81.48], ["M9", 90.91, 81.48],
  ["M9", 100.91, 116.74], ["M9", 95.91, 116.74], ["M9", 90.91, 116.74],
  ["M9", 100.91, 151.99], ["M9", 95.91, 151.99], ["M9", 90.91, 151.99],
  ["M9", 100.91, 187.25], ["M9", 95.91, 187.25], ["M9", 90.91, 187.25],
  ["M9", 100.91, 222.50], ["M9", 95.91, 222.50], ["M9", 90.91, 222.50],
  # west logic
  ["M9", 40.91, 10.97], ["M9", 35.91, 10.97], ["M9", 30.91, 10.97],
  ["M9", 40.91, 46.23], ["M9", 35.91, 46.23], ["M9", 30.91, 46.23],
  ["M9", 40.91, 81.48], ["M9", 35.91, 81.48], ["M9", 30.91, 81.48],
  ["M9", 40.91, 116.74], ["M9", 35.91, 116.74], ["M9", 30.91, 116.74],
  ["M9", 40.91, 151.99], ["M9", 35.91, 151.99], ["M9", 30.91, 151.99],
  ["M9", 40.91, 187.25], ["M9", 35.91, 187.25], ["M9", 30.91, 187.25],
  ["M9", 40.91, 222.50], ["M9", 35.91, 222.50], ["M9", 30.91, 222.50],
]
sources.VSS = [
  # C1 bank column
  ["M9", 153.41, 66.28], ["M9", 148.41, 66.28], ["M9", 143.41, 66.28],
  ["M9", 153.41, 99.92], ["M9", 148.41, 99.92], ["M9", 143.41, 99.92],
  ["M9", 153.41, 133.57], ["M9", 148.41, 133.57], ["M9", 143.41, 133.57],
  ["M9", 153.41, 167.22], ["M9", 148.41, 167.22], ["M9", 143.41, 167.22],
  ["M9", 153.41, 200.87], ["M9", 148.41, 200.87], ["M9", 143.41, 200.87],
  # C2 bank column
  ["M9", 113.41, 66.28], ["M9", 108.41, 66.28], ["M9", 103.41, 66.28],
  ["M9", 113.41, 99.92], ["M9", 108.41, 99.92], ["M9", 103.41, 99.92],
  ["M9", 113.41, 133.57], ["M9", 108.41, 133.57], ["M9", 103.41, 133.57],
  ["M9", 113.41, 167.22], ["M9", 108.41, 167.22], ["M9", 103.41, 167.22],
  ["M9", 113.41, 200.87], ["M9", 108.41, 200.87], ["M9", 103.41, 200.87],
  # C3 staging column
  ["M9", 83.41, 101.34], ["M9", 78.41, 101.34], ["M9", 73.41, 101.34],
  ["M9", 83.41, 135.66], ["M9", 78.41, 135.66], ["M9", 73.41, 135.66],
  ["M9", 83.41, 169.98], ["M9", 78.41, 169.98], ["M9", 73.41, 169.98],
  ["M9", 83.41, 204.30], ["M9", 78.41, 204.30], ["M9", 73.41, 204.30],
  ["M9", 83.41, 238.62], ["M9", 78.41, 238.62], ["M9", 73.41, 238.62],
  # bank channel
  ["M9", 133.41, 49.45], ["M9", 128.41, 49.45], ["M9", 123.41, 49.45],
  ["M9", 133.41, 83.10], ["M9", 128.41, 83.10], ["M9", 123.41, 83.10],
  ["M9", 133.41, 116.75], ["M9", 128.41, 116.75], ["M9", 123.41, 116.75],
  ["M9", 133.41, 150.40], ["M9", 128.41, 150.40], ["M9", 123.41, 150.40],
  ["M9", 133.41, 184.04], ["M9", 128.41, 184.04], ["M9", 123.41, 184.04],
  # logic strip
  ["M9", 98.41, 28.60], ["M9", 93.41, 28.60], ["M9", 88.41, 28.60],
  ["M9", 98.41, 63.86], ["M9", 93.41, 63.86], ["M9", 88.41, 63.86],
  ["M9", 98.41, 99.11], ["M9", 93.41, 99.11], ["M9", 88.41, 99.11],
  ["M9", 98.41, 134.36], ["M9", 93.41, 134.36], ["M9", 88.41, 134.36],
  ["M9", 98.41, 169.62], ["M9", 93.41, 169.62], ["M9", 88.41, 169.62],
  ["M9", 98.41, 204.87], ["M9", 93.41, 204.87], ["M9", 88.41, 204.87],
  ["M9", 98.41, 240.13], ["M9", 93.41, 240.13], ["M9", 88.41, 240.13],
  # west logic
  ["M9", 38.41, 28.60], ["M9", 33.41, 28.60], ["M9", 28.41, 28.60],
  ["M9", 38.41, 63.86], ["M9", 33.41, 63.86], ["M9", 28.41, 63.86],
  ["M9", 38.41, 99.11], ["M9", 33.41, 99.11], ["M9", 28.41, 99.11],
  ["M9", 38.41, 134.36], ["M9", 33.41, 134.36], ["M9", 28.41, 134.36],
  ["M9", 38.41, 169.62], ["M9", 33.41, 169.62], ["M9", 28.41, 169.62],
  ["M9", 38.41, 204.87], ["M9", 33.41, 204.87], ["M9", 28.41, 204.87],
  ["M9", 38.41, 240.13], ["M9", 33.41, 240.13], ["M9", 28.41, 240.13],
]
