# ----------------------------------------------------------------------------
# lkf_part_func_config.sdc -- partition multicycle paths, functional mode
# ----------------------------------------------------------------------------

# ============================================================================
# Range registers
# ============================================================================

# The range registers are written only while the partition is idle (held and
# empty), and the release that follows a write acts one cycle later, so the
# first word after a write reaches M4 at least five cycles after the
# registers change. Their paths get two cycles. make check-mcp binds a
# checker into every partition of both benches that fails if M4 or M5 loads
# a word in the cycle of a change or the next one. The flow reads this file
# from the routed ECO on, so the tree and global route repair these paths as
# single-cycle ones.
set range_registers [get_cells {u_config.g_range*}]
set_multicycle_path 2 -setup -from $range_registers
set_multicycle_path 1 -hold  -from $range_registers
