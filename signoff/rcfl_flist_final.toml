# ==============================================================================
# rcfl_flist_final.toml: sign-off of the free-list partition, final revision
# ==============================================================================

include = "signoff/rcfl_flist.limits.toml"
design  = "designs/rcfl_flist_final.json"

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
name  = "fakeram_256x128"
model = ["build/final/models/fakeram_256x128.v"]

# The bench tests the partition inside the top, so it needs the model of
# the count banks' memory too.
[[macro]]
name  = "fakeregfile_128x64"
model = ["build/final/models/fakeregfile_128x64.v"]
