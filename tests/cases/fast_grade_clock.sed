# A grade of rate A with clk_a at 10 ns, faster than the 11.111 ns that the scan capture constraints give it
s/^\(create_clock -name clk_a -period \)[0-9.]*/\110.0/
