# Drop the reset of the D0 occupancy, so disp_ready leaves reset unknown
/group_full_q <= 1.b0;/d
/skid_full_q <= 1.b0;/d
