# ----------------------------------------------------------------------------
# scan_top_clock_moved.tcl -- last flop of chain 1 on reg_clk
# ----------------------------------------------------------------------------

# The chain stays stitched and keeps its scan enables, so a shift with both
# clocks tied together would pass it.
set block [ord::get_db_block]
set last  ""
foreach iterm [[[$block findBTerm "scan_out\[1\]"] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "QN"} {
    set last [$iterm getInst]
  }
}
if {$last eq ""} {
  error "no flop drives scan_out\[1\]"
}

[$last findITerm CLK] disconnect
[$last findITerm CLK] connect [[$block findBTerm reg_clk] getNet]
puts "[$last getName] clocked by reg_clk"
