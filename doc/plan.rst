CHAMOLI-PMU plan
================

CHAMOLI-PMU is the posting-list merge unit of our search accelerator. It
takes two sorted posting lists a tile at a time, merges them under AND, OR or
AND-NOT, and returns the result in doc-ID order. The accelerator carries
sixteen of these units, one per pair of HBM3E pseudo-channels. Each input
runs at one pseudo-channel's 8 Gb/s, which at 1.0 GHz is 32 bytes a cycle, or
one 256-bit beat of four 64-bit entries.

The block is built in ASAP7 as a top level, ``chamoli_pmu``, around four
placements of one hardened partition, ``merge_lane`` (instances ``u_lane0`` to
``u_lane3``). It comes to about 110,000 placed cells and 26 SRAM macros.
What is seen at the ports and registers is specified in *CHAMOLI-PMU
interface*, and this plan does not repeat it. Here we explain how the block is
built and derive its sizes and margins. Figures marked as estimates rest on
cell-count guesses or on the macros' typical-only views. The measured figures
from the first synthesis and layout replace them and are recorded in
``runs/``.

How a tile flows
----------------

A tile is one pair of lists, A and B, of 0 to 1,920 postings each. Before the
data arrives, software pushes a descriptor with the operator and both lengths
into the four-deep tile queue through the register port. The memory hub then
sends each list as its skip table (the doc ID of each 32nd posting, at most 60
entries in 15 beats) followed by its postings (at most 480 beats). A full tile
goes through the block in these steps:

1. Each input passes a register slice (``stream_in``). The tile starts, and
   its descriptor is popped, when the first beat of the tile is taken on
   either input.
2. ``skip_store`` writes both skip tables into ``sram_skip``, two 128x64
   macros whose halves are used by alternate tiles.
3. After the last skip entry, ``splitter`` finds three doc-ID boundaries
   D1 ≤ D2 ≤ D3 that cut the tile into four ranges of about a quarter of the
   postings each.
4. ``distributor`` compares each posting with the boundaries and sends each
   beat to the lane or lanes whose range holds its entries, with an entry mask
   per lane, over one broadcast load bus per list.
5. In each lane, ``lane_load`` packs the entries into 256-bit words of the
   list store. Once both lists have passed the lane's upper boundary,
   ``lane_merge`` merges them at MERGE_WIDTH entries a cycle, and
   ``lane_result`` writes the results into two result banks.
6. ``drain`` reads the lanes' results in lane order, four entries a cycle,
   repacks them into beats and sends one result packet per tile on
   ``m_axis``.

The ranges are in doc-ID order and each lane's result is sorted. Reading lanes
0 to 3 in turn therefore gives the tile's result in doc-ID order with no
further sorting.

As an example, take a full tile whose two lists interleave evenly. Each skip
table has 60 entries, N = 120, and the boundaries are the skip entries of rank
30, 60 and 90 in the merged tables. Each lane then receives about 960 postings
of both lists together. The streams reach lane k's range about 120k posting
beats into the tile, which means lane 0 is already merging while lanes 2 and 3
are still loading.

=========================  =====  ==============================================================
unit                       level  job
=========================  =====  ==============================================================
``stream_in`` (two)        top    register slice on each input
``skip_store``             top    writes each skip table into its half of ``sram_skip``
``splitter``               top    co-search for the boundaries D1, D2, D3
``distributor``            top    sends each beat to its lane or lanes with per-lane entry masks
``drain``                  top    reads lanes 0 to 3 in order, repacks, drives ``m_axis``
``tile_queue``             top    four tile descriptors on ``core_clk``, tile and error counters
``reg_port``, ``reg_cdc``  top    registers on ``reg_clk``, handshake to and from ``core_clk``
``test_clkgen``            top    frame counter on ``test_clk``, group clock gates, clock muxes
``lane_load``              lane   realigns partial beats and writes packed words to the list banks
``lane_merge``             lane   merges MERGE_WIDTH entries a cycle, sums scores on a match
``lane_result``            lane   writes the result banks and serves the drain
=========================  =====  ==============================================================

Units
-----

Splitter
~~~~~~~~

With nA and nB skip entries and N = nA + nB, boundary k is the element of
rank t_k = round(kN/4) in the merge of both skip tables, counting ranks from
0 and rounding halves up. We find it by bisection over i, the number of A
entries ranked below it. The index i lies between max(0, t − nB) and
min(t, nA), which is at most 61 values, and six steps settle it. A last read
then fetches A[i] and B[t − i] and takes the smaller.

Each bisection step takes two cycles. In the first, both skip macros are read.
In the second, the 32-bit compare picks the next midpoint and the address goes
back to the macros. Both possible next midpoints are computed during the read
cycle, which leaves only a compare and a 2:1 select behind the macro's
clock-to-output.

====================================  ======
step                                  cycles
====================================  ======
six bisection steps                   12
last read and select                  2
one boundary                          14
three boundaries, one after another   42
allowed after the last skip entry     48
====================================  ======

Where t_k is N or more, which happens only for N of 2 or less, D_k is taken
as beyond all doc IDs. Boundaries may be equal, and a lane can then be empty.
For example, with one posting in each list, N = 2 and the ranks are 1, 1 and
2. D1 and D2 are both the larger of the two doc IDs and D3 lies beyond them.
Lane 0 gets the smaller posting, lane 2 the larger, and lanes 1 and 3
nothing.

A boundary is always a skip entry of one of the lists. Its position is exact
in that list and within 31 postings in the other (32 where skip entries of
both lists are equal). A lane's range spans at most 30 skip intervals of 32
postings, plus that uncertainty, which limits a lane to
30 × 32 + 32 = 992 postings of both lists together.

Distributor
~~~~~~~~~~~

An entry goes to lane j, where j is the number of boundaries at or below its
doc ID. A beat goes to each lane that receives one of its entries, with a mask
per lane. The mask is a contiguous run of entries and may start at any entry,
because a range can begin inside a beat. Each lane receives one ``ld_a_last``
and one ``ld_b_last`` beat per tile, with an empty mask where it has nothing
left, and an empty lane still finishes its tile that way. The load buses run
through the south band as one broadcast per list, with a register stage at
each lane's tap. A lane that cannot take a beat stalls its bus, and the stall
reaches the input as ``tready`` low.

Lane storage
~~~~~~~~~~~~

The four 64x256 list banks of a lane form one store of 256 words, four
entries a word, and both lists are striped over all four banks. Word j of
list A goes to bank j mod 4 at row floor(j/4), filling from row 0 upwards.
Word j of list B goes to bank (j + 2) mod 4 at row 63 − floor(j/4), filling
from row 63 downwards. While the lists load in step, the two writes of a cycle
fall in different banks. Each list's input register holds its word for the
odd cycle where both lists want one bank, which happens only after one
stream has stalled: list A writes, and list B's ready drops for that one
cycle. This replaces the architecture's two-word write queues and saved
about 780 flops; in the randomly stalled tests it added about 0.5% to the
load time. A two-word prefetch per list does the same for the merge's reads.
Beats are stored as received, one word per beat that holds an entry, with the
position of the list's first entry kept beside it, since the merge window
handles that offset at no cost.

A lane holds at most 992 postings, which need 248 words, plus at most one
partly filled word per list. That is under 256, and the lists of a consistent
tile cannot meet, however lopsided the tile is. For example, 300 A and 500 B
postings take A words 0 to 74 in rows 0 to 18 and B words 0 to 124 in rows 63
down to 32, which leaves rows 19 to 31 free. The two lists may share a row
but never a word. A word that would reach the other list's words is dropped
and flagged as a lane overflow. Only a skip table that does not match its
postings can cause one.

Merge
~~~~~

MERGE_WIDTH is the number of entries a lane retires per cycle. AND keeps the
doc IDs found in both lists, OR keeps each doc ID once, and AND-NOT keeps the
A entries that have no match in B. On a match the term frequency and the
impact score are each a saturating 16-bit sum. Once both last beats of a
tile have been taken and its previous results have been drained, a lane
that holds n entries of both lists finishes its merge within
n/MERGE_WIDTH + 20 cycles. The 20 cycles cover the prefetch, the macro read
latency and the last result write. The lane then sends its results at four
entries a cycle while ``dr_ready`` is 1. The largest lane holds 992 entries.

===========  =====================
MERGE_WIDTH  largest lane's merge
===========  =====================
1            1,012 cycles
2            516 cycles
3            351 cycles
4            268 cycles
===========  =====================

MERGE_WIDTH is planned at 2. It is set once, at the first synthesis, to the
width between 2 and 4 that brings a lane nearest 24,000 cells, and the run
record gives the cell count of each width tried. Width 1 misses the throughput
(see below). Width 4 reads one list word a cycle, which the striping over four
banks supplies.

Result banks
~~~~~~~~~~~~

Each lane has two 256x128 result banks, and a result word holds two entries.
Result word w goes to row floor(w/2) of bank w mod 2. The drain reads both
banks at the same row and gets four entries a cycle. A lane's 992 results at
most make 496 words, which take 248 of the 256 rows.

Drain
~~~~~

The drain takes the lanes' result beats in lane order, repacks them so that
only the last beat of a packet holds fewer than four entries, and drives
``m_axis`` through a skid buffer. Four entries a cycle is one output beat a
cycle. The drain sets ``m_axis_tuser`` on the last beat of a tile that had a
framing error or a lane overflow.

Tile queue and registers
~~~~~~~~~~~~~~~~~~~~~~~~

``tile_queue`` holds four descriptors on ``core_clk`` and pops one when a tile
starts. The operator and lengths therefore always belong to their tile, even
when software stages the next descriptor while a tile runs. The lengths let
each input be checked, and a framing error halts both inputs until software
writes CLEAR, as the section *Framing errors* of the interface describes.
``reg_port`` holds the staging registers on ``reg_clk``. ``reg_cdc`` carries
each access to a core-domain register over a request and acknowledge
handshake, with a two-flop synchronizer (``sync_2ff``) on each side.

Tile pipeline and throughput
----------------------------

Done one after another, a full intersection tile would take 60 cycles to
store its skip tables, because the skip macros take one entry a cycle, then
the 42-cycle split, 480 posting beats and the largest lane's merge of 516
cycles. That is 1,098 cycles, which misses the specification's 1,050 before
any bank conflict is counted. We therefore pipeline per lane. Each lane
starts merging as soon as both lists have passed its upper boundary, drains
in lane order once its merge is done, takes the next tile's postings once its
merge is done, and starts its next merge once its results have been drained.
At any time some lanes load while others merge and the drain empties a third.
Tile N+1's skip tables are stored and split while tile N's later lanes
finish.

Lane 0 loads its range in about 120 beats and then merges for 516 cycles. It
is free for the next tile about 640 cycles after its range began. The other
lanes run the same cycle, each about 120 beats later. The inputs need
60 + 42 + 480 = 582 cycles a tile, and the register stages between skip
table, split and postings add about ten, which makes about 590. At
MERGE_WIDTH 2 lane 0's cycle therefore sets the pace, and at widths 3 and 4
the inputs do.

===========  ========================  ===================  ======================
MERGE_WIDTH  lane cycle, load + merge  input side per tile  full intersection tile
===========  ========================  ===================  ======================
1            120 + 1,012 = 1,132       about 590            about 1,130, misses
2            120 + 516 = 636           about 590            about 640
3            120 + 351 = 471           about 590            about 590
4            120 + 268 = 388           about 590            about 590
===========  ========================  ===================  ======================

A lopsided tile stretches one lane's load. In the case that the first design
review worked through, lane 1 holds 384 A and 607 B postings. Its B postings
arrive over about 152 beats, and the tile takes about 152 + 516 = 668 cycles,
still well inside 1,050.

A union can return 3,840 entries a tile, and the drain then needs 960 cycles
a tile at four entries a cycle. That paces the pipeline for unions, which the
specification allows, since its 1,050-cycle bound is for intersections.

The testbench's intersection run prints ``FIGURE intersect_tile_cycles N``,
the largest interval between successive result ``tlast`` beats over at least
eight back-to-back full tiles after the first. Sign-off holds that figure to
1,050.

Memories
--------

=====================  ===============  =====  =====  ==============  ===============================
macro                  wrapper          level  count  size (um)       use
=====================  ===============  =====  =====  ==============  ===============================
``fakeram7_128x64``    ``sram_skip``    top    2      16.72 x 21.60   skip tables A and B, two halves
``fakeram7_64x256``    ``sram_list``    lane   4      33.25 x 46.80   list store
``fakeram_256x128``    ``sram_result``  lane   2      16.72 x 84.00   result banks
=====================  ===============  =====  =====  ==============  ===============================

That is 2 macros at the top and 6 in each lane, 26 in all. All of them have
their signal pins on M4 along the west edge. The kit ships no usable
simulation model for these macros, and the project keeps its behavioural
models in ``tb/macros/``. They read before write, and ``rd_out`` holds while
``ce_in`` is low. Our logic uses ``rd_out`` only in the cycle after a read.

The macros have a typical timing view only (218 ps clock to output, 50 ps
setup and hold). We derate it by 10%, late at the slow corner and early at the
fast one, which gives 240 ps and 196 ps clock to output and 55 ps setup. Any
slack on a path through a macro rests on that view and is an estimate.

Clocks and modes
----------------

===========  ============================  ===============================================
mode         what runs                     clocks (SDC names)
===========  ============================  ===============================================
``func``     mission traffic               ``core_clk`` 1.0 ns and ``reg_clk`` 5.0 ns,
                                           asynchronous to each other
``shift``    scan shift, staggered         ``test_clk`` 2.0 ns, ``shift_clk0`` to
                                           ``shift_clk4`` 10 ns, rising 0, 2, 4, 6 and
                                           8 ns after the common phase
``capture``  scan capture, groups aligned  ``test_clk`` 2.0 ns, ``capture_clk0`` to
                                           ``capture_clk4`` 10 ns, all on one phase
===========  ============================  ===============================================

``core_clk`` is closed at the slow corner (SS, 0.63 V, 100 C). Setup
uncertainty is 30 ps on ``core_clk``, 150 ps on ``reg_clk`` and 300 ps on the
test clocks, and hold uncertainty is 8 ps on all of them. At the partition the
single clock port ``clk`` carries ``core_clk`` in ``func``, the lane's shift
clock in ``shift`` and its capture clock in ``capture``.

The scan groups are numbered as follows.

=====  ===================================  ====================
group  registers                            shift pulse in frame
=====  ===================================  ====================
0      the top's registers, both domains    slot 0, 0 ns
1      ``u_lane0``                          slot 1, 2 ns
2      ``u_lane1``                          slot 2, 4 ns
3      ``u_lane2``                          slot 3, 6 ns
4      ``u_lane3``                          slot 4, 8 ns
=====  ===================================  ====================

``test_clkgen`` sits at the west end of the band. A mod-5 counter on
``test_clk`` splits time into 10 ns frames of five 2 ns slots. Each group's
clock is ``test_clk`` through a clock gate (``clock_gate``) whose enable is
retimed on ``test_clk``, which passes one 1 ns pulse a frame to the group. In
shift, group k pulses in slot k. In capture, all groups pulse in slot 0. Six
clock muxes (``clock_mux``) choose between the mission and the test clock
under ``test_mode``. There is one per lane, beside its ``clk`` pin, and two
for group 0, because group 0 spans both the ``core_clk`` and the ``reg_clk``
trees.

``scan_en`` is retimed into the counter and takes effect only at a frame
boundary. A change between shift and capture cannot give a group an extra or
a missing pulse, and the first shift frame after a capture starts with group
0. The counter is held at slot 0 while ``test_mode`` is 0, which puts the
first frame after ``test_mode`` rises in a known phase. The ``test_frame``
output is 1 in slot 0 of each frame, and a tester can lock to it at any time.
The counter's flops and the enable retiming flops stay out of the scan chains,
because shifting them would change the group clocks during shift.

Clock budgets
-------------

The specification allows 100 ps of skew within each clock domain and within
each shift group, and 2.0 ± 0.2 ns between adjacent groups, measured at the
flops. We split these budgets between the levels and the trees as follows, at
both corners.

==========================================  =============  ===============================================
budget                                      value          derivation
==========================================  =============  ===============================================
``core_clk`` flops inside a lane            ±25 ps         50 ps skew, centred on the lane's mean arrival
lane's mean arrival against the top's mean  ±25 ps         lane flops then lie within ±50 ps of the
                                                           top's mean
``core_clk`` flops of the top               ±25 ps         50 ps skew around the top's mean
``core_clk`` over the whole domain          100 ps         50 ps on either side of the top's mean
test group skew (group 0 over both trees)   50 ps          ±25 ps around the group's mean
group mean against its slot                 ±25 ps         slots are 2.0 ns apart
adjacent groups, flop to flop               2.0 ± 0.1 ns   ±0.05 ns between means and ±0.05 ns of skew,
                                                           inside the specification's ±0.2 ns
capture, all five groups                    100 ps         means within ±25 ps of slot 0, plus ±25 ps
                                                           of skew in each group
==========================================  =============  ===============================================

The top's tree ends earlier at each lane's ``clk`` pin by that lane's
insertion delay, which brings the lane's flops in with the top's. A lane that
passes alone with 50 ps of skew can still break the domain, and only a flat
view shows it. The flat timing and clock offset scripts therefore check this
table on the routed design.

Lane 0's ``clk`` pin lies about 60 um from the west edge and lane 3's about
440 um, so the test trunks can't simply run from ``test_clkgen`` at the edge.
Each lane's clock mux and its group gate are placed in the band under the
lane's ``clk`` pin instead, and group 0's gate sits beside the core and reg
muxes at the ``core_clk`` pin. The five gates are then sinks of one
``test_clk`` tree, which the tree builder balances, and every gate drives
only a short net to its mux. After the trees are built, the clock stage
measures each group from its mux (a lane counts the insertion delay of its
own view) and adds buffers after the early groups' muxes until they are
within 12 ps of the latest. The same buffers serve mission mode and test,
because they sit after the muxes. The ``reg_clk`` tree also carries group 0
in test, and it is aligned with the ``core_clk`` tree in the same way.

Scan enable timing
------------------

``scan_en`` runs from its pin straight to every scan flop's SE pin and every
clock gate's test enable, in the top and behind each lane's ``scan_en`` pin,
and it also holds the SRAM enables off through their test guards. Only
``test_clkgen`` retimes it, into ``frame_shift`` and the five gate enables on
the falling ``test_clk`` edge of slot 4, and that decides the pulses of the
next frame. The scan flops see a change as soon as it arrives, so it must
come after group 4's last pulse and be everywhere before the next frame's
first one.

The tester therefore changes ``scan_en`` only in slot 4, from shift to capture
and back, 0.5 ns after the slot's rising ``test_clk`` edge, as the shift
simulation does. In times from the start of the frame at the ``test_clk`` pin,
with the change at 8.5 ns, the limits are these.

=====================================  ==============================  =================================
endpoint                               latest arrival                  earliest arrival
=====================================  ==============================  =================================
``frame_shift`` and the gate enables   9.0 ns, the falling edge        none
SE pins, clock gates and SRAM guards   10.0 ns plus the group clock's  group 4: 8.0 ns plus its insertion
                                       insertion delay                 delay; groups 0 to 3: 6.0 ns plus
                                                                       theirs at the latest
=====================================  ==============================  =================================

A group clock reaches its flops through the ``test_clk`` tree, the group gate,
the clock mux and the group's own tree, while ``scan_en`` comes straight from
its pin. That insertion delay adds to the 1.5 ns up to the next frame, but it
also lets a short ``scan_en`` path reach a lane 3 flop before that flop's slot
4 edge. The path to every group 4 SE pin must therefore be longer than the
group's insertion delay less 0.5 ns.

Sign-off times ``scan_en`` in ``capture`` at both levels, with the test
clocks' 300 ps of setup uncertainty. ``shift`` keeps it at 1, because with it
free the functional paths between the staggered groups would be timed across
2 ns offsets that never carry data in shift. In capture every group has the
same phase, so freeing ``scan_en`` adds only the chain paths, which shift
times anyway. The top counts from ``test_clk`` as in the table. The lane has
no ``test_clk`` and gets a budget against its own clock. The change reaches
its pin at most 8.7 ns after the frame's edge at its flops, which leaves the
lane 1.3 ns and the top 0.2 ns for the wire from the west edge, and never
before that edge. The lane's flow SDC gives ``scan_en`` 870 ps against
``core_clk``, 130 ps inside capture's 1,000 ps, as a margin for extraction.
The top's flow SDC still gives it 1.5 ns against ``core_clk``, and the top's
flow can't time the path into ``test_clkgen`` at all, because ``test_mode`` is
0 there. The clock stage therefore gives the cells in front of
``frame_shift`` and the gate enables a buffer of their own on the root of the
``scan_en`` tree, and capture mode's sign-off run is the check.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are asynchronous at the pins. Each passes a
``reset_sync`` that asserts at once and releases on the second clock edge
after the pin rises. Its two flops are the kit's asynchronous-clear flops and
stay out of the scan chains. Its output forces the domain's handshake outputs
(``s_axis_*_tready``, ``m_axis_tvalid``, ``reg_ack``) low at once, with no
clock edge, and resets the domain's logic. That logic uses synchronous resets,
because no ASAP7 scan flop has an asynchronous one. In test mode the
synchronizer is bypassed and the reset pin drives the domain's reset
directly, which lets the tester control it like any other input. Either
domain can be reset alone.

The core domain has three synchronizers on the one pin. ``u_core_reset``
feeds only the gates that force the stream handshakes low, so that path
stays ahead of the reset tree. ``u_core_logic_reset`` is cleared by it and
drives the logic's tree, releasing two edges later. ``u_core_reset_reg_clk``
runs on ``reg_clk`` and masks ``reg_ack`` for core registers while the core
domain is in reset, and it makes the register port drop a core access that a
register reset has cut where the two resets overlap. The lanes' ``rst_n`` flops form a chain from the tree, so
lane k leaves reset k cycles after lane 0; no tile can reach a lane before
then, because the tile queue is empty after a core reset.

The interface gives the minimum low time of each reset. One clock edge would
reset the logic of either domain. What sets the length is the handshake in
``reg_cdc``, which must be idle on both sides when the reset ends.

==============  ==================  ==================================================================
reset           minimum low time    reason
==============  ==================  ==================================================================
``core_rst_n``  16 ``core_clk``     The register side must see the core side's acknowledge at its idle
                cycles (16 ns)      level before the core leaves reset. That takes two ``reg_clk``
                                    edges through its synchronizer, and the first can come up to one
                                    5 ns period late, which makes 15 ns. Sixteen core cycles cover it.
``reg_rst_n``   4 ``reg_clk``       One edge for the register domain to take its reset and drop a
                cycles (20 ns)      request that the port had not taken. A core access already taken
                                    runs on to its end without an acknowledge, and the port takes no
                                    new request until the handshake is idle, so the length need not
                                    cover it. At the nominal periods such an access is done by the
                                    sixth edge after its request, before the release, and the
                                    register side's acknowledge synchronizer is then back at its idle
                                    level.
==============  ==================  ==================================================================

Both clocks must run during either reset, because each figure counts edges of
the other domain's clock as well as its own.

Scan
----

All flops are scanned except those of the reset synchronizers, the two-flop
synchronizers of ``reg_cdc`` and ``test_clkgen``. The reset synchronizers need
an asynchronous clear, which no ASAP7 scan flop has. The ``reg_cdc``
synchronizers stay out to keep chains from running through the first stage of
a crossing. ``test_clkgen`` stays out for the reason given under *Clocks and
modes*. Clock gates are the kit's ICG with its test enable on ``scan_en``, and
gated registers shift like the others.

A chain stays inside one group and holds at most 500 flops. All chains are
balanced within 5%, meaning the shortest is at least 95% of the longest. The
first plan of 8 chains in the top and 10 in each lane did not survive the
first synthesis, which gave the top 10,044 scannable flops and each lane
4,989. The design now has 22 chains in the top (456 or 457 flops) and 11 in
each lane (453 or 454), 66 in all, so the shortest chain is 99% of the
longest and every chain keeps some 45 flops of room under the limit. If a
count changes, the scan port widths of the interface change with it. A chain of 500 flops takes 500
frames, 5 us, to load.

No chain crosses a group, and no lockup latch is needed. If a crossing is ever
forced, it must run from a later group to an earlier one through a lockup
latch (``DLLx1``) that is transparent while the launching group's clock is
high. The earlier group then captures 2 to 8 ns after the launch.

ASAP7's scan flop ``SDFHx1`` has only a QN output, and each stage of a chain
inverts the bit that passes through it. The test patterns and the shift
simulation count the inversions per chain.

Floorplan
---------

The die is a 2:1 rectangle with the long edge south. The four lanes stand in a
row across the north part, west to east in lane order, separated by plain
channels. The top's logic lies in a band along the south edge, under all four
lanes. The stream pins, the distributor, the drain, the splitter and both skip
macros sit at the band's centre, and ``test_clkgen`` and ``reg_port`` at its
west end. All sizes below are estimates until the first synthesis, and the
measured ones then replace them.

Lane
~~~~

The macros have their pins on one side edge. They stand in two columns along
the lane's west and east edges with their pin edges facing a centre strip of
logic that runs down to the lane's pins, and the west column is mirrored. A
column holds two list banks and one result bank, 2 × 46.8 + 84.0 = 177.6 um,
and that sets the lane's height. The banks stand 0.144 um apart (three M4
tracks), because a bank's lowest M4 pin lies on its bottom edge and can't be
reached within the spacing rule when the bank below abuts it. The gap is less
than a row, so no row fits in it, and the routed lane is 180.63 um high. The result bank is narrower than the column
(16.72 um against 33.25 um) and sits with its pin edge in line with the list
banks'. The 16.5 x 84 um pocket this leaves on the lane's outer edge can only
be reached around the macros. It gets a placement blockage and counts with
the halos.

We define utilization as standard-cell area over the core area less the
macros and their halos, and the floorplan script measures it that way. The
specification's 52% starting utilization then gives the strip's width.

===============  ===============  ===============================================================
figure           value            derivation
===============  ===============  ===============================================================
macro area       9,033 um2        4 × 33.25 × 46.8 + 2 × 16.72 × 84.0
lane cell area   about 3,700 um2  24,000 cells, of them about 4,500 scan flops at 0.36 um2 and
                                  19,500 other cells at about 0.105 um2 (estimate)
placeable area   7,120 um2        3,700 / 0.52
strip width      38.5 um          7,120 um2 over the lane's full height of 185 um
pin-side halo    5 um             room for the M4 pin escape of each column
lane width       115 um           2 × 33.25 + 2 × 5 + 38.5
lane height      185 um           177.6 um column plus 3.7 um at each end for halos and rows
lane core        21,275 um2       115 × 185, of which 9,033 macros and 5,120 halos and pockets
===============  ===============  ===============================================================

A lane has 818 signal pins, all on its south edge. They are three buses of 263
(``ld_a_*``, ``ld_b_*``, ``dr_*``), 7 of tile control, clock and reset, and 22
of test. At one pin on every second M5 track (0.096 um) they would need about
79 um, twice the strip. Using every second track of M3 (0.072 um) as well
gives about 24 pins per um, and the pins then fit in about 34 um at the
strip's foot.

Top
~~~

Only M2, M4 and M6 run horizontally in the band, since M7 is vertical and M8
carries power. About 790 signals pass each side of the centre, namely the two
load buses and the drain's return bus of 263 each. A 40 um band holds about
830 M4 and 620 M6 tracks. The buses take a little over half of them and leave
the rest for the band's logic and the power straps, which is why the band
needs about 40 um of height. Its cell area is small beside that, and routing
rather than utilization sets the band. The band's logic synthesizes to 30,137
cells of 5,440 um2 with 10,067 flops, beside 722 um2 of skip macros. That is
more than twice the estimate of about 14,000 cells that this plan started
from, because the estimate left out the per-lane taps. The distributor keeps a
main and a spare register of each load bus for every lane, and the drain one
of the result bus, which comes to about 6,300 scan flops and their clock gates
and multiplexers.

==========  ============  ==================================================
figure      value         derivation
==========  ============  ==================================================
die width   about 500 um  4 × 115 + 3 × 12 channels + 2 × 2 um margin
die height  about 250 um  half the width for a 2:1 outline
lane row    185 um        the lane height
south band  about 61 um   250 − 185 − 2 × 2 um margin, above the 40 um needed
channels    12 um         the specification's maximum
==========  ============  ==================================================

The 2:1 outline leaves about 21 um more than the band needs. We give it to the
band, where the stream pins, the skip macros and the splitter crowd the
centre.

===========  =====  ==========================================================
edge         pins   contents
===========  =====  ==========================================================
south        878    ``s_axis_a_*``, ``m_axis_*``, ``s_axis_b_*`` (292 each),
                    ``core_clk`` and ``core_rst_n``, in the memory hub's order
west         213    register port (77) and test (136, with 66 scan chains)
north, east  0
===========  =====  ==========================================================

Partitions route M1 to M6, and the top routes up to M7.

Power grid and IR drop
----------------------

A lane's grid has M1 and M2 rails and M5 and M6 straps, and its supply pins
are the M6 straps. The top adds M7 straps and an M8 and M9 mesh over the whole
outline, fed by bumps in a checkerboard at a 50 um pitch. On a 500 x 250 um
die that is 50 bump sites, 25 for VDD and 25 for VSS (an estimate with the
die).

The drops of the two levels add, and the specification's 3% is split
between them. At the workload's power the lane may drop 0.6% and the top
1.8%, and sign-off checks each level against its share. The lane's share is
small because its current only spreads from M6 straps to the rails over
185 um, while the top carries the current of all four lanes from the bumps.
Static drop scales with current, and 2.4% at the workload's power is 3.0% at
1.25 times it, which is the specification's limit. A script of the project
reports the 1.25 times figure.

===========  =====  ==================  =======================
level        share  at 0.7 V (typical)  at 1.25 times the power
===========  =====  ==================  =======================
lane         0.6%   4.2 mV              0.75%
top          1.8%   12.6 mV             2.25%
both levels  2.4%   16.8 mV             3.0%
===========  =====  ==================  =======================

The workload is back-to-back union tiles of distinct doc IDs. Its power window
covers only the steady state, where load, merge and drain run at once in
different lanes, and each SRAM is counted at its accessed figure.

==================  ==================  =======================
macro               accessed (idle)     at the workload
==================  ==================  =======================
64x256, 256x128     5 mW (0.2 mW) each  6 × 5 = 30 mW per lane
128x64              2 mW (0.2 mW) each  2 × 2 = 4 mW in the top
all 26                                  4 × 30 + 4 = 124 mW
==================  ==================  =======================

The logic's share comes from the workload run's activity on the final
netlist. In shift, half the flops of each chain toggle each shift cycle, and
the drop must stay within 3% of each rail with both levels added. The same
script reports that figure.

Port timing budgets
-------------------

The outside world takes 400 ps of a ``core_clk`` cycle on the stream inputs,
450 ps on the stream output, and 2.0 ns each way of a ``reg_clk`` cycle on the
register port. Port budgets count from the mean clock arrival at the domain's
registers. A stream port register in the top can sit up to 50 ps from the
``core_clk`` mean (25 ps inside the top's tree and 25 ps between the top and
the lanes), and a register-port flop up to 25 ps from the ``reg_clk`` mean. We
charge that against the path too.

=====================  ========  ===========  ===================================
port                   external  uncertainty  left for the block
=====================  ========  ===========  ===================================
stream inputs          400 ps    30 ps        1,000 − 400 − 30 − 50 = 520 ps
stream output          450 ps    30 ps        1,000 − 450 − 30 − 50 = 470 ps
register port inputs   2.0 ns    150 ps       5,000 − 2,000 − 150 − 25 = 2,825 ps
register port outputs  2.0 ns    150 ps       5,000 − 2,000 − 150 − 25 = 2,825 ps
=====================  ========  ===========  ===================================

The stream slices and the drain's output registers sit at the band's centre
beside their pins. The 520 ps and 470 ps then cover only the pin's buffer, a
short wire and the flop's setup or clock-to-output. The minimum input delay is
0. With the port register's clock up to 50 ps late and 8 ps of hold
uncertainty, each stream input path needs at least 58 ps plus the flop's hold
time, and the flow adds delay where it falls short.

Verification
------------

The reference model in ``model/`` works at the level of tiles, beats and
register transfers. It gives the expected result packets, the framing checks,
the splitter's boundaries, the list-store placement and the result-bank
addressing, and its tests compare it with a brute-force merge. The
self-checking testbench drives the top level as the interface describes and
checks each result packet, status flag and counter against the model. It has
the twelve runs below, which together must stay short enough for gate-level
and mutant runs to repeat them.

==========================  ======================================================================
run (plusargs)              what it covers
==========================  ======================================================================
``+test=workload``          back-to-back full union tiles of distinct doc IDs, a lane near 992
                            results and the drain at four entries a cycle, the steady-state
                            power window printed as markers
``+test=intersect``         back-to-back full AND tiles, scores near saturation, prints
                            ``FIGURE intersect_tile_cycles``
``+test=lopsided``          full AND tiles with A dense in the first and third quarters, bank
                            collisions and write queues, tile cycles printed beside the even case
``+test=andnot``            AND-NOT tiles, A entries passed unchanged, B empty and B a superset
``+test=random +seed=1``    random lengths, operators, densities and scores, gaps on the inputs
                            and back-pressure on ``m_axis``
``+test=random +seed=2``    the same with another seed
``+test=short``             N = 0 to 4 skip entries, empty lists and results, lengths 1, 31, 32
                            and 33, equal boundaries and empty lanes
``+test=framing``           each framing error, halt and discard, CLEAR and a restart at a tile
                            boundary, a good tile after it, and a lane overflow from a skip table
                            that does not match its postings
``+test=queue``             mixed operators queued ahead, staging changed while tiles run, a
                            starved queue, ``PUSH_FULL`` and ``BAD_DESC``
``+test=regs``              the register map, unlisted addresses, write-one-to-clear, set and
                            clear in one cycle, back-to-back transfers, counters
``+test=reset``             each reset alone in mid-traffic and both together, at the minimum
                            length, in each cycle of a transfer between clocks, an access in the
                            first cycle after release
``+test=testmode``          frame counter held at slot 0, ``test_frame``, group pulses in shift
                            and capture, ``scan_en`` at frame boundaries, reset bypass
==========================  ======================================================================

The scan chains exist only in the netlist. The RTL ``testmode`` run checks the
clock generation, and the shift simulation below checks the chains.

Sign-off
--------

Sign-off is the installed ``signoff`` command, configured in ``signoff/`` for
``merge_lane`` and for ``chamoli_pmu``. The lane runs first, because the top
reads its views. The design is signed off when one run from a clean checkout
(``make signoff``) gives SIGNOFF PASS at both levels and the scripts in the
table below pass. Until then each miss stands in ``signoff/pending`` with its
figure, and a miss of one of the project's scripts is listed under a key
without a colon.

The project's scripts cover what the command does not measure.

==============================  ========================================================  ====================
script                          what it checks                                            limit
==============================  ========================================================  ====================
staggered shift simulation      load, capture and unload of each chain on the final       all bits, with
                                netlist, with the group clocks from ``test_clkgen``       inversions counted
four-state check (Icarus)       no control output unknown after reset (``tready``,        none unknown
                                ``m_axis_tvalid``, ``tlast``, ``tuser``, ``reg_ack``,
                                ``test_frame``)
flat timing                     both levels linked with their parasitics, setup and hold  the specification's
                                across the lane boundary at both corners                  uncertainties
clock offsets                   domain skew, lane means, group skew and means, offsets    the clock budget
                                flop to flop, capture alignment, both corners             table above
SLVT share                      SLVT cells over all cells                                 at most 32%
hold buffers                    hold buffer area over cell area                           under 10%
utilization                     the definition under *Floorplan*                          52% at the start
IR at 1.25 times and shift IR   functional drop scaled by 1.25 and shift drop, each with  3.0% per rail
                                both levels added
==============================  ========================================================  ====================

Where the SDC limits slew on clock paths, a further script reads the slew at
each pin of the clock trees (buffers, gates, muxes and clock pins) at each
corner and mode on the final layout, and fails where one is over.

CI runs ``signoff run --only lock,design,bench`` on each landing, with mutants
from the first landing whose testbench passes and coverage from RTL freeze on.
It also runs ``signoff run --early`` on each level, and the flow through global
placement of ``merge_lane``, which fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply. A
floorplan check holds the placed lane to the utilization, keep-outs, pin
sides, macro orientation, scan chains and routing layers planned here.
