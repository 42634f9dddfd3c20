# ------------------------------------------------------------------
# pre_route.tcl  Detailed routing threads
# ------------------------------------------------------------------

# The router's memory grows with its threads: on four it peaked at
# 15.1 GB on the present tile, and on six an earlier tile grew past
# 22 GB in its stubborn-tile passes. The tile routes alone in
# make signoff (the top waits for its views), so eight threads fit
# the machine's 48 GB and halve the stage's time.
set_thread_count 8
