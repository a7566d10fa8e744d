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

Widths 2 and 3 lie almost exactly either side of 24,000, width 3 by 18
cells the nearer. The RTL keeps width 2 as its default for now. The counts
moved by several hundred cells between RTL revisions during this work, so
the choice should be made on the frozen RTL, with the trial run again.

What it means for scan
----------------------

At width 2 the lane has 4,679 scan flops, which the 10 planned chains take at
467 or 468 flops, inside the specification's 500. Width 3 would give 5,462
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
