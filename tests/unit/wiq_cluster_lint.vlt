// -----------------------------------------------------------------------------
// wiq_cluster_lint.vlt  Lint waivers of the partition
// -----------------------------------------------------------------------------

`verilator_config

// The shared package also holds the top level's sizes, which the partition never reads
lint_off -rule UNUSEDPARAM -file "*wiq_pkg.sv"
