# Rename the clock tree's leaf and trunk nets in the name map, as in a SPEF of another
# tree, so that read_spef finds none of them and they keep no parasitics
s/^\(\*[0-9]* \)clknet_/\1stale_clknet_/
