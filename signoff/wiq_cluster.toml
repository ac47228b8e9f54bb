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
