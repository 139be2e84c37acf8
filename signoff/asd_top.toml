# ----------------------------------------------------------------------------
# asd_top.toml -- sign-off of the assembled decoder top
# ----------------------------------------------------------------------------

include = ["signoff/asd_top.limits.toml", "signoff/asd_top.common.toml"]
design  = "design.json"

[files]
synth = "build/asd_top/synth/synth.v"
def   = "build/asd_top/final.def"
gds   = "build/asd_top/final.gds"
