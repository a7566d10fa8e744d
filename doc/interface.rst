CHAMOLI-PMU interface
=====================

CHAMOLI-PMU takes two sorted posting lists a tile at a time, one on each
256-bit AXI4-Stream input, merges them under the tile's operator and returns
the result on a 256-bit AXI4-Stream output in doc-ID order. Tiles are
described to the block through the register port before their data arrives.
This page gives everything that is seen at the ports and registers. The
CHAMOLI-PMU plan says how it is built.

Entries and beats
-----------------

A posting entry is 64 bits.

============  ========  ==========================================
bits          field     meaning
============  ========  ==========================================
``[31:0]``    doc ID    unsigned, strictly increasing within a list
``[47:32]``   tf        term frequency
``[63:48]``   impact    impact score
============  ========  ==========================================

A beat carries four entries. Entry ``i`` (0 to 3) is ``tdata[64*i+63:64*i]``
and is present when ``tkeep[8*i]`` is set. The eight ``tkeep`` bits of an
entry are always equal on the output. On the inputs only ``tkeep[8*i]`` is
read. Present entries are contiguous from entry 0, so a beat holds 0 to 4
entries.

A skip entry has the same 64-bit slot: ``[31:0]`` is the doc ID of posting
``32*k`` of the list and ``[47:32]`` is its index ``32*k``. Bits ``[63:48]``
are zero. Only the doc ID is used by the block.

Tile format on each input
-------------------------

A list of ``L`` postings (0 to 1,920) is sent as follows.

* ``L`` of 1 or more: ``ceil(L/32)`` skip entries in skip beats
  (``tuser`` = 1), then ``L`` postings in posting beats (``tuser`` = 0),
  with ``tlast`` on the last posting beat. Only the last skip beat and the
  last posting beat may hold fewer than four entries.
* ``L`` = 0: exactly one beat with ``tuser`` = 0, no entry present
  (``tkeep`` = 0) and ``tlast`` = 1. No skip beat is sent.

So a full list is 15 skip beats and 480 posting beats. The postings of a
list must be in strictly increasing doc-ID order, and the skip entries must
be the doc IDs of postings 0, 32, 64 and so on. The block does not check the
skip entries against the postings. A table that does not match its postings
still gives the exact result, unless a lane overflows and flags the tile.
Both inputs carry the same tiles in the same order. Tile ``n`` of list A and
tile ``n`` of list B belong together and use the ``n``-th descriptor pushed
into the tile queue.

Operators
---------

==========  =========  ===============================================
``OP``      operator   result
==========  =========  ===============================================
0           AND        doc IDs present in both lists
1           OR         doc IDs present in either list, each once
2           AND-NOT    entries of A whose doc ID is not in B
3           (none)     reserved, a descriptor with it is refused
==========  =========  ===============================================

Where a doc ID is in both lists and the operator is AND or OR, the result
entry carries that doc ID, the sum of both term frequencies and the sum of
both impact scores. Each sum saturates at 0xFFFF. Entries of one list only
(OR) and AND-NOT results are passed unchanged.

Result stream
-------------

Each tile gives exactly one result packet on ``m_axis``, in tile order. The
packet holds the result entries in increasing doc-ID order, four to a beat,
with ``tlast`` on its last beat. A packet of n entries has exactly
max(1, ceil(n/4)) beats. Only the last beat may hold fewer than four
entries, and no empty beat follows a full last beat. A tile with no result
entries gives one beat with ``tkeep`` = 0 and ``tlast`` = 1. The ``tdata``
bits of entries that are not present are not specified. ``m_axis_tuser`` is
1 on the last beat of a tile that had a framing error or a lane overflow, and
0 on every other beat.

Ports
-----

=====================  ===  =====  ==========  ===================================
port                   dir  width  clock       description
=====================  ===  =====  ==========  ===================================
``core_clk``           in   1                  1.0 GHz processing clock
``core_rst_n``         in   1      async       core domain reset, active low
``s_axis_a_tdata``     in   256    core_clk    list A data
``s_axis_a_tkeep``     in   32     core_clk    list A byte keep, read per entry
``s_axis_a_tuser``     in   1      core_clk    1 on a skip beat
``s_axis_a_tlast``     in   1      core_clk    last beat of list A of a tile
``s_axis_a_tvalid``    in   1      core_clk    list A beat valid
``s_axis_a_tready``    out  1      core_clk    list A beat accepted
``s_axis_b_*``         ..   ..     core_clk    list B, as list A
``m_axis_tdata``       out  256    core_clk    result data
``m_axis_tkeep``       out  32     core_clk    result byte keep
``m_axis_tuser``       out  1      core_clk    tile error, on the last beat
``m_axis_tlast``       out  1      core_clk    last beat of a tile's result
``m_axis_tvalid``      out  1      core_clk    result beat valid
``m_axis_tready``      in   1      core_clk    result beat accepted
``reg_clk``            in   1                  200 MHz register clock
``reg_rst_n``          in   1      async       register domain reset, active low
``reg_req``            in   1      reg_clk     request
``reg_we``             in   1      reg_clk     1 for a write
``reg_addr``           in   8      reg_clk     byte address
``reg_wdata``          in   32     reg_clk     write data
``reg_ack``            out  1      reg_clk     transfer done, one cycle
``reg_rdata``          out  32     reg_clk     read data, valid with reg_ack
``test_clk``           in   1                  500 MHz test clock
``test_mode``          in   1      static      1 in scan shift and capture
``scan_en``            in   1      test_clk    1 for shift, 0 for capture
``scan_in``            in   66     shift_clk*  scan chain inputs
``scan_out``           out  66     shift_clk*  scan chain outputs
``test_frame``         out  1      test_clk    1 in slot 0 of each test frame
=====================  ===  =====  ==========  ===================================

A beat moves on a rising ``core_clk`` edge where ``tvalid`` and ``tready``
are both 1. The output follows the AXI4-Stream rules: once ``m_axis_tvalid``
is 1, the block holds it and the other ``m_axis`` outputs steady until the
beat moves. The inputs are looser, because the block takes only beats that
move. A sender may withdraw or change a beat before it moves, and the block
may raise or drop ``tready`` in any cycle. Back-pressure and gaps are allowed
on all three streams in any cycle.

The scan bus width follows the scan chains, which are fixed after synthesis
(see the plan). Bits 0 to 21 are the top's own chains (group 0), and bits
22 + 11k to 32 + 11k are the chains of lane ``k`` (group ``k`` + 1).

Register transfers
------------------

A transfer completes on the rising ``reg_clk`` edge where ``reg_req`` and
``reg_ack`` are both 1. The host raises ``reg_req`` with ``reg_we``,
``reg_addr`` and ``reg_wdata`` and holds all four steady until that edge.
``reg_ack`` is 1 for exactly one cycle per transfer. ``reg_rdata`` holds the
read data in the acknowledge cycle of a read and is 0 in every other cycle,
the acknowledge cycle of a write included. The host may keep ``reg_req`` at
1 after the edge, which starts the next transfer with the address and data
then present.

Registers of the register domain raise ``reg_ack`` on the third ``reg_clk``
edge after the request is driven, at the latest. Registers of the core
domain are reached through a handshake between the clocks and raise
``reg_ack`` by the sixth ``reg_clk`` edge after the request is driven at the
clocks' nominal periods, and by the sixteenth at the other ``reg_clk``
periods that the section *Resets* allows. A read of a write-only register
returns 0. Only ``reg_addr[7:2]`` is decoded. An address that is not listed
reads 0, ignores writes and is answered in the register domain's time. A
transfer that meets a reset completes as the section *Resets* describes.

A core register is read at one ``core_clk`` edge between the request and the
acknowledge, and a write takes effect at the next ``core_clk`` edge. A read
sees a port event if it samples at the second ``core_clk`` edge after the
event's beat moves, or later. For ``QUEUE_LEVEL`` and ``BUSY`` that beat is
the first beat of a tile on either input, and for ``TILE_COUNT``,
``ERROR_COUNT`` and the end of ``BUSY`` it is the ``tlast`` beat on
``m_axis``. ``FRAME_A``, ``FRAME_B`` and ``HALTED`` are set from the cycle
after the faulty beat is checked (see *Framing errors*), and ``OVERFLOW`` is
set before the flagged packet's last beat moves.

Register map
------------

=======  ===============  ======  ======  ==============================================
address  name             access  domain  contents
=======  ===============  ======  ======  ==============================================
0x00     ``ID``           RO      reg     0x43504D55
0x04     ``TILE_OP``      RW      reg     ``[1:0]`` operator of the next descriptor
0x08     ``TILE_LEN_A``   RW      reg     ``[10:0]`` length of list A of the next descriptor
0x0C     ``TILE_LEN_B``   RW      reg     ``[10:0]`` length of list B of the next descriptor
0x10     ``QUEUE_PUSH``   WO      core    a write pushes the descriptor
0x14     ``QUEUE_LEVEL``  RO      core    ``[2:0]`` descriptors waiting (0 to 4)
0x18     ``STATUS``       RO/W1C  core    sticky flags, below
0x1C     ``CONTROL``      WO      core    ``[0]`` CLEAR
0x20     ``TILE_COUNT``   RO      core    result packets sent, wrapping at 2^32
0x24     ``ERROR_COUNT``  RO      core    packets sent with ``m_axis_tuser`` = 1, wrapping
=======  ===============  ======  ======  ==============================================

``TILE_OP``, ``TILE_LEN_A`` and ``TILE_LEN_B`` are staging registers. Their
upper bits read 0. A write to ``QUEUE_PUSH`` (any data) copies the three into
the tile queue as one descriptor. Changing a staging register never changes a
descriptor already pushed, so an operator written while a tile runs applies
only to descriptors pushed after the write.

=====  ===============  ========================================================
bit    name             set when
=====  ===============  ========================================================
0      ``FRAME_A``      list A had a framing error
1      ``FRAME_B``      list B had a framing error
2      ``OVERFLOW``     a lane dropped a write because its store was full
3      ``PUSH_FULL``    a push was refused because the queue held four descriptors
4      ``BAD_DESC``     a push was refused for operator 3 or a length over 1,920
5      ``HALTED``       set with bit 0 or 1, cleared only by CLEAR
8      ``BUSY``         (live, not sticky) a tile is being received, merged or sent
=====  ===============  ========================================================

Writing 1 to bits 0 to 4 clears them. Writing 0 leaves a bit alone, and bits 5
and 8 ignore writes. Where a flag is set and cleared in the same cycle, it is
set. ``CONTROL`` reads 0. Writing 1 to CLEAR empties the tile queue, clears
``HALTED`` and, if the block was halted, makes each input take its next beat
as the first beat of a new tile. Tiles that have already started are finished
as usual.

The tile queue
--------------

The queue holds four descriptors (operator, length A, length B) on
``core_clk``. A tile starts when the block takes the first beat of the tile
on either input, and its descriptor is popped then. While the queue is empty
and no tile has started, both inputs hold ``tready`` at 0, so a tile's data
always waits for its descriptor. A push that arrives while the queue holds
four descriptors is refused and sets ``PUSH_FULL``, even if a tile starts in
the same cycle. A push that is both made to a full queue and carries a bad
descriptor sets both flags. Neither input takes a beat of the next tile,
skip beats and the empty beat of an empty list alike, until both lists of
the current tile have ended.

Within a tile, the posting beats wait for the split. They move on, and the
inputs take posting beats again, within 56 ``core_clk`` cycles of the later
list's last skip beat, provided that the lanes have taken the previous
tile's beats.

Framing errors
--------------

Each input is checked against the tile's descriptor. These are framing
errors:

* a skip beat where a posting beat is due, or a posting beat while skip
  entries are still due;
* more or fewer skip entries than ``ceil(L/32)``;
* ``tlast`` before ``L`` postings have arrived, no ``tlast`` on the beat
  that brings the count to ``L``, or a beat that takes the count past ``L``
  (for ``L`` = 0, a first beat that is not the empty beat);
* a beat with fewer than four entries that is not the last of its section,
  or whose present entries are not contiguous from entry 0.

Each input checks its beats in order, and a beat is checked only once the
beat ahead of it has moved on. A tile's posting beats wait for the split as
described above, and a beat waits while a lane that it goes to is busy, so a
faulty beat can be taken well before it is checked. The input takes no
further beat until then. An error takes effect in the cycle where its beat
is checked. For example, in a tile of 300 postings on each list whose second
B posting beat holds two entries, that beat is taken while the first posting
beat waits for the split, and both inputs then hold ``tready`` at 0 for about
46 cycles before the error takes effect. Behind a lane that is still busy
with the previous tile the wait is longer, and ``STATUS`` shows only
``BUSY`` meanwhile.

Beats that were taken but not checked are discarded. From the cycle after
the check until CLEAR is written, both inputs hold ``tready`` at 1 and
discard every beat, no new tile starts, and ``HALTED`` and ``FRAME_A`` or
``FRAME_B`` are set. Both flags are set only where both inputs fail their
checks in the same cycle, because after the first error the other input is
no longer checked. ``ERROR_COUNT`` counts the tile when its packet is sent.
The tile is finished at once with the entries taken so far, and its result
packet ends with ``m_axis_tuser`` = 1. The contents of that packet are not
specified beyond the packet format. Software stops the memory hub,
writes CLEAR, pushes the next descriptors and restarts both streams at a tile
boundary. A descriptor pushed while the block is halted is emptied by the
CLEAR. A lane overflow also flags the tile's packet but does not halt, and
the contents of that packet are not specified either.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are asynchronous at the pins. Either domain
may be reset alone, and both clocks must run during a reset. At power-up both
resets must be low together, and the minimum times below then hold from any
starting state.

=================  =======================  ============================================
reset              minimum low time         while low
=================  =======================  ============================================
``core_rst_n``     16 ``core_clk`` cycles   ``s_axis_*_tready`` and ``m_axis_tvalid``
                                            are 0, and a core register gives no
                                            ``reg_ack``
``reg_rst_n``      4 ``reg_clk`` cycles     ``reg_ack`` and ``reg_rdata`` are 0
=================  =======================  ============================================

These minimum times hold with ``core_clk`` at 1.0 GHz and any ``reg_clk``
period of 5 ns or more (the register port is timed at 5 ns). ``core_rst_n``
must also stay low for at least three ``reg_clk`` cycles, which is longer
than 16 ``core_clk`` cycles once the ``reg_clk`` period exceeds 5.33 ns.

The handshake outputs fall as soon as the reset pin falls, before any clock
edge, so no beat and no transfer completes while a reset is asserted. Each
reset leaves its domain's outputs low until its second clock edge after the
pin rises. Beats are taken from then on, and register requests from the
third ``reg_clk`` edge after ``reg_rst_n`` rises.

A core reset empties the tile queue, clears the status flags (``HALTED``
too) and counters, and drops every tile in flight. The register domain keeps
its staging registers. A transfer to a core register that is pending, or
arrives, while the core domain is in reset is held, and its access is made
once the core domain is out of reset. What the host sees of a core-register
transfer that meets a core reset depends only on whether the transfer had
completed when ``core_rst_n`` fell.

=====================  ==========================  =========================================
transfer at the fall   a read returns              a write
=====================  ==========================  =========================================
completed              the value before the reset  was carried out, and the reset clears it
not completed          the value after the reset   is carried out exactly once, after the
                                                   reset
=====================  ==========================  =========================================

At the clocks' nominal periods, a transfer that had not completed at the
fall completes within seven ``reg_clk`` cycles after ``core_rst_n`` rises. For
example, a read of ``QUEUE_LEVEL`` with two descriptors queued returns 2 if
it completed before the fall and 0 otherwise, and a push still pending at
the fall leaves one descriptor in the queue after the reset. Software that
resets the core domain alone must therefore not repeat a write that was
still pending when it lowered ``core_rst_n``.

A transfer made while only the core domain is in reset completes within
eight ``reg_clk`` cycles after ``core_rst_n`` rises, at the nominal periods.
The longest case is a transfer made in the first cycle after a register
reset that ended just before ``core_rst_n`` rose.

One case falls outside the table. ``reg_ack`` and ``reg_rdata`` are forced to
0 without a clock, so a reset pin that falls inside the setup and hold window
of the ``reg_clk`` edge that completes a read can leave the host with
``reg_ack`` at 1 and only part of ``reg_rdata``. A read that completes on the
``reg_clk`` edge nearest the fall of either reset must be discarded and
repeated.

A register reset clears the staging registers. The core domain keeps its
state and tiles continue. The port takes a request at the first rising
``reg_clk`` edge after ``reg_req`` is driven, also where ``reg_req`` stays at
1 over the edge that completes the transfer before it. The exceptions: no
request is taken before the third ``reg_clk`` edge after a register reset's
release, or before the edge after a cut transfer is made. A core-register
transfer that the port has taken runs on through a register reset to its
end, without ``reg_ack``, so a write that a register reset cuts takes effect
exactly once or not at all, depending only on whether the port had taken its
request when ``reg_rst_n`` fell and on whether a core reset overlaps the
register reset (below).

=====================  ==========================  ==============================================
request at the fall    the write                   the host after the reset
=====================  ==========================  ==============================================
taken                  is carried out once,        writes the staging registers again and does
                       unless a core reset         not repeat the write
                       overlaps (below)
not taken              is not carried out          writes the staging registers again and
                                                   repeats the write
=====================  ==========================  ==============================================

For example, a push driven just after a ``reg_clk`` edge is taken on the next
edge. A fall of ``reg_rst_n`` before that edge leaves the queue as it was, and
a fall after it queues the descriptor once. A fall inside the setup and hold
window of the edge that takes the request leaves the outcome open, so a host
that may reset the register domain during a write lowers ``reg_rst_n`` away
from the rising edges of ``reg_clk``.

After the release the port takes requests from the third ``reg_clk`` edge,
or, where a cut transfer is still being made, from the edge after it is made,
at most sixteen ``reg_clk`` cycles after its request (six at the nominal
periods). A core reset that comes before then holds the cut transfer, which
is then made once after the core reset like any transfer pending at its fall.
Where the core reset overlaps the register reset, the cut transfer is
dropped, and the core reset clears whatever the write would have changed.
The two overlap where each reset pin falls before the second rising
``reg_clk`` edge after the other pin rises. For example, a push held over a
core reset is dropped where ``reg_rst_n`` falls before the second rising
``reg_clk`` edge after ``core_rst_n`` rises, and is made once where it falls
after that edge, so ``QUEUE_LEVEL`` then reads 0 or 1. A fall inside the
setup and hold window of that edge leaves the outcome open. The first
transfer after a register reset completes normally.

Test
----

``test_mode`` is 1 throughout scan testing and 0 in mission mode.
``scan_en`` must be 0 whenever ``test_mode`` is 0. It is the test enable of
every clock gate, and at 1 in mission mode the block takes postings before
the split and the next tile's skip beats early.
``test_frame`` is 1 while ``test_mode`` is 0. A mod-5
counter on ``test_clk`` divides time into 10 ns frames of five 2 ns slots and
is held at slot 0 while ``test_mode`` is 0. ``test_frame`` is 1 in the
``test_clk`` cycle of slot 0, so a tester locks to the frame from it. The
group clocks are ``test_clk`` pulses, one per frame: in shift (``scan_en`` =
1) group ``k`` pulses in slot ``k``, and in capture every group pulses in
slot 0. ``scan_en`` is sampled once a frame, on the falling ``test_clk``
edge in slot 4, and the value taken there holds for the whole next frame, so
a change never adds or drops a group pulse. The tester changes ``scan_en``
only in slot 4, both ways, 0.5 ns after that slot's rising ``test_clk`` edge:
it lowers it after group 4's shift pulse to go to capture, and raises it in
slot 4 of the capture frame to go back to shift. A change earlier in the
frame would reach the scan flops of groups 0 to 3 inside their hold window,
and capture mode times it only in slot 4.
Group 0 is the top's own registers, and group ``k`` + 1 is lane ``k``.
Scan input of a chain changes after its group's pulse and is sampled at the
next one, and its scan output is read before its group's next pulse. In test
mode both reset synchronizers are bypassed, and the reset pins act directly.
``core_clk`` and ``reg_clk`` are not used while ``test_mode`` is 1. In capture
(``scan_en`` = 0) every group pulses once a frame in slot 0, so the whole
block runs one cycle a frame on those pulses and works as in mission mode.

Partition ports
---------------

``merge_lane`` is hardened once and placed four times. All its ports are on
its south edge.

=================  ===  =====  =============================================
port               dir  width  description
=================  ===  =====  =============================================
``clk``            in   1      core_clk in mission mode, the group clock in test
``rst_n``          in   1      synchronous reset, active low
``tile_op``        in   2      operator, read with ``tile_start``
``tile_start``     in   1      one cycle, starts a tile in this lane
``lane_idle``      out  1      1 when the list store is free for ``tile_start``
``lane_overflow``  out  1      with ``dr_last``: the tile dropped a write
``ld_a_data``      in   256    list A beat, entries in their stream places
``ld_a_mask``      in   4      entries of the beat that belong to this lane
``ld_a_last``      in   1      last beat of list A for this lane and tile
``ld_a_valid``     in   1      beat valid
``ld_a_ready``     out  1      beat accepted
``ld_b_*``         ..   ..     list B, as list A
``dr_data``        out  256    result entries, packed from entry 0
``dr_mask``        out  4      entries present, contiguous from entry 0
``dr_last``        out  1      last beat of this lane's result for the tile
``dr_valid``       out  1      beat valid
``dr_ready``       in   1      beat accepted
``test_mode``      in   1      1 in scan test
``scan_en``        in   1      1 for shift
``scan_in``        in   11     scan chain inputs
``scan_out``       out  11     scan chain outputs
=================  ===  =====  =============================================

A tile in a lane starts with ``tile_start``, which the top raises only in a
cycle where ``lane_idle`` is 1. From the next cycle on, the lane takes the
list A and list B beats of its range. Every tile gives each lane exactly one
``ld_a_last`` and one ``ld_b_last`` beat, which may have an empty mask. The
mask of a beat is a contiguous run of entries. The lane keeps only the
position of a list's first entry and the end of its last word. Of the beats
of a list that hold entries, only the first may therefore start after entry
0 and only the last may end before entry 3, and every beat between them
holds four entries. Other masks are not allowed. The lane merges once both
lists have ended, and returns exactly one result packet per tile on
``dr_*``, ending with ``dr_last``. A tile without results gives one beat with
``dr_mask`` = 0 and ``dr_last`` = 1. Once ``dr_valid`` is 1, the lane holds
it and the other ``dr_*`` outputs steady until ``dr_ready`` takes the beat.
``lane_overflow`` is 1 while the ``dr_last`` beat of a tile that lost a
write is offered, and 0 in every other cycle.

A lane stores both lists of a tile in 256 words of four entries, list A
from the bottom and list B from the top, one word per beat that holds an
entry. A word that would reach the other list's words is dropped and the
tile is flagged. The top gives an entry to lane j where j is the number of
boundaries at or below its doc ID (see the plan for the boundaries).

The lane registers ``rst_n`` once, so ``lane_idle``, ``ld_a_ready`` and
``ld_b_ready`` are 0 from the second ``clk`` edge with ``rst_n`` low, and a
lane takes no load beat from the third edge of its reset on (checked by the
lane's own bench, ``merge_lane_tb``). A ``tile_start`` taken in the first
cycle of a reset is dropped by the reset like any tile in flight.
