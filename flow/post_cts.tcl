# Port budgets count from the tree's mean arrival, so the constraints are read again once the tree
# is built and timing is repaired only then. SDC_FILE is unset in this step: GIBBON_SDC names the file.
set ::clock_tree_built 1
source $::env(GIBBON_SDC)
repair_timing_helper
detailed_placement
