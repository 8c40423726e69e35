# The ECO revision's top: the base top's routed database, which the ECO's
# frozen slice outline, pins and clock tree leave as it is, with the ECO
# slice's views and GDS and the patched RTL (make gds-top-eco writes its GDS
# and design file). Apart from [vars], [files] and the design file it is the
# base top's configuration.
include = ["signoff/rsq_top.limits.toml", "signoff/rsq_top_bumps.toml"]
design = "build/eco/src/designs/rsq_top_eco.json"

[vars]
slice = "build/rsq_slice_eco"

[files]
synth = "build/rsq_top/synth.v"
odb = "build/rsq_top/final.odb"
gds = "build/rsq_top_eco/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rsq_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsq_top_shift.sdc"]

# MACROS
[[macro]]
name = "rsq_slice"
lef = "$slice/views/rsq_slice.lef"
gds = "$slice/final.gds"
lib = { slow = "$slice/views/rsq_slice_ss.lib", typical = "$slice/views/rsq_slice_tt.lib", fast = "$slice/views/rsq_slice_ff.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# CROSSINGS
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "reg_rst_n"]
reason = "scan_mode is high in shift, so each reset pin drives its reset tree through the synchronizer's bypass mux and the tester owns the reset"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "reg_rst_n"]
reason = "asynchronous reset pins, each released through its own two-flop reset synchronizer in its clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_cdc.request", "u_reg_cdc.acknowledge"]
reason = "the four-phase request and acknowledge levels of the register port, each through a two-flop rsq_sync"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["u_reg_reset_sync.stage2"]
reason = "the reg_clk reset synchronizer's output, through a two-flop rsq_sync into core_clk, lets the core side take a request only while the register side is out of reset"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.hold_write", "u_reg_cdc.hold_addr", "u_reg_cdc.hold_wdata", "u_reg_cdc.read_hold"]
reason = "held words of the register port, copied into core_clk under take_request from the synchronized request, and the read data into reg_clk under the synchronized acknowledge"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by placement after synthesis; the RTL declares the scan ports and the registers at each end of the slices' chains, which capture their data input in either mode"

# COVERAGE
[[coverage.exclude]]
module = "rsq_bucket_search"
text = ["end else if (behind) begin"]
reason = "R is never past the local safe time outside a flush, and a flush takes the whole-window arm first, so the search never sees the safe time behind R"

# MUTANTS
[[mutants.keep]]
module = "rsq_in_fifo"
reason = "Yosys writes the variable-base part-select writes of this module (header_select, busy_clear) as a select with a negative start, which Verilator reads as zero, so the module as Yosys reads it loses the headers of links 1 to 3 and the unmutated workload run fails. It is simulated as written, so no mutant is drawn inside it."
