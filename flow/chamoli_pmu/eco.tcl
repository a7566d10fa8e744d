# Top edits on the routed database, after the stage's threshold-voltage
# swaps: none so far. The clock alignment buffers stay as the tree built them.
