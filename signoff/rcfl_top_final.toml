# ==============================================================================
# rcfl_top_final.toml: sign-off of the top level, final revision
# ==============================================================================

include = "signoff/rcfl_top.limits.toml"
design  = "designs/rcfl_top_final.json"

# ------------------------------------------------------------------------------
# Layout of the final revision
# ------------------------------------------------------------------------------

# The final revision's [files], [[mode]], [frozen] table against the base
# revision's routed database, and its own targets come with its layout. Until
# then this configuration serves the function checks (lock, design, bench) on
# the patched copy that make final-tree writes.

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["build/final/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["build/final/models/fakeram_256x128.v"]
