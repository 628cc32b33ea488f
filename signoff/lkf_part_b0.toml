# ----------------------------------------------------------------------------
# lkf_part_b0.toml -- sign-off configuration, partition revision B0
# ----------------------------------------------------------------------------

include = "signoff/lkf_part.limits.toml"
design  = "designs/lkf_part_b0.json"

# The ECO writes these files
[files]
synth = "build/lkf_part_b0/synth.v"
odb   = "build/lkf_part_b0/final.odb"
gds   = "build/lkf_part_b0/final.gds"

# ============================================================================
# ECO on the routed A0 partition
# ============================================================================

# The ECO adds cells and no flop, so the clock tree is A0's. Its start is
# A0's final routed partition before fill.
[frozen]
start  = "build/lkf_part/eco_vt.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/lkf_part_func.sdc", "constraints/lkf_part_func_config.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lkf_part_shift.sdc"]

# ============================================================================
# Port budgets, derived from the top's in the design specification
# ============================================================================

# Spine-edge ports meet the top's spine registers beside the partition.
[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# The value stream comes from the die edge: 375 ps plus the top's buffer and wire.
[[timing.port]]
name      = ["value_*"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

# ============================================================================
# Macros and inserted logic
# ============================================================================

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chained after placement"
