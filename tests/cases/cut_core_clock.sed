# The trunk's entry buffer taken off the core_clk port's net, which leaves core_clk with no register.
s/^\(    - core_clk ( PIN core_clk )\) ( clock_entry A )/\1/
