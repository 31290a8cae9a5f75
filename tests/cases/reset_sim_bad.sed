# Drop the reset of the D0 group count, so disp_ready leaves reset unknown
/count_q <= 2.d0;/d
