Placed timing at R = 9
======================

The first placement of the R = 9 netlist (commit b8847e7, placement without timing repair, SS
with 5% derates and the constraints' uncertainties, ideal clocks) missed the clock by 211 ps,
with 83 failing endpoints:

===================  ==========  ===================================================
unit                 endpoints   worst path
===================  ==========  ===================================================
u_template_buffer    34          tmpl_tvalid to ready, -211 ps
u_array              23          lane_feature_2 to PE product, -59 ps
u_feature_in         11          feat_tvalid to row_last, -36 ps
u_window             10          line-buffer macro rd_out to load_cells, -41 ps
u_sequencer          3           array drain_load to state, -30 ps
u_suppress           1           entry_x to stored_overlap, -55 ps
u_param_table        1           bias_valid to table_rdata, -18 ps
===================  ==========  ===================================================

The cause was structural in every case. The stream inputs ran straight from the port into the
group, set and row checks, one lane feature fanned out to nine multipliers, the macros' slow
clock-to-output fed the window's load register directly, and the suppress unit subtracted
columns and rows on the way into its registered overlap bits.

Two rounds of RTL changes followed (commits e507c5a and dbf5f4f). Each stream beat is now
registered on entry, and tready is a flop whose next value the port only selects. Each array
row has its own copy of the lane features, line-buffer reads are registered once, the
sequencer waits on a registered copy of the array's busy level, suppress works out the row
match of each entry when it is written, det_tready only selects a precomputed fill level, and
the parameter table reads in three registered steps.

================================  ===========  ===========  ======================
placement of                      WNS (ps)     TNS (ps)     failing endpoints
================================  ===========  ===========  ======================
b8847e7                           -211         -2,224       83
e507c5a                           -61          -222         9
dbf5f4f (earlier placement flow)  -17          -21          3
================================  ===========  ===========  ======================

The placement stage has no timing repair, and its figures move by tens of picoseconds with the
placement settings. With the channel blockages that global routing later needed, the same RTL
placed at -123 ps, mostly on wire-dominated paths from the line-buffer read register and on
the sorter's 12-level insertion compare. Repair after the clock tree takes these up: see the
routed run record. The workload's throughput stayed at 576 to 577 cycles a pass throughout.
