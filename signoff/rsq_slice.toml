include = "signoff/rsq_slice.limits.toml"
design = "designs/rsq_slice.json"

[files]
synth = "build/rsq_slice/synth.v"
odb = "build/rsq_slice/final.odb"
gds = "build/rsq_slice/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rsq_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsq_slice_shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "cell_*"
input_ns = [0.025, 0.500]

[[timing.port]]
name = "safe_*"
input_ns = [0.025, 0.500]

[[timing.port]]
name = "rbus_*"
input_ns = [0.025, 0.500]
output_ns = [0.0, 0.800]

[[timing.port]]
name = "flushing"
output_ns = [0.0, 0.400]

[[timing.port]]
name = "release_time*"
output_ns = [0.0, 0.400]

[[timing.port]]
name = "core_rst_n"
input_ns = [0.025, 0.500]

[[timing.port]]
name = "egr_*"
modes = ["func"]
input_ns = [0.0, 0.680]
output_ns = [0.0, 0.680]

[[timing.port]]
name = "egr_*"
modes = ["shift"]
input_ns = [0.0, 4.090]
output_ns = [0.0, 4.090]

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.025, 0.600]
output_ns = [0.0, 0.600]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["rbus_wdata[2]", "rbus_wdata[3]", "rbus_wdata[4]", "rbus_wdata[5]", "rbus_wdata[6]",
  "rbus_wdata[7]", "rbus_wdata[8]", "rbus_wdata[9]", "rbus_wdata[10]", "rbus_wdata[11]",
  "rbus_wdata[12]", "rbus_wdata[13]", "rbus_wdata[14]", "rbus_wdata[15]", "rbus_wdata[16]",
  "rbus_wdata[17]", "rbus_wdata[18]", "rbus_wdata[19]", "rbus_wdata[20]", "rbus_wdata[21]",
  "rbus_wdata[22]", "rbus_wdata[23]", "rbus_wdata[24]", "rbus_wdata[25]", "rbus_wdata[26]",
  "rbus_wdata[27]", "rbus_wdata[28]", "rbus_wdata[29]", "rbus_wdata[30]", "rbus_wdata[31]"]
reason = "SLICE_CTRL holds the only writable field of the slice, in bits 1 and 0, and every other slice register is read-only or cleared by any write"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by placement after synthesis, and the RTL only declares the scan ports"

# COVERAGE
[[coverage.exclude]]
module = "rsq_bucket_search"
text = ["end else if (behind) begin"]
reason = "R is never past the local safe time outside a flush, and a flush takes the whole-window arm first, so the search never sees the safe time behind R"
