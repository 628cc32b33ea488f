# ----------------------------------------------------------------------------
# scan_output_tied.tcl -- tie cell left on scan_out[5]
# ----------------------------------------------------------------------------

# The tie joins the net of the chain's last stage. A simulator that picks
# one driver would still shift the chain.
set block [ord::get_db_block]
set net   [[$block findBTerm "scan_out\[5\]"] getNet]

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_case_tie]
[$tie findITerm L] connect $net
puts "[$net getName] also driven by [$tie getName]"
