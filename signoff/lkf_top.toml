# ----------------------------------------------------------------------------
# lkf_top.toml -- sign-off configuration, top revision A0
# ----------------------------------------------------------------------------

include = "signoff/lkf_top.limits.toml"
design  = "design.json"

[files]
synth = "build/lkf_top/synth.v"
odb   = "build/lkf_top/final.odb"
gds   = "build/lkf_top/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/lkf_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lkf_top_shift.sdc"]

# ============================================================================
# Port budgets beyond the specification's
# ============================================================================

# The scan ports keep a budget in func, so that no port goes unconstrained.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name      = ["ch*", "res_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name      = ["reg_*"]
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ============================================================================
# Macros and inserted logic
# ============================================================================

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "lkf_part"
lef  = "build/lkf_part/views/lkf_part.lef"
gds  = "build/lkf_part/final.gds"
lib  = { slow = "build/lkf_part/views/lkf_part_SS.lib", typical = "build/lkf_part/views/lkf_part_TT.lib", fast = "build/lkf_part/views/lkf_part_FF.lib" }

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chained after placement"
