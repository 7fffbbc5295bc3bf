# endpoints whose function the revision 2 patch changes; each new register sits beside the register named
new u_axi.ctrl_mask_q beside u_axi.ctrl_pause_q
new u_seq.recovered_line_q beside u_seq.recovered_q
output mc_error_recovered
register u_axi.r_data_q[0]
register u_axi.r_data_q[1]
