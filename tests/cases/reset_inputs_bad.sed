# Take flush, commit and load hits while the synchronized reset is asserted
/Register flush, commit and load hits/,/^  end$/s/if (!reset_n) begin/if (1'b0) begin/
