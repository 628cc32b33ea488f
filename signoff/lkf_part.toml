# ----------------------------------------------------------------------------
# lkf_part.toml -- sign-off configuration, partition revision A0
# ----------------------------------------------------------------------------

include = "signoff/lkf_part.limits.toml"
design  = "designs/lkf_part.json"

[files]
synth = "build/lkf_part/synth.v"
odb   = "build/lkf_part/final.odb"
gds   = "build/lkf_part/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/lkf_part_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lkf_part_shift.sdc"]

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
