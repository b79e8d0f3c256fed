# Chain 0 given as 2,400 flops in the report, far under the chain as stitched and the other core_clk
# chains.
s/^0\tcore_clk\t[0-9]*\t/0\tcore_clk\t2400\t/
