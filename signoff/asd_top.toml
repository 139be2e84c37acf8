# ----------------------------------------------------------------------------
# asd_top.toml -- sign-off of the assembled decoder top
# ----------------------------------------------------------------------------

include = ["signoff/asd_top.limits.toml", "signoff/asd_top.common.toml"]
design  = "design.json"

[files]
synth = "build/asd_top/synth/synth.v"
def   = "build/asd_top/final.def"
gds   = "build/asd_top/final.gds"

# ============================================================================
# Released footprint
# ============================================================================
# The top keeps the die, rows and pins of its released layout, written into
# flow/asd_top/footprint.def, so that it drops into the parent's placement
# unchanged. Cells, wires and the tree are this layout's.
[frozen]
start  = "flow/asd_top/footprint.def"
keep   = ["ports", "pins", "pin_order", "outline"]
