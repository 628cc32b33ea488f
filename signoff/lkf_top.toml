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
hold   = { scan_en = 0, "u_part*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chained after placement, and the partitions' scan inputs are linked to the top's chains then; with scan_en at 0 a partition ignores its scan inputs"

# ============================================================================
# Clock-domain crossings
# ============================================================================

# reg_clk and clk meet only in the register port (Halibut-LKF Design
# Specification, section 6): a four-phase request and acknowledge
# handshake, each direction through a two-flop synchronizer, with the
# address, write data and read data held and taken under the handshake.
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_file.core_ack", "u_reg_front.request"]
reason = "request and acknowledge of the register port's four-phase handshake, each through a two-flop lkf_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_front.hold_we", "u_reg_front.hold_wdata", "u_reg_front.hold_addr"]
to     = ["u_reg_file.we", "u_reg_file.wdata", "u_reg_file.addr"]
reason = "held by the front end while its request is up, taken by the core when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_file.core_rdata"]
to     = ["u_reg_front.reg_rdata"]
reason = "held by the core until the front end has taken it, taken when the synchronized acknowledge arrives"

# Both resets are asynchronous at the pins, synchronized in their own domain
# and into the other one (Halibut-LKF Design Specification, section 7).
[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_reset_ctrl.u_reg_reset.stage1"]
reason = "asynchronous register-port reset into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_ctrl.u_core_reset.stage1"]
reason = "asynchronous core reset into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_reset_ctrl.u_core_reset.stage2", "u_reset_ctrl.u_reg_reset.stage2"]
reason = "each synchronized reset into the other domain's two-flop synchronizer, so that the other side of the handshake can act on it"
