# ----------------------------------------------------------------------------
# asd_factor_900.toml -- sign-off of the factorization partition, 900 MHz grade
# ----------------------------------------------------------------------------

include = "signoff/asd_factor_900.limits.toml"
design  = "designs/asd_factor.json"

[files]
synth = "build/g900/asd_factor/synth/synth.v"
def   = "build/g900/asd_factor/final.def"
gds   = "build/g900/asd_factor/final.gds"

# ============================================================================
# Released footprint
# ============================================================================
# The grade drops into the placements of release 1.2's routed partition,
# read from its DEF because the checker's database reader is older than the
# layout's. Outline and pins stay; cells, wires and the tree are the grade's.
[frozen]
start  = "build/asd_factor/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]

# ============================================================================
# Power
# ============================================================================
# The workload runs at the grade's period, so that its activity is that of
# 900 MHz.
[power]
workload = "test=workload +period_ns=1.1111"

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# Memories of the other levels, for the top-level testbench only
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["build/g900/constraints/asd_factor.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/g900/constraints/asd_factor.shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================
# Starting budget, before the rebudget from the first flat run
[[timing.port]]
name      = ["poly_valid", "poly_last", "poly_kind*", "poly_zdeg*", "poly_row*", "poly_data*"]
input_pct = [0, 53]

[[timing.port]]
name       = ["poly_ready"]
output_pct = [0, 53]

[[timing.port]]
name       = ["cand_valid", "cand_kind*", "cand_index*", "cand_position*", "cand_value*"]
output_pct = [0, 46]

[[timing.port]]
name      = ["cand_ready"]
input_pct = [0, 46]

[[timing.port]]
name      = ["rst_n"]
input_pct = [0, 40]

[[timing.port]]
name      = ["scan_in*"]
input_pct = [0, 50]

[[timing.port]]
name       = ["scan_out*"]
output_pct = [0, 50]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after placement; the RTL ties scan_out low"

# ============================================================================
# Structure
# ============================================================================
# The partition has no reset synchronizer, so nothing in it reads test_mode.
# The port stays in the common partition port list.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "no reset bypass in the partition; only the top's reset synchronizers read test_mode"
