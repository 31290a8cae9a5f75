# Move issue port 0's bit 0 under port 3, flush_valid to the east edge and disp_ready off its track
/^  PIN iss_uop\[0\]$/,/^  END iss_uop\[0\]$/s/RECT .*/RECT  134.4 0 134.424 0.084 ;/
/^  PIN flush_valid$/,/^  END flush_valid$/s/RECT .*/RECT  180.6 49.92 180.684 49.944 ;/
/^  PIN disp_ready$/,/^  END disp_ready$/s/RECT .*/RECT  50 114.396 50.024 114.48 ;/
