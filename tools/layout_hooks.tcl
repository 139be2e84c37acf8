# ----------------------------------------------------------------------------
# layout_hooks.tcl -- laypnr settings of the top's layout stages
# ----------------------------------------------------------------------------

# Crosstalk cures off
# laypnr's repair buffers nets over and into hardened blocks against
# crosstalk, which no limit of the specification asks for. At the top's
# global route it found 9,526 such nets (RSZ-9972), inserted 37,274 buffers
# and left the worst setup slack at -2,690 ps. The setting is kept in the
# database, so it holds for every later stage.
set_signoff_parts -noise_cures 0
