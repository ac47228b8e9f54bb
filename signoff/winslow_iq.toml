# -----------------------------------------------------------------------------
# winslow_iq.toml  Sign-off configuration of the top level
# -----------------------------------------------------------------------------

include = ["signoff/winslow_iq.limits.toml", "signoff/winslow_iq.power.toml"]
design  = "design.json"

[files]
synth = "build/winslow_iq/synth/winslow_iq.v"
def   = "build/winslow_iq/final.def"
gds   = "build/winslow_iq/final.gds"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/winslow_iq/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/winslow_iq/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/winslow_iq/capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/winslow_iq/mbist.sdc"]

# ---------------------------------------------------------------- macros

# The kit's register file models have other ports, so the project's own stand in.
[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "wiq_cluster"
lef  = "build/wiq_cluster/abstract/wiq_cluster.lef"
gds  = "build/wiq_cluster/final.gds"
[macro.lib]
slow    = "build/wiq_cluster/abstract/wiq_cluster_slow.lib"
typical = "build/wiq_cluster/abstract/wiq_cluster_typical.lib"
fast    = "build/wiq_cluster/abstract/wiq_cluster_fast.lib"

# ---------------------------------------------------------------- port budgets

# The specification's budgets also hold in shift mode, where the clock is slower.
[[timing.port]]
name     = ["dec_valid", "dec_slot_valid", "dec_uop", "flush"]
modes    = ["shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name      = ["iss_valid", "iss_uop"]
modes     = ["shift"]
output_ns = [0.0, 0.445]

[[timing.port]]
name     = ["wb_valid", "wb_tag"]
modes    = ["shift"]
input_ns = [0.0, 0.555]

# Decode takes dec_ready as late as its own launch of dec_* allows.
[[timing.port]]
name      = ["dec_ready"]
output_ns = [0.0, 0.5]

# The port drives the reset in test mode, from the west edge like flush.
[[timing.port]]
name     = ["rst_n"]
modes    = ["shift", "capture"]
input_ns = [0.0, 0.5]

# The tester's scan ports at the west edge take a fifth of the shift period.
[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func", "capture", "mbist"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# A neighbor's small repeater drives every input, and every output sees one
# repeater input beyond about 20 um of wire.
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ---------------------------------------------------------------- crossings

[[crossing]]
scheme = "synchroniser"
from   = ["rp_req"]
reason = "the register port has no clock, and its request enters clk through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["rp_write", "rp_addr", "rp_wdata"]
reason = "held by the requester from before rp_req rises until rp_ack, and read only in the cycle that the synchronized request selects"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "mbist"]
reason = "asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift", "capture"]
reason = "test mode takes the reset from the port through the bypass mux after the synchronizer, and the port is timed on clk"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "IEEE 1149.1 releases trst_n while tms holds the controller in Test-Logic-Reset, where every TAP register already holds its reset value"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.bist_start_level*"]
reason = "the TAP's BIST start level enters clk through the two-flop start synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["bist_done"]
reason = "the registered AND of every controller's done bit enters tck through the TAP's two-flop done synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.fail*", "u_cluster*.bist_fail"]
reason = "the fail bits of every controller stop changing before done rises, and the TAP captures them only while its synchronized done is high"

# ---------------------------------------------------------------- scan

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the top and a partition"

[[inserted]]
hold   = { scan_en = 0, "u_cluster*/scan_in" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement, through the partitions' scan_in pins, which synthesis ties low and each partition reads only while scan_en is high"

# ---------------------------------------------------------------- goals

# release 3.0 targets: power at the sustained workload, 155.08 mW in release 2.0
# The top alone, its own cells and SRAMs, takes about 86 mW and the four
# partition copies about 66 to 69 mW, so no full count falls under 120 mW.
# The top counts the copies only where it finds the partition's sign-off
# report, and the lower bound fails a run that read the top alone.
[[goal]]
figure = "power_mw"
min    = 120
max    = 151.1

# release 3.0 targets: standard-cell area, 6,438 um2 in release 2.0
[[goal]]
figure = "cell_area_um2"
max    = 5800

# release 3.0 targets: setup slack, the worst of every mode and corner
[[goal]]
figure = "setup_slack_ns"
min    = 0.005

# release 3.0 targets: hold slack, the worst of every mode and corner
[[goal]]
figure = "hold_slack_ns"
min    = 0.005

# ---------------------------------------------------------------- generated files

# The bump feed points are written by the power grid stage and committed, so
# that the configuration reads without a build.
[[rebuilt]]
committed = "signoff/winslow_iq.power.toml"
built     = "build/winslow_iq/reports/power_sources.toml"
