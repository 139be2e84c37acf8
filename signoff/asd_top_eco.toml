# ----------------------------------------------------------------------------
# asd_top_eco.toml -- sign-off of release 1.3, the reset stretch ECO
# ----------------------------------------------------------------------------

# Its files are built at commit 2ddf3a3 by mk/eco.mk, which later commits
# no longer include.

include = ["signoff/asd_top.limits.toml", "signoff/asd_top.common.toml"]
design  = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/synth.v"
def   = "build/eco/asd_top/final.def"
gds   = "build/eco/asd_top/final.gds"

# ============================================================================
# Frozen layout
# ============================================================================
# Release 1.2's routed top is the start, read from its DEF because the
# checker's database reader is older than the layout's. The stretch gate
# is the one added cell. It sits in sites that three fillers held, adds no
# clock sink and moves no start cell, so nothing needs an exception.
[frozen]
start  = "build/asd_top/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# ============================================================================
# ECO targets
# ============================================================================
# One added cell, the die of release 1.2, and setup and hold slack at most
# 5 ps below release 1.2's signed-off 86.1 ps and 13.1 ps.
[[goal]]
figure = "cells_added"
max    = 1

[[goal]]
figure = "die_area_um2"
min    = 52488
max    = 52488

[[goal]]
figure = "setup_slack_ns"
min    = 0.0811

[[goal]]
figure = "hold_slack_ns"
min    = 0.00814
