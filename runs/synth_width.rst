First synthesis of merge_lane at each merge width
=================================================

The architecture lets MERGE_WIDTH be anything from 1 to 4 and asks for the
width that brings a lane nearest 24,000 cells. Width 1 misses the throughput,
so we synthesized the lane at widths 2, 3 and 4 with the flow's own Yosys
script (slow-corner RVT and LVT Liberty, flops on DFFHQNx1, delay-driven ABC
at 1,000 ps). ``make lane-widths`` repeats the trial. It overrides the
parameter at elaboration (``read_slang -G``), because the slang front end
elaborates while it reads and ``chparam`` no longer applies. Every other run
takes the RTL's default.

===========  ======  =====  ===========================
MERGE_WIDTH  cells   flops  against 24,000
===========  ======  =====  ===========================
2            22,039  4,679  1,961 under
3            25,943  5,462  1,943 over
4            30,833  6,245  6,833 over
===========  ======  =====  ===========================

Cells exclude the six SRAM macros and include ties and port buffers. The
flops are all DFFHQNx1, and each becomes an SDFHx1 scan flop after the
floorplan. At width 2 the lane also holds 8 clock gates (ICGx1).

The very first synthesis of the lane, on the first complete RTL, gave 22,447
cells at width 2, 26,510 at width 3 and 30,690 at width 4, so width 2 was the
nearest (1,553 under against 2,510 over). The plan sets MERGE_WIDTH once, at
the first synthesis, and width 2 stays the RTL's default. The counts in the
table above are from a later revision of the same RTL.

After the timing fixes recorded in ``place_second`` the trial gives 20,976
cells (4,989 flops) at width 2, 26,494 (5,817) at width 3 and 34,114 (6,661)
at width 4. Width 3 is now the nearer by 530 cells. We keep width 2, as the
plan fixes the width at the first synthesis and does not move it with later
counts. The two widths now sit about a tenth either side of the estimate.

What it means for scan
----------------------

At width 2 the lane had 4,679 scan flops here (4,989 after the timing fixes),
which 10 chains would take at 467 or 468 flops, inside the specification's
500. Width 3 would give 5,462
flops and chains of 547, so it needs 11 chains. The top level has 10,030
scannable flops of its own against 8 planned chains (1,253 or 1,254 a chain).
The smallest counts that keep every chain at 500 or less and all chains
within 5% of each other are these.

===========  ==========  ======  ============
group        scan flops  chains  chain length
===========  ==========  ======  ============
each lane    4,679       10      467 to 468
top          10,030      21      477 to 478
===========  ==========  ======  ============

The shortest chain is then 98% of the longest. The top's scan ports and the
interface's chain numbering have to follow its new count before the top can
meet the chain limit.

The design now uses 22 chains in the top and 11 in each lane (``place_second``),
which keeps every chain some 45 flops under the limit after the timing fixes.
