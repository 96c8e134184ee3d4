# SETUP REPAIR BEFORE LEGALIZATION
# Sizing, buffering and threshold swaps on the paths that global placement leaves short; hold
# is repaired once the clock tree is built.
estimate_parasitics -placement
repair_timing_helper -setup
