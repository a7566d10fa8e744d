# Lane edits on the routed database, after the stage's threshold-voltage
# swaps: none so far.
