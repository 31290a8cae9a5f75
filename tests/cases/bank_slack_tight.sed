# Cut the functional clock to 400 ps, under the bank paths
s/^create_clock -name clk -period [0-9.]*/create_clock -name clk -period 400/
