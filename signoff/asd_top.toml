# ----------------------------------------------------------------------------
# asd_top.toml -- sign-off of the assembled decoder top
# ----------------------------------------------------------------------------

include = "signoff/asd_top.limits.toml"
design  = "design.json"

[files]
synth = "build/asd_top/synth/synth.v"
def   = "build/asd_top/final.def"
gds   = "build/asd_top/final.gds"

# ============================================================================
# Hardened partitions
# ============================================================================
[[macro]]
name = "asd_bank"
lef  = "build/asd_bank/asd_bank.lef"
gds  = "build/asd_bank/final.gds"
lib  = { slow = "build/asd_bank/asd_bank_ss.lib", typical = "build/asd_bank/asd_bank_tt.lib", fast = "build/asd_bank/asd_bank_ff.lib" }

[[macro]]
name = "asd_factor"
lef  = "build/asd_factor/asd_factor.lef"
gds  = "build/asd_factor/final.gds"
lib  = { slow = "build/asd_factor/asd_factor_ss.lib", typical = "build/asd_factor/asd_factor_tt.lib", fast = "build/asd_factor/asd_factor_ff.lib" }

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
sdc  = ["constraints/asd_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/asd_top.shift.sdc"]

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
from   = ["u_config_cdc.request_q*", "u_config_cdc.ack_q*", "u_apb_regs.request_q*", "u_counters.snapshot_ack*", "core_in_reset_q*"]
reason = "request and acknowledge of the configuration and counter handshakes, and the core-in-reset flag"

[[crossing]]
scheme = "qualified"
from   = ["u_config_cdc.hold_q*", "u_counters.snapshot_data*"]
reason = "held data, taken only after its request or acknowledge has passed a synchronizer"

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after placement; the RTL ties scan_out low"
