# ----------------------------------------------------------------------------
# asd_top_900.toml -- sign-off of the decoder top, 900 MHz grade
# ----------------------------------------------------------------------------

include = "signoff/asd_top_900.limits.toml"
design  = "design.json"

[files]
synth = "build/g900/asd_top/synth/synth.v"
def   = "build/g900/asd_top/final.def"
gds   = "build/g900/asd_top/final.gds"

# ============================================================================
# Released footprint
# ============================================================================
# The grade keeps the die, rows and pins of the released top, written into
# flow/asd_top/footprint.def, so that it drops into the parent's placement
# unchanged. Cells, wires and the tree are the grade's.
[frozen]
start  = "flow/asd_top/footprint.def"
keep   = ["ports", "pins", "pin_order", "outline"]

# ============================================================================
# Hardened partitions
# ============================================================================
[[macro]]
name   = "asd_bank"
lef    = "build/g900/asd_bank/asd_bank.lef"
gds    = "build/g900/asd_bank/final.gds"
report = "build/signoff/asd_bank_900/report.json"
lib    = { slow = "build/g900/asd_bank/asd_bank_ss.lib", typical = "build/g900/asd_bank/asd_bank_tt.lib", fast = "build/g900/asd_bank/asd_bank_ff.lib" }

[[macro]]
name   = "asd_factor"
lef    = "build/g900/asd_factor/asd_factor.lef"
gds    = "build/g900/asd_factor/final.gds"
report = "build/signoff/asd_factor_900/report.json"
lib    = { slow = "build/g900/asd_factor/asd_factor_ss.lib", typical = "build/g900/asd_factor/asd_factor_tt.lib", fast = "build/g900/asd_factor/asd_factor_ff.lib" }

# ============================================================================
# Memories, here and inside the partitions
# ============================================================================
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["build/g900/constraints/asd_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/g900/constraints/asd_top.shift.sdc"]

# ============================================================================
# Clock domain crossings
# ============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous resets at the ports, each into asd_sync in its own domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and both resets are held inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_cdc.request_q*", "u_config_cdc.ack_q*", "u_apb_regs.request_q*", "u_counters.snapshot_ack*", "core_in_reset_q*", "u_config_cdc.config_valid"]
reason = "request and acknowledge of the configuration and counter handshakes, the core-in-reset flag, and the core's flag that it holds a configuration"

[[crossing]]
scheme = "qualified"
from   = ["u_config_cdc.hold_q*", "u_counters.snapshot_data*"]
reason = "held data, taken only after its request or acknowledge has passed a synchronizer"

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "u_bank*/scan_in*" = 0, "u_factor/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after placement, and the stitching rewires the partitions' scan_in pins, which only reach scan inputs deselected by scan_en = 0; the RTL ties scan_out low"

# ============================================================================
# Structure
# ============================================================================
# CONFIG holds bits 7:0, 9:8 and 12, and ignores the other bits of a write.
[[allow]]
what   = "unread_input"
names  = [
          "pwdata[10]", "pwdata[11]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]",
          "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]",
          "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "write data bits outside the CONFIG fields, ignored on write as the interface specifies"

# ============================================================================
# Power
# ============================================================================
# The top is fed from its bump array, along the M9 straps where they lie
# under a pad, rather than over the whole of its straps.

# -- power sources, generated by scripts/bump_sources.py; not to be edited --
[power]
sources.VDD = [
    ["M9", 17.28, 12.00],
    ["M9", 17.28, 14.00],
    ["M9", 17.28, 16.00],
    ["M9", 17.28, 18.00],
    ["M9", 17.28, 20.00],
    ["M9", 17.28, 22.00],
    ["M9", 17.28, 24.00],
    ["M9", 17.28, 26.00],
    ["M9", 17.28, 28.00],
    ["M9", 17.28, 52.00],
    ["M9", 17.28, 54.00],
    ["M9", 17.28, 56.00],
    ["M9", 17.28, 58.00],
    ["M9", 17.28, 60.00],
    ["M9", 17.28, 62.00],
    ["M9", 17.28, 64.00],
    ["M9", 17.28, 66.00],
    ["M9", 17.28, 68.00],
    ["M9", 17.28, 92.00],
    ["M9", 17.28, 94.00],
    ["M9", 17.28, 96.00],
    ["M9", 17.28, 98.00],
    ["M9", 17.28, 100.00],
    ["M9", 17.28, 102.00],
    ["M9", 17.28, 104.00],
    ["M9", 17.28, 106.00],
    ["M9", 17.28, 108.00],
    ["M9", 17.28, 132.00],
    ["M9", 17.28, 134.00],
    ["M9", 17.28, 136.00],
    ["M9", 17.28, 138.00],
    ["M9", 17.28, 140.00],
    ["M9", 17.28, 142.00],
    ["M9", 17.28, 144.00],
    ["M9", 17.28, 146.00],
    ["M9", 17.28, 148.00],
    ["M9", 27.28, 12.00],
    ["M9", 27.28, 14.00],
    ["M9", 27.28, 16.00],
    ["M9", 27.28, 18.00],
    ["M9", 27.28, 20.00],
    ["M9", 27.28, 22.00],
    ["M9", 27.28, 24.00],
    ["M9", 27.28, 26.00],
    ["M9", 27.28, 28.00],
    ["M9", 27.28, 52.00],
    ["M9", 27.28, 54.00],
    ["M9", 27.28, 56.00],
    ["M9", 27.28, 58.00],
    ["M9", 27.28, 60.00],
    ["M9", 27.28, 62.00],
    ["M9", 27.28, 64.00],
    ["M9", 27.28, 66.00],
    ["M9", 27.28, 68.00],
    ["M9", 27.28, 92.00],
    ["M9", 27.28, 94.00],
    ["M9", 27.28, 96.00],
    ["M9", 27.28, 98.00],
    ["M9", 27.28, 100.00],
    ["M9", 27.28, 102.00],
    ["M9", 27.28, 104.00],
    ["M9", 27.28, 106.00],
    ["M9", 27.28, 108.00],
    ["M9", 27.28, 132.00],
    ["M9", 27.28, 134.00],
    ["M9", 27.28, 136.00],
    ["M9", 27.28, 138.00],
    ["M9", 27.28, 140.00],
    ["M9", 27.28, 142.00],
    ["M9", 27.28, 144.00],
    ["M9", 27.28, 146.00],
    ["M9", 27.28, 148.00],
    ["M9", 57.28, 12.00],
    ["M9", 57.28, 14.00],
    ["M9", 57.28, 16.00],
    ["M9", 57.28, 18.00],
    ["M9", 57.28, 20.00],
    ["M9", 57.28, 22.00],
    ["M9", 57.28, 24.00],
    ["M9", 57.28, 26.00],
    ["M9", 57.28, 28.00],
    ["M9", 57.28, 52.00],
    ["M9", 57.28, 54.00],
    ["M9", 57.28, 56.00],
    ["M9", 57.28, 58.00],
    ["M9", 57.28, 60.00],
    ["M9", 57.28, 62.00],
    ["M9", 57.28, 64.00],
    ["M9", 57.28, 66.00],
    ["M9", 57.28, 68.00],
    ["M9", 57.28, 92.00],
    ["M9", 57.28, 94.00],
    ["M9", 57.28, 96.00],
    ["M9", 57.28, 98.00],
    ["M9", 57.28, 100.00],
    ["M9", 57.28, 102.00],
    ["M9", 57.28, 104.00],
    ["M9", 57.28, 106.00],
    ["M9", 57.28, 108.00],
    ["M9", 57.28, 132.00],
    ["M9", 57.28, 134.00],
    ["M9", 57.28, 136.00],
    ["M9", 57.28, 138.00],
    ["M9", 57.28, 140.00],
    ["M9", 57.28, 142.00],
    ["M9", 57.28, 144.00],
    ["M9", 57.28, 146.00],
    ["M9", 57.28, 148.00],
    ["M9", 67.28, 12.00],
    ["M9", 67.28, 14.00],
    ["M9", 67.28, 16.00],
    ["M9", 67.28, 18.00],
    ["M9", 67.28, 20.00],
    ["M9", 67.28, 22.00],
    ["M9", 67.28, 24.00],
    ["M9", 67.28, 26.00],
    ["M9", 67.28, 28.00],
    ["M9", 67.28, 52.00],
    ["M9", 67.28, 54.00],
    ["M9", 67.28, 56.00],
    ["M9", 67.28, 58.00],
    ["M9", 67.28, 60.00],
    ["M9", 67.28, 62.00],
    ["M9", 67.28, 64.00],
    ["M9", 67.28, 66.00],
    ["M9", 67.28, 68.00],
    ["M9", 67.28, 92.00],
    ["M9", 67.28, 94.00],
    ["M9", 67.28, 96.00],
    ["M9", 67.28, 98.00],
    ["M9", 67.28, 100.00],
    ["M9", 67.28, 102.00],
    ["M9", 67.28, 104.00],
    ["M9", 67.28, 106.00],
    ["M9", 67.28, 108.00],
    ["M9", 67.28, 132.00],
    ["M9", 67.28, 134.00],
    ["M9", 67.28, 136.00],
    ["M9", 67.28, 138.00],
    ["M9", 67.28, 140.00],
    ["M9", 67.28, 142.00],
    ["M9", 67.28, 144.00],
    ["M9", 67.28, 146.00],
    ["M9", 67.28, 148.00],
    ["M9", 97.28, 12.00],
    ["M9", 97.28, 14.00],
    ["M9", 97.28, 16.00],
    ["M9", 97.28, 18.00],
    ["M9", 97.28, 20.00],
    ["M9", 97.28, 22.00],
    ["M9", 97.28, 24.00],
    ["M9", 97.28, 26.00],
    ["M9", 97.28, 28.00],
    ["M9", 97.28, 52.00],
    ["M9", 97.28, 54.00],
    ["M9", 97.28, 56.00],
    ["M9", 97.28, 58.00],
    ["M9", 97.28, 60.00],
    ["M9", 97.28, 62.00],
    ["M9", 97.28, 64.00],
    ["M9", 97.28, 66.00],
    ["M9", 97.28, 68.00],
    ["M9", 97.28, 92.00],
    ["M9", 97.28, 94.00],
    ["M9", 97.28, 96.00],
    ["M9", 97.28, 98.00],
    ["M9", 97.28, 100.00],
    ["M9", 97.28, 102.00],
    ["M9", 97.28, 104.00],
    ["M9", 97.28, 106.00],
    ["M9", 97.28, 108.00],
    ["M9", 97.28, 132.00],
    ["M9", 97.28, 134.00],
    ["M9", 97.28, 136.00],
    ["M9", 97.28, 138.00],
    ["M9", 97.28, 140.00],
    ["M9", 97.28, 142.00],
    ["M9", 97.28, 144.00],
    ["M9", 97.28, 146.00],
    ["M9", 97.28, 148.00],
    ["M9", 107.28, 12.00],
    ["M9", 107.28, 14.00],
    ["M9", 107.28, 16.00],
    ["M9", 107.28, 18.00],
    ["M9", 107.28, 20.00],
    ["M9", 107.28, 22.00],
    ["M9", 107.28, 24.00],
    ["M9", 107.28, 26.00],
    ["M9", 107.28, 28.00],
    ["M9", 107.28, 52.00],
    ["M9", 107.28, 54.00],
    ["M9", 107.28, 56.00],
    ["M9", 107.28, 58.00],
    ["M9", 107.28, 60.00],
    ["M9", 107.28, 62.00],
    ["M9", 107.28, 64.00],
    ["M9", 107.28, 66.00],
    ["M9", 107.28, 68.00],
    ["M9", 107.28, 92.00],
    ["M9", 107.28, 94.00],
    ["M9", 107.28, 96.00],
    ["M9", 107.28, 98.00],
    ["M9", 107.28, 100.00],
    ["M9", 107.28, 102.00],
    ["M9", 107.28, 104.00],
    ["M9", 107.28, 106.00],
    ["M9", 107.28, 108.00],
    ["M9", 107.28, 132.00],
    ["M9", 107.28, 134.00],
    ["M9", 107.28, 136.00],
    ["M9", 107.28, 138.00],
    ["M9", 107.28, 140.00],
    ["M9", 107.28, 142.00],
    ["M9", 107.28, 144.00],
    ["M9", 107.28, 146.00],
    ["M9", 107.28, 148.00],
    ["M9", 137.28, 12.00],
    ["M9", 137.28, 14.00],
    ["M9", 137.28, 16.00],
    ["M9", 137.28, 18.00],
    ["M9", 137.28, 20.00],
    ["M9", 137.28, 22.00],
    ["M9", 137.28, 24.00],
    ["M9", 137.28, 26.00],
    ["M9", 137.28, 28.00],
    ["M9", 137.28, 52.00],
    ["M9", 137.28, 54.00],
    ["M9", 137.28, 56.00],
    ["M9", 137.28, 58.00],
    ["M9", 137.28, 60.00],
    ["M9", 137.28, 62.00],
    ["M9", 137.28, 64.00],
    ["M9", 137.28, 66.00],
    ["M9", 137.28, 68.00],
    ["M9", 137.28, 92.00],
    ["M9", 137.28, 94.00],
    ["M9", 137.28, 96.00],
    ["M9", 137.28, 98.00],
    ["M9", 137.28, 100.00],
    ["M9", 137.28, 102.00],
    ["M9", 137.28, 104.00],
    ["M9", 137.28, 106.00],
    ["M9", 137.28, 108.00],
    ["M9", 137.28, 132.00],
    ["M9", 137.28, 134.00],
    ["M9", 137.28, 136.00],
    ["M9", 137.28, 138.00],
    ["M9", 137.28, 140.00],
    ["M9", 137.28, 142.00],
    ["M9", 137.28, 144.00],
    ["M9", 137.28, 146.00],
    ["M9", 137.28, 148.00],
    ["M9", 147.28, 12.00],
    ["M9", 147.28, 14.00],
    ["M9", 147.28, 16.00],
    ["M9", 147.28, 18.00],
    ["M9", 147.28, 20.00],
    ["M9", 147.28, 22.00],
    ["M9", 147.28, 24.00],
    ["M9", 147.28, 26.00],
    ["M9", 147.28, 28.00],
    ["M9", 147.28, 52.00],
    ["M9", 147.28, 54.00],
    ["M9", 147.28, 56.00],
    ["M9", 147.28, 58.00],
    ["M9", 147.28, 60.00],
    ["M9", 147.28, 62.00],
    ["M9", 147.28, 64.00],
    ["M9", 147.28, 66.00],
    ["M9", 147.28, 68.00],
    ["M9", 147.28, 92.00],
    ["M9", 147.28, 94.00],
    ["M9", 147.28, 96.00],
    ["M9", 147.28, 98.00],
    ["M9", 147.28, 100.00],
    ["M9", 147.28, 102.00],
    ["M9", 147.28, 104.00],
    ["M9", 147.28, 106.00],
    ["M9", 147.28, 108.00],
    ["M9", 147.28, 132.00],
    ["M9", 147.28, 134.00],
    ["M9", 147.28, 136.00],
    ["M9", 147.28, 138.00],
    ["M9", 147.28, 140.00],
    ["M9", 147.28, 142.00],
    ["M9", 147.28, 144.00],
    ["M9", 147.28, 146.00],
    ["M9", 147.28, 148.00],
    ["M9", 177.28, 12.00],
    ["M9", 177.28, 14.00],
    ["M9", 177.28, 16.00],
    ["M9", 177.28, 18.00],
    ["M9", 177.28, 20.00],
    ["M9", 177.28, 22.00],
    ["M9", 177.28, 24.00],
    ["M9", 177.28, 26.00],
    ["M9", 177.28, 28.00],
    ["M9", 177.28, 52.00],
    ["M9", 177.28, 54.00],
    ["M9", 177.28, 56.00],
    ["M9", 177.28, 58.00],
    ["M9", 177.28, 60.00],
    ["M9", 177.28, 62.00],
    ["M9", 177.28, 64.00],
    ["M9", 177.28, 66.00],
    ["M9", 177.28, 68.00],
    ["M9", 177.28, 92.00],
    ["M9", 177.28, 94.00],
    ["M9", 177.28, 96.00],
    ["M9", 177.28, 98.00],
    ["M9", 177.28, 100.00],
    ["M9", 177.28, 102.00],
    ["M9", 177.28, 104.00],
    ["M9", 177.28, 106.00],
    ["M9", 177.28, 108.00],
    ["M9", 177.28, 132.00],
    ["M9", 177.28, 134.00],
    ["M9", 177.28, 136.00],
    ["M9", 177.28, 138.00],
    ["M9", 177.28, 140.00],
    ["M9", 177.28, 142.00],
    ["M9", 177.28, 144.00],
    ["M9", 177.28, 146.00],
    ["M9", 177.28, 148.00],
    ["M9", 187.28, 12.00],
    ["M9", 187.28, 14.00],
    ["M9", 187.28, 16.00],
    ["M9", 187.28, 18.00],
    ["M9", 187.28, 20.00],
    ["M9", 187.28, 22.00],
    ["M9", 187.28, 24.00],
    ["M9", 187.28, 26.00],
    ["M9", 187.28, 28.00],
    ["M9", 187.28, 52.00],
    ["M9", 187.28, 54.00],
    ["M9", 187.28, 56.00],
    ["M9", 187.28, 58.00],
    ["M9", 187.28, 60.00],
    ["M9", 187.28, 62.00],
    ["M9", 187.28, 64.00],
    ["M9", 187.28, 66.00],
    ["M9", 187.28, 68.00],
    ["M9", 187.28, 92.00],
    ["M9", 187.28, 94.00],
    ["M9", 187.28, 96.00],
    ["M9", 187.28, 98.00],
    ["M9", 187.28, 100.00],
    ["M9", 187.28, 102.00],
    ["M9", 187.28, 104.00],
    ["M9", 187.28, 106.00],
    ["M9", 187.28, 108.00],
    ["M9", 187.28, 132.00],
    ["M9", 187.28, 134.00],
    ["M9", 187.28, 136.00],
    ["M9", 187.28, 138.00],
    ["M9", 187.28, 140.00],
    ["M9", 187.28, 142.00],
    ["M9", 187.28, 144.00],
    ["M9", 187.28, 146.00],
    ["M9", 187.28, 148.00],
    ["M9", 217.28, 12.00],
    ["M9", 217.28, 14.00],
    ["M9", 217.28, 16.00],
    ["M9", 217.28, 18.00],
    ["M9", 217.28, 20.00],
    ["M9", 217.28, 22.00],
    ["M9", 217.28, 24.00],
    ["M9", 217.28, 26.00],
    ["M9", 217.28, 28.00],
    ["M9", 217.28, 52.00],
    ["M9", 217.28, 54.00],
    ["M9", 217.28, 56.00],
    ["M9", 217.28, 58.00],
    ["M9", 217.28, 60.00],
    ["M9", 217.28, 62.00],
    ["M9", 217.28, 64.00],
    ["M9", 217.28, 66.00],
    ["M9", 217.28, 68.00],
    ["M9", 217.28, 92.00],
    ["M9", 217.28, 94.00],
    ["M9", 217.28, 96.00],
    ["M9", 217.28, 98.00],
    ["M9", 217.28, 100.00],
    ["M9", 217.28, 102.00],
    ["M9", 217.28, 104.00],
    ["M9", 217.28, 106.00],
    ["M9", 217.28, 108.00],
    ["M9", 217.28, 132.00],
    ["M9", 217.28, 134.00],
    ["M9", 217.28, 136.00],
    ["M9", 217.28, 138.00],
    ["M9", 217.28, 140.00],
    ["M9", 217.28, 142.00],
    ["M9", 217.28, 144.00],
    ["M9", 217.28, 146.00],
    ["M9", 217.28, 148.00],
    ["M9", 227.28, 12.00],
    ["M9", 227.28, 14.00],
    ["M9", 227.28, 16.00],
    ["M9", 227.28, 18.00],
    ["M9", 227.28, 20.00],
    ["M9", 227.28, 22.00],
    ["M9", 227.28, 24.00],
    ["M9", 227.28, 26.00],
    ["M9", 227.28, 28.00],
    ["M9", 227.28, 52.00],
    ["M9", 227.28, 54.00],
    ["M9", 227.28, 56.00],
    ["M9", 227.28, 58.00],
    ["M9", 227.28, 60.00],
    ["M9", 227.28, 62.00],
    ["M9", 227.28, 64.00],
    ["M9", 227.28, 66.00],
    ["M9", 227.28, 68.00],
    ["M9", 227.28, 92.00],
    ["M9", 227.28, 94.00],
    ["M9", 227.28, 96.00],
    ["M9", 227.28, 98.00],
    ["M9", 227.28, 100.00],
    ["M9", 227.28, 102.00],
    ["M9", 227.28, 104.00],
    ["M9", 227.28, 106.00],
    ["M9", 227.28, 108.00],
    ["M9", 227.28, 132.00],
    ["M9", 227.28, 134.00],
    ["M9", 227.28, 136.00],
    ["M9", 227.28, 138.00],
    ["M9", 227.28, 140.00],
    ["M9", 227.28, 142.00],
    ["M9", 227.28, 144.00],
    ["M9", 227.28, 146.00],
    ["M9", 227.28, 148.00],
    ["M9", 257.28, 12.00],
    ["M9", 257.28, 14.00],
    ["M9", 257.28, 16.00],
    ["M9", 257.28, 18.00],
    ["M9", 257.28, 20.00],
    ["M9", 257.28, 22.00],
    ["M9", 257.28, 24.00],
    ["M9", 257.28, 26.00],
    ["M9", 257.28, 28.00],
    ["M9", 257.28, 52.00],
    ["M9", 257.28, 54.00],
    ["M9", 257.28, 56.00],
    ["M9", 257.28, 58.00],
    ["M9", 257.28, 60.00],
    ["M9", 257.28, 62.00],
    ["M9", 257.28, 64.00],
    ["M9", 257.28, 66.00],
    ["M9", 257.28, 68.00],
    ["M9", 257.28, 92.00],
    ["M9", 257.28, 94.00],
    ["M9", 257.28, 96.00],
    ["M9", 257.28, 98.00],
    ["M9", 257.28, 100.00],
    ["M9", 257.28, 102.00],
    ["M9", 257.28, 104.00],
    ["M9", 257.28, 106.00],
    ["M9", 257.28, 108.00],
    ["M9", 257.28, 132.00],
    ["M9", 257.28, 134.00],
    ["M9", 257.28, 136.00],
    ["M9", 257.28, 138.00],
    ["M9", 257.28, 140.00],
    ["M9", 257.28, 142.00],
    ["M9", 257.28, 144.00],
    ["M9", 257.28, 146.00],
    ["M9", 257.28, 148.00],
    ["M9", 267.28, 12.00],
    ["M9", 267.28, 14.00],
    ["M9", 267.28, 16.00],
    ["M9", 267.28, 18.00],
    ["M9", 267.28, 20.00],
    ["M9", 267.28, 22.00],
    ["M9", 267.28, 24.00],
    ["M9", 267.28, 26.00],
    ["M9", 267.28, 28.00],
    ["M9", 267.28, 52.00],
    ["M9", 267.28, 54.00],
    ["M9", 267.28, 56.00],
    ["M9", 267.28, 58.00],
    ["M9", 267.28, 60.00],
    ["M9", 267.28, 62.00],
    ["M9", 267.28, 64.00],
    ["M9", 267.28, 66.00],
    ["M9", 267.28, 68.00],
    ["M9", 267.28, 92.00],
    ["M9", 267.28, 94.00],
    ["M9", 267.28, 96.00],
    ["M9", 267.28, 98.00],
    ["M9", 267.28, 100.00],
    ["M9", 267.28, 102.00],
    ["M9", 267.28, 104.00],
    ["M9", 267.28, 106.00],
    ["M9", 267.28, 108.00],
    ["M9", 267.28, 132.00],
    ["M9", 267.28, 134.00],
    ["M9", 267.28, 136.00],
    ["M9", 267.28, 138.00],
    ["M9", 267.28, 140.00],
    ["M9", 267.28, 142.00],
    ["M9", 267.28, 144.00],
    ["M9", 267.28, 146.00],
    ["M9", 267.28, 148.00],
    ["M9", 297.28, 12.00],
    ["M9", 297.28, 14.00],
    ["M9", 297.28, 16.00],
    ["M9", 297.28, 18.00],
    ["M9", 297.28, 20.00],
    ["M9", 297.28, 22.00],
    ["M9", 297.28, 24.00],
    ["M9", 297.28, 26.00],
    ["M9", 297.28, 28.00],
    ["M9", 297.28, 52.00],
    ["M9", 297.28, 54.00],
    ["M9", 297.28, 56.00],
    ["M9", 297.28, 58.00],
    ["M9", 297.28, 60.00],
    ["M9", 297.28, 62.00],
    ["M9", 297.28, 64.00],
    ["M9", 297.28, 66.00],
    ["M9", 297.28, 68.00],
    ["M9", 297.28, 92.00],
    ["M9", 297.28, 94.00],
    ["M9", 297.28, 96.00],
    ["M9", 297.28, 98.00],
    ["M9", 297.28, 100.00],
    ["M9", 297.28, 102.00],
    ["M9", 297.28, 104.00],
    ["M9", 297.28, 106.00],
    ["M9", 297.28, 108.00],
    ["M9", 297.28, 132.00],
    ["M9", 297.28, 134.00],
    ["M9", 297.28, 136.00],
    ["M9", 297.28, 138.00],
    ["M9", 297.28, 140.00],
    ["M9", 297.28, 142.00],
    ["M9", 297.28, 144.00],
    ["M9", 297.28, 146.00],
    ["M9", 297.28, 148.00],
    ["M9", 307.28, 12.00],
    ["M9", 307.28, 14.00],
    ["M9", 307.28, 16.00],
    ["M9", 307.28, 18.00],
    ["M9", 307.28, 20.00],
    ["M9", 307.28, 22.00],
    ["M9", 307.28, 24.00],
    ["M9", 307.28, 26.00],
    ["M9", 307.28, 28.00],
    ["M9", 307.28, 52.00],
    ["M9", 307.28, 54.00],
    ["M9", 307.28, 56.00],
    ["M9", 307.28, 58.00],
    ["M9", 307.28, 60.00],
    ["M9", 307.28, 62.00],
    ["M9", 307.28, 64.00],
    ["M9", 307.28, 66.00],
    ["M9", 307.28, 68.00],
    ["M9", 307.28, 92.00],
    ["M9", 307.28, 94.00],
    ["M9", 307.28, 96.00],
    ["M9", 307.28, 98.00],
    ["M9", 307.28, 100.00],
    ["M9", 307.28, 102.00],
    ["M9", 307.28, 104.00],
    ["M9", 307.28, 106.00],
    ["M9", 307.28, 108.00],
    ["M9", 307.28, 132.00],
    ["M9", 307.28, 134.00],
    ["M9", 307.28, 136.00],
    ["M9", 307.28, 138.00],
    ["M9", 307.28, 140.00],
    ["M9", 307.28, 142.00],
    ["M9", 307.28, 144.00],
    ["M9", 307.28, 146.00],
    ["M9", 307.28, 148.00],
]
sources.VSS = [
    ["M9", 34.08, 12.00],
    ["M9", 34.08, 14.00],
    ["M9", 34.08, 16.00],
    ["M9", 34.08, 18.00],
    ["M9", 34.08, 20.00],
    ["M9", 34.08, 22.00],
    ["M9", 34.08, 24.00],
    ["M9", 34.08, 26.00],
    ["M9", 34.08, 28.00],
    ["M9", 34.08, 52.00],
    ["M9", 34.08, 54.00],
    ["M9", 34.08, 56.00],
    ["M9", 34.08, 58.00],
    ["M9", 34.08, 60.00],
    ["M9", 34.08, 62.00],
    ["M9", 34.08, 64.00],
    ["M9", 34.08, 66.00],
    ["M9", 34.08, 68.00],
    ["M9", 34.08, 92.00],
    ["M9", 34.08, 94.00],
    ["M9", 34.08, 96.00],
    ["M9", 34.08, 98.00],
    ["M9", 34.08, 100.00],
    ["M9", 34.08, 102.00],
    ["M9", 34.08, 104.00],
    ["M9", 34.08, 106.00],
    ["M9", 34.08, 108.00],
    ["M9", 34.08, 132.00],
    ["M9", 34.08, 134.00],
    ["M9", 34.08, 136.00],
    ["M9", 34.08, 138.00],
    ["M9", 34.08, 140.00],
    ["M9", 34.08, 142.00],
    ["M9", 34.08, 144.00],
    ["M9", 34.08, 146.00],
    ["M9", 34.08, 148.00],
    ["M9", 44.08, 12.00],
    ["M9", 44.08, 14.00],
    ["M9", 44.08, 16.00],
    ["M9", 44.08, 18.00],
    ["M9", 44.08, 20.00],
    ["M9", 44.08, 22.00],
    ["M9", 44.08, 24.00],
    ["M9", 44.08, 26.00],
    ["M9", 44.08, 28.00],
    ["M9", 44.08, 52.00],
    ["M9", 44.08, 54.00],
    ["M9", 44.08, 56.00],
    ["M9", 44.08, 58.00],
    ["M9", 44.08, 60.00],
    ["M9", 44.08, 62.00],
    ["M9", 44.08, 64.00],
    ["M9", 44.08, 66.00],
    ["M9", 44.08, 68.00],
    ["M9", 44.08, 92.00],
    ["M9", 44.08, 94.00],
    ["M9", 44.08, 96.00],
    ["M9", 44.08, 98.00],
    ["M9", 44.08, 100.00],
    ["M9", 44.08, 102.00],
    ["M9", 44.08, 104.00],
    ["M9", 44.08, 106.00],
    ["M9", 44.08, 108.00],
    ["M9", 44.08, 132.00],
    ["M9", 44.08, 134.00],
    ["M9", 44.08, 136.00],
    ["M9", 44.08, 138.00],
    ["M9", 44.08, 140.00],
    ["M9", 44.08, 142.00],
    ["M9", 44.08, 144.00],
    ["M9", 44.08, 146.00],
    ["M9", 44.08, 148.00],
    ["M9", 74.08, 12.00],
    ["M9", 74.08, 14.00],
    ["M9", 74.08, 16.00],
    ["M9", 74.08, 18.00],
    ["M9", 74.08, 20.00],
    ["M9", 74.08, 22.00],
    ["M9", 74.08, 24.00],
    ["M9", 74.08, 26.00],
    ["M9", 74.08, 28.00],
    ["M9", 74.08, 52.00],
    ["M9", 74.08, 54.00],
    ["M9", 74.08, 56.00],
    ["M9", 74.08, 58.00],
    ["M9", 74.08, 60.00],
    ["M9", 74.08, 62.00],
    ["M9", 74.08, 64.00],
    ["M9", 74.08, 66.00],
    ["M9", 74.08, 68.00],
    ["M9", 74.08, 92.00],
    ["M9", 74.08, 94.00],
    ["M9", 74.08, 96.00],
    ["M9", 74.08, 98.00],
    ["M9", 74.08, 100.00],
    ["M9", 74.08, 102.00],
    ["M9", 74.08, 104.00],
    ["M9", 74.08, 106.00],
    ["M9", 74.08, 108.00],
    ["M9", 74.08, 132.00],
    ["M9", 74.08, 134.00],
    ["M9", 74.08, 136.00],
    ["M9", 74.08, 138.00],
    ["M9", 74.08, 140.00],
    ["M9", 74.08, 142.00],
    ["M9", 74.08, 144.00],
    ["M9", 74.08, 146.00],
    ["M9", 74.08, 148.00],
    ["M9", 84.08, 12.00],
    ["M9", 84.08, 14.00],
    ["M9", 84.08, 16.00],
    ["M9", 84.08, 18.00],
    ["M9", 84.08, 20.00],
    ["M9", 84.08, 22.00],
    ["M9", 84.08, 24.00],
    ["M9", 84.08, 26.00],
    ["M9", 84.08, 28.00],
    ["M9", 84.08, 52.00],
    ["M9", 84.08, 54.00],
    ["M9", 84.08, 56.00],
    ["M9", 84.08, 58.00],
    ["M9", 84.08, 60.00],
    ["M9", 84.08, 62.00],
    ["M9", 84.08, 64.00],
    ["M9", 84.08, 66.00],
    ["M9", 84.08, 68.00],
    ["M9", 84.08, 92.00],
    ["M9", 84.08, 94.00],
    ["M9", 84.08, 96.00],
    ["M9", 84.08, 98.00],
    ["M9", 84.08, 100.00],
    ["M9", 84.08, 102.00],
    ["M9", 84.08, 104.00],
    ["M9", 84.08, 106.00],
    ["M9", 84.08, 108.00],
    ["M9", 84.08, 132.00],
    ["M9", 84.08, 134.00],
    ["M9", 84.08, 136.00],
    ["M9", 84.08, 138.00],
    ["M9", 84.08, 140.00],
    ["M9", 84.08, 142.00],
    ["M9", 84.08, 144.00],
    ["M9", 84.08, 146.00],
    ["M9", 84.08, 148.00],
    ["M9", 114.08, 12.00],
    ["M9", 114.08, 14.00],
    ["M9", 114.08, 16.00],
    ["M9", 114.08, 18.00],
    ["M9", 114.08, 20.00],
    ["M9", 114.08, 22.00],
    ["M9", 114.08, 24.00],
    ["M9", 114.08, 26.00],
    ["M9", 114.08, 28.00],
    ["M9", 114.08, 52.00],
    ["M9", 114.08, 54.00],
    ["M9", 114.08, 56.00],
    ["M9", 114.08, 58.00],
    ["M9", 114.08, 60.00],
    ["M9", 114.08, 62.00],
    ["M9", 114.08, 64.00],
    ["M9", 114.08, 66.00],
    ["M9", 114.08, 68.00],
    ["M9", 114.08, 92.00],
    ["M9", 114.08, 94.00],
    ["M9", 114.08, 96.00],
    ["M9", 114.08, 98.00],
    ["M9", 114.08, 100.00],
    ["M9", 114.08, 102.00],
    ["M9", 114.08, 104.00],
    ["M9", 114.08, 106.00],
    ["M9", 114.08, 108.00],
    ["M9", 114.08, 132.00],
    ["M9", 114.08, 134.00],
    ["M9", 114.08, 136.00],
    ["M9", 114.08, 138.00],
    ["M9", 114.08, 140.00],
    ["M9", 114.08, 142.00],
    ["M9", 114.08, 144.00],
    ["M9", 114.08, 146.00],
    ["M9", 114.08, 148.00],
    ["M9", 124.08, 12.00],
    ["M9", 124.08, 14.00],
    ["M9", 124.08, 16.00],
    ["M9", 124.08, 18.00],
    ["M9", 124.08, 20.00],
    ["M9", 124.08, 22.00],
    ["M9", 124.08, 24.00],
    ["M9", 124.08, 26.00],
    ["M9", 124.08, 28.00],
    ["M9", 124.08, 52.00],
    ["M9", 124.08, 54.00],
    ["M9", 124.08, 56.00],
    ["M9", 124.08, 58.00],
    ["M9", 124.08, 60.00],
    ["M9", 124.08, 62.00],
    ["M9", 124.08, 64.00],
    ["M9", 124.08, 66.00],
    ["M9", 124.08, 68.00],
    ["M9", 124.08, 92.00],
    ["M9", 124.08, 94.00],
    ["M9", 124.08, 96.00],
    ["M9", 124.08, 98.00],
    ["M9", 124.08, 100.00],
    ["M9", 124.08, 102.00],
    ["M9", 124.08, 104.00],
    ["M9", 124.08, 106.00],
    ["M9", 124.08, 108.00],
    ["M9", 124.08, 132.00],
    ["M9", 124.08, 134.00],
    ["M9", 124.08, 136.00],
    ["M9", 124.08, 138.00],
    ["M9", 124.08, 140.00],
    ["M9", 124.08, 142.00],
    ["M9", 124.08, 144.00],
    ["M9", 124.08, 146.00],
    ["M9", 124.08, 148.00],
    ["M9", 154.08, 12.00],
    ["M9", 154.08, 14.00],
    ["M9", 154.08, 16.00],
    ["M9", 154.08, 18.00],
    ["M9", 154.08, 20.00],
    ["M9", 154.08, 22.00],
    ["M9", 154.08, 24.00],
    ["M9", 154.08, 26.00],
    ["M9", 154.08, 28.00],
    ["M9", 154.08, 52.00],
    ["M9", 154.08, 54.00],
    ["M9", 154.08, 56.00],
    ["M9", 154.08, 58.00],
    ["M9", 154.08, 60.00],
    ["M9", 154.08, 62.00],
    ["M9", 154.08, 64.00],
    ["M9", 154.08, 66.00],
    ["M9", 154.08, 68.00],
    ["M9", 154.08, 92.00],
    ["M9", 154.08, 94.00],
    ["M9", 154.08, 96.00],
    ["M9", 154.08, 98.00],
    ["M9", 154.08, 100.00],
    ["M9", 154.08, 102.00],
    ["M9", 154.08, 104.00],
    ["M9", 154.08, 106.00],
    ["M9", 154.08, 108.00],
    ["M9", 154.08, 132.00],
    ["M9", 154.08, 134.00],
    ["M9", 154.08, 136.00],
    ["M9", 154.08, 138.00],
    ["M9", 154.08, 140.00],
    ["M9", 154.08, 142.00],
    ["M9", 154.08, 144.00],
    ["M9", 154.08, 146.00],
    ["M9", 154.08, 148.00],
    ["M9", 164.08, 12.00],
    ["M9", 164.08, 14.00],
    ["M9", 164.08, 16.00],
    ["M9", 164.08, 18.00],
    ["M9", 164.08, 20.00],
    ["M9", 164.08, 22.00],
    ["M9", 164.08, 24.00],
    ["M9", 164.08, 26.00],
    ["M9", 164.08, 28.00],
    ["M9", 164.08, 52.00],
    ["M9", 164.08, 54.00],
    ["M9", 164.08, 56.00],
    ["M9", 164.08, 58.00],
    ["M9", 164.08, 60.00],
    ["M9", 164.08, 62.00],
    ["M9", 164.08, 64.00],
    ["M9", 164.08, 66.00],
    ["M9", 164.08, 68.00],
    ["M9", 164.08, 92.00],
    ["M9", 164.08, 94.00],
    ["M9", 164.08, 96.00],
    ["M9", 164.08, 98.00],
    ["M9", 164.08, 100.00],
    ["M9", 164.08, 102.00],
    ["M9", 164.08, 104.00],
    ["M9", 164.08, 106.00],
    ["M9", 164.08, 108.00],
    ["M9", 164.08, 132.00],
    ["M9", 164.08, 134.00],
    ["M9", 164.08, 136.00],
    ["M9", 164.08, 138.00],
    ["M9", 164.08, 140.00],
    ["M9", 164.08, 142.00],
    ["M9", 164.08, 144.00],
    ["M9", 164.08, 146.00],
    ["M9", 164.08, 148.00],
    ["M9", 194.08, 12.00],
    ["M9", 194.08, 14.00],
    ["M9", 194.08, 16.00],
    ["M9", 194.08, 18.00],
    ["M9", 194.08, 20.00],
    ["M9", 194.08, 22.00],
    ["M9", 194.08, 24.00],
    ["M9", 194.08, 26.00],
    ["M9", 194.08, 28.00],
    ["M9", 194.08, 52.00],
    ["M9", 194.08, 54.00],
    ["M9", 194.08, 56.00],
    ["M9", 194.08, 58.00],
    ["M9", 194.08, 60.00],
    ["M9", 194.08, 62.00],
    ["M9", 194.08, 64.00],
    ["M9", 194.08, 66.00],
    ["M9", 194.08, 68.00],
    ["M9", 194.08, 92.00],
    ["M9", 194.08, 94.00],
    ["M9", 194.08, 96.00],
    ["M9", 194.08, 98.00],
    ["M9", 194.08, 100.00],
    ["M9", 194.08, 102.00],
    ["M9", 194.08, 104.00],
    ["M9", 194.08, 106.00],
    ["M9", 194.08, 108.00],
    ["M9", 194.08, 132.00],
    ["M9", 194.08, 134.00],
    ["M9", 194.08, 136.00],
    ["M9", 194.08, 138.00],
    ["M9", 194.08, 140.00],
    ["M9", 194.08, 142.00],
    ["M9", 194.08, 144.00],
    ["M9", 194.08, 146.00],
    ["M9", 194.08, 148.00],
    ["M9", 204.08, 12.00],
    ["M9", 204.08, 14.00],
    ["M9", 204.08, 16.00],
    ["M9", 204.08, 18.00],
    ["M9", 204.08, 20.00],
    ["M9", 204.08, 22.00],
    ["M9", 204.08, 24.00],
    ["M9", 204.08, 26.00],
    ["M9", 204.08, 28.00],
    ["M9", 204.08, 52.00],
    ["M9", 204.08, 54.00],
    ["M9", 204.08, 56.00],
    ["M9", 204.08, 58.00],
    ["M9", 204.08, 60.00],
    ["M9", 204.08, 62.00],
    ["M9", 204.08, 64.00],
    ["M9", 204.08, 66.00],
    ["M9", 204.08, 68.00],
    ["M9", 204.08, 92.00],
    ["M9", 204.08, 94.00],
    ["M9", 204.08, 96.00],
    ["M9", 204.08, 98.00],
    ["M9", 204.08, 100.00],
    ["M9", 204.08, 102.00],
    ["M9", 204.08, 104.00],
    ["M9", 204.08, 106.00],
    ["M9", 204.08, 108.00],
    ["M9", 204.08, 132.00],
    ["M9", 204.08, 134.00],
    ["M9", 204.08, 136.00],
    ["M9", 204.08, 138.00],
    ["M9", 204.08, 140.00],
    ["M9", 204.08, 142.00],
    ["M9", 204.08, 144.00],
    ["M9", 204.08, 146.00],
    ["M9", 204.08, 148.00],
    ["M9", 234.08, 12.00],
    ["M9", 234.08, 14.00],
    ["M9", 234.08, 16.00],
    ["M9", 234.08, 18.00],
    ["M9", 234.08, 20.00],
    ["M9", 234.08, 22.00],
    ["M9", 234.08, 24.00],
    ["M9", 234.08, 26.00],
    ["M9", 234.08, 28.00],
    ["M9", 234.08, 52.00],
    ["M9", 234.08, 54.00],
    ["M9", 234.08, 56.00],
    ["M9", 234.08, 58.00],
    ["M9", 234.08, 60.00],
    ["M9", 234.08, 62.00],
    ["M9", 234.08, 64.00],
    ["M9", 234.08, 66.00],
    ["M9", 234.08, 68.00],
    ["M9", 234.08, 92.00],
    ["M9", 234.08, 94.00],
    ["M9", 234.08, 96.00],
    ["M9", 234.08, 98.00],
    ["M9", 234.08, 100.00],
    ["M9", 234.08, 102.00],
    ["M9", 234.08, 104.00],
    ["M9", 234.08, 106.00],
    ["M9", 234.08, 108.00],
    ["M9", 234.08, 132.00],
    ["M9", 234.08, 134.00],
    ["M9", 234.08, 136.00],
    ["M9", 234.08, 138.00],
    ["M9", 234.08, 140.00],
    ["M9", 234.08, 142.00],
    ["M9", 234.08, 144.00],
    ["M9", 234.08, 146.00],
    ["M9", 234.08, 148.00],
    ["M9", 244.08, 12.00],
    ["M9", 244.08, 14.00],
    ["M9", 244.08, 16.00],
    ["M9", 244.08, 18.00],
    ["M9", 244.08, 20.00],
    ["M9", 244.08, 22.00],
    ["M9", 244.08, 24.00],
    ["M9", 244.08, 26.00],
    ["M9", 244.08, 28.00],
    ["M9", 244.08, 52.00],
    ["M9", 244.08, 54.00],
    ["M9", 244.08, 56.00],
    ["M9", 244.08, 58.00],
    ["M9", 244.08, 60.00],
    ["M9", 244.08, 62.00],
    ["M9", 244.08, 64.00],
    ["M9", 244.08, 66.00],
    ["M9", 244.08, 68.00],
    ["M9", 244.08, 92.00],
    ["M9", 244.08, 94.00],
    ["M9", 244.08, 96.00],
    ["M9", 244.08, 98.00],
    ["M9", 244.08, 100.00],
    ["M9", 244.08, 102.00],
    ["M9", 244.08, 104.00],
    ["M9", 244.08, 106.00],
    ["M9", 244.08, 108.00],
    ["M9", 244.08, 132.00],
    ["M9", 244.08, 134.00],
    ["M9", 244.08, 136.00],
    ["M9", 244.08, 138.00],
    ["M9", 244.08, 140.00],
    ["M9", 244.08, 142.00],
    ["M9", 244.08, 144.00],
    ["M9", 244.08, 146.00],
    ["M9", 244.08, 148.00],
    ["M9", 274.08, 12.00],
    ["M9", 274.08, 14.00],
    ["M9", 274.08, 16.00],
    ["M9", 274.08, 18.00],
    ["M9", 274.08, 20.00],
    ["M9", 274.08, 22.00],
    ["M9", 274.08, 24.00],
    ["M9", 274.08, 26.00],
    ["M9", 274.08, 28.00],
    ["M9", 274.08, 52.00],
    ["M9", 274.08, 54.00],
    ["M9", 274.08, 56.00],
    ["M9", 274.08, 58.00],
    ["M9", 274.08, 60.00],
    ["M9", 274.08, 62.00],
    ["M9", 274.08, 64.00],
    ["M9", 274.08, 66.00],
    ["M9", 274.08, 68.00],
    ["M9", 274.08, 92.00],
    ["M9", 274.08, 94.00],
    ["M9", 274.08, 96.00],
    ["M9", 274.08, 98.00],
    ["M9", 274.08, 100.00],
    ["M9", 274.08, 102.00],
    ["M9", 274.08, 104.00],
    ["M9", 274.08, 106.00],
    ["M9", 274.08, 108.00],
    ["M9", 274.08, 132.00],
    ["M9", 274.08, 134.00],
    ["M9", 274.08, 136.00],
    ["M9", 274.08, 138.00],
    ["M9", 274.08, 140.00],
    ["M9", 274.08, 142.00],
    ["M9", 274.08, 144.00],
    ["M9", 274.08, 146.00],
    ["M9", 274.08, 148.00],
    ["M9", 284.08, 12.00],
    ["M9", 284.08, 14.00],
    ["M9", 284.08, 16.00],
    ["M9", 284.08, 18.00],
    ["M9", 284.08, 20.00],
    ["M9", 284.08, 22.00],
    ["M9", 284.08, 24.00],
    ["M9", 284.08, 26.00],
    ["M9", 284.08, 28.00],
    ["M9", 284.08, 52.00],
    ["M9", 284.08, 54.00],
    ["M9", 284.08, 56.00],
    ["M9", 284.08, 58.00],
    ["M9", 284.08, 60.00],
    ["M9", 284.08, 62.00],
    ["M9", 284.08, 64.00],
    ["M9", 284.08, 66.00],
    ["M9", 284.08, 68.00],
    ["M9", 284.08, 92.00],
    ["M9", 284.08, 94.00],
    ["M9", 284.08, 96.00],
    ["M9", 284.08, 98.00],
    ["M9", 284.08, 100.00],
    ["M9", 284.08, 102.00],
    ["M9", 284.08, 104.00],
    ["M9", 284.08, 106.00],
    ["M9", 284.08, 108.00],
    ["M9", 284.08, 132.00],
    ["M9", 284.08, 134.00],
    ["M9", 284.08, 136.00],
    ["M9", 284.08, 138.00],
    ["M9", 284.08, 140.00],
    ["M9", 284.08, 142.00],
    ["M9", 284.08, 144.00],
    ["M9", 284.08, 146.00],
    ["M9", 284.08, 148.00],
    ["M9", 314.08, 12.00],
    ["M9", 314.08, 14.00],
    ["M9", 314.08, 16.00],
    ["M9", 314.08, 18.00],
    ["M9", 314.08, 20.00],
    ["M9", 314.08, 22.00],
    ["M9", 314.08, 24.00],
    ["M9", 314.08, 26.00],
    ["M9", 314.08, 28.00],
    ["M9", 314.08, 52.00],
    ["M9", 314.08, 54.00],
    ["M9", 314.08, 56.00],
    ["M9", 314.08, 58.00],
    ["M9", 314.08, 60.00],
    ["M9", 314.08, 62.00],
    ["M9", 314.08, 64.00],
    ["M9", 314.08, 66.00],
    ["M9", 314.08, 68.00],
    ["M9", 314.08, 92.00],
    ["M9", 314.08, 94.00],
    ["M9", 314.08, 96.00],
    ["M9", 314.08, 98.00],
    ["M9", 314.08, 100.00],
    ["M9", 314.08, 102.00],
    ["M9", 314.08, 104.00],
    ["M9", 314.08, 106.00],
    ["M9", 314.08, 108.00],
    ["M9", 314.08, 132.00],
    ["M9", 314.08, 134.00],
    ["M9", 314.08, 136.00],
    ["M9", 314.08, 138.00],
    ["M9", 314.08, 140.00],
    ["M9", 314.08, 142.00],
    ["M9", 314.08, 144.00],
    ["M9", 314.08, 146.00],
    ["M9", 314.08, 148.00],
]
# -- end of generated power sources --

# The workload runs at the grade's period, so that its activity is that of
# 900 MHz.
workload = "test=workload +period_ns=1.1111"
