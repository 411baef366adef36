# Another period for the functional clock
s/^\(create_clock -name clk -period \)8\.695000 /\110.000000 /
