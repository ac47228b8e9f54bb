# -----------------------------------------------------------------------------
# wiq_cluster.toml  Sign-off configuration of the cluster partition
# -----------------------------------------------------------------------------

include = "signoff/wiq_cluster.limits.toml"
design  = "designs/wiq_cluster.json"

[files]
synth = "build/wiq_cluster/synth/wiq_cluster.v"
def   = "build/wiq_cluster/final.def"
gds   = "build/wiq_cluster/final.gds"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/wiq_cluster/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wiq_cluster/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/wiq_cluster/capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/wiq_cluster/mbist.sdc"]

# ---------------------------------------------------------------- macros

# The kit's register file models have other ports, so the project's own stand
# in. The queue's register file is simulated with the rest of the top, which
# is the partition's testbench.
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

# ---------------------------------------------------------------- scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# ---------------------------------------------------------------- port budgets

# Derived in the specification's section on partition port budgets, for the
# wrap-around link into u_cluster0, the worst of the four placements.
[[timing.port]]
name      = ["iss_valid", "iss_uop"]
output_ns = [0.0, 0.52]

# The group bus is budgeted from flat timing of all four copies, in the
# specification's section on partition port budgets.
[[timing.port]]
name     = ["grp_valid"]
input_ns = [0.03, 0.69]

[[timing.port]]
name     = ["grp_take"]
input_ns = [0.03, 0.53]

[[timing.port]]
name     = ["grp_slot_valid"]
input_ns = [0.03, 0.71]

[[timing.port]]
name     = ["grp_uop"]
input_ns = [0.03, 0.8]

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.8]
output_ns = [0.0, 0.7]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ---------------------------------------------------------------- goals

# The partition is tested through the top's bench, whose figures it shares.
[[goal]]
figure = "bench_uops_per_cycle"
min    = 6.0

[[goal]]
figure = "bench_bist_cycles"
max    = 2000

# release 3.0 targets: power at the sustained workload, 17.16 mW in release 2.0
[[goal]]
figure = "power_mw"
max    = 16.5

# release 3.0 targets: standard-cell area, 4,114 um2 in release 2.0
[[goal]]
figure = "cell_area_um2"
max    = 3950

# release 3.0 targets: setup slack, the worst of every mode and corner
[[goal]]
figure = "setup_slack_ns"
min    = 0.005

# release 3.0 targets: hold slack, the worst of every mode and corner
[[goal]]
figure = "hold_slack_ns"
min    = 0.005
