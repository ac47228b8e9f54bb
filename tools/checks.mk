# -----------------------------------------------------------------------------
# checks.mk  Tool options of the project's own checks
# -----------------------------------------------------------------------------

# The four-state runs start every register unknown, so that a register that
# reset leaves alone shows at the outputs.
XCHECK_OPTIONS = --seed 1

# The BIST run on the netlists starts from unknown registers too.
BIST_OPTIONS   = --seed 1

# The fail-bit runs go six at once, so each also builds on one thread.
FAIL_BITS_OPTIONS = --build-threads 1

# The TAP's mutant runs go four at once, so each also builds on one thread.
TAP_MUTANT_OPTIONS = --build-threads 1
