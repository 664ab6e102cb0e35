# ----------------------------------------------------------------------------
# pin_runs.tcl           Engine pin runs on the east edge
# ----------------------------------------------------------------------------

# North to south. Bit 0 of every bus is the northmost pin of its bus, and
# clk with rst_n sits at the middle of the edge.
set pin_runs {
    {v2c_in_valid v2c_in_data c2v_out_valid c2v_out_data}
    {feed_valid feed_bank feed_addr feed_data}
    {ctl_step ctl_role ctl_bank}
    {hd_valid hd_index hd_symbol}
    {scan_en test_mode scan_in scan_out}
    {v2c_out_valid v2c_out_data c2v_in_valid c2v_in_data}
}
