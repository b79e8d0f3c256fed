# The report of a layout under another name: the final DEF not among its inputs.
s|/6_final\.def": "|/6_final_other.def": "|
