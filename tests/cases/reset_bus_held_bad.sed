# Run D0 on the raw reset pin, so it takes a group in the two cycles after rst_n rises while disp_ready is still low
/sch_dispatch u_dispatch (/,/);/s/\.reset_n\( *\)(reset_n)/.reset_n\1(rst_n)/
