First mutant runs, and a read of the RTL that Verilator got wrong
=================================================================

The mutant check first runs every bench run on the RTL as Yosys reads and
writes it, with no mutant on. That run failed at both levels (``bench_first``):
result bank 1 of every lane was written at address 0 with data 0.

Cause
-----

``lane_result`` picked the half of the bank address and write data with a
variable-base part-select on the left of a blocking assignment::

    bank_addr[8*word_count[0] +: 8] = word_count[8:1];
    bank_wd[128*word_count[0] +: 128] = {stream[1], stream[0]};

Yosys turns each into a mask and a shift whose offset is signed and negative
(``-(8*word_count[0])``), and writes the shift back as
``x[$signed(off) +: W]``. Verilator 5.046 takes a negative base as 0, so the
entry lands in the wrong half and the mask removes it. A two-line case shows
it: ``v[$signed(-8) +: 16]`` of ``8'hA5`` is ``a5xx`` in Icarus and ``00a5``
in Verilator. Verilator's own SELRANGE warnings in the bench build pointed at
these lines. ``splitter`` had the same form once, for the boundary it writes.

Fix
---

Both now select the half or the boundary with an ``if`` or a ``case`` on
fixed part-selects. Yosys equivalence (``equiv_make``, ``equiv_simple -seq
2``, ``equiv_induct``) shows the new ``lane_result`` equal to the old one at
widths 1 to 4 and the new ``splitter`` equal to its old self, and fails on a
deliberately wrong edit. The RTL's own bench results did not move.

Results
-------

======  ========================  ========================  =======
level   all modules               control logic             time
======  ========================  ========================  =======
top     26 of 30 caught (86.7%)   20 of 20 caught           302 s
lane    30 of 30 caught           19 of 20, 1 set aside     184 s
======  ========================  ========================  =======

Both pass their bars (85% and 70%). These survive and still need a test that
sees them::

    survivor 0 (all): rtl/splitter.v:216: u_splitter.entries_b[4] inverted in
        'up_high_b_next < {1'b0, entries_b}', in the logic of u_splitter.up_valid_b
    survivor 10 (all): rtl/lane_load.v:148: u_lane2.u_load.a_words_next[3] stuck at 0
    survivor 13 (all): rtl/sram_result.v:21: u_lane3.u_result0.ce_q stuck at 1
    survivor 25 (all): rtl/clock_mux.v:13: u_test_clkgen.u_clk_mux_lane3.clk_test stuck at 1
    survivor 109 (lane, control): rtl/lane_load.v:236: u_merge.u_prefetch_a.rst_n stuck at 1

CI on a fresh clone, with this RTL, took 11 minutes 36 seconds and passed.

Better tests for the survivors
------------------------------

Two bench additions answer two survivors, from the mutant report of the run
that followed::

    10,all,caught,test=framing,"rtl/lane_load.v:148: u_lane2.u_load.a_words_next[3] stuck at 0 ..."
    25,all,caught,test=testmode,rtl/clock_mux.v:13: u_test_clkgen.u_clk_mux_lane3.clk_test stuck at 1 ...

* ``framing`` now ends with a deliberately overflowing OR tile (816 A and
  224 B postings, skip tables that send every posting to lane 2), sized so
  that list A first meets list B's words at A word 200, where bit 3 of the
  count is set. The packet must carry ``m_axis_tuser`` and
  ``STATUS.OVERFLOW``.
* ``testmode`` now runs three tiles in capture mode (``test_mode`` = 1,
  ``scan_en`` = 0), where every group pulses once a frame in slot 0, so a dead
  lane clock stops its packets.

The top now catches 28 of 30 (93.3%) and 20 of 20 in control logic; the lane
30 of 30 and 19 of 20. Still surviving:

* survivor 0, the splitter's ``up_valid_b``: the mutated compare does differ
  in the random, short and workload runs, but at every final pick seen the
  search had already converged, so the flag was never selected. Stacked and
  interleaved skip tables did not reach it either. Not proved unreachable.
* survivor 13, ``u_lane3.u_result0.ce_q`` stuck at 1: the bank's write enable
  is only raised with its chip enable, so the extra accesses are reads whose
  data nothing uses. Only power would show it.
* lane survivor 109, ``u_merge.u_prefetch_a.rst_n`` stuck at 1: a new
  ``reset`` case (five core resets 700 to 1,500 cycles into a full OR tile,
  each followed by a good tile) does not catch it.

Result-bank read order
----------------------

Survivor 13 is now caught by a check inside the ``fakeram_256x128`` model
(``tb/result_bank_check.v``). A result bank is read only as the drain asks:
at row 0 or at the row after the last read, at the next row in the cycle
after a read, and at row 0 first after a write. Any other read stops the
run. From ``signoff run --only mutants -j 2``::

    13,all,caught,test=testmode: ERROR at 55.500 ns: ...u_lane3.u_result0.u_macro.u_check:
        result bank read at row 0 in the cycle after row 0

The top then catches 30 of 30 and 20 of 20. A scratch copy of the RTL with
``ce_q`` loading 1 outside reset failed all 12 bench runs and the Icarus
x-check the same way. The check is plain Verilog so that the Icarus and
Verilator scripts compile it, and that costs it three things. It can't see
its lane's other bank, so a single stray read at row 0 or at the row after
the last read passes. It has no bench hook to arm it, so it arms itself
after 48 cycles at one clock period with no write and the address at row 0,
and stands down when the period changes (a switch to or from the test
clocks). The shortest quiet stretch after a reset in the bench's runs was
157 cycles, and the mission-mode gaps between scan phases 24 and 31, so 48
is tuned to this bench; if a future bench never gives 48 such cycles, the
check stays silent. It stops at the first error instead of counting.

Lane survivor 109
-----------------

The mutant's name points at the list A prefetch, but ``u_merge.u_prefetch_a.rst_n``
is only the name that synthesis gave the lane's registered reset net
(``reset_n`` in ``rtl/merge_lane.v``). The mutation sits in one use of that
net, the reset branch at ``rtl/lane_load.v:236``, and only in the logic of
``u_load.b_ready``, as the mutated netlist shows::

    assign _0713_ = _1589_ | _0759_[109];    // _1589_ <= rst_n
    assign _0234_ = _0713_ & _1106_;
    _1633_ <= _0234_;  assign ld_b_ready = _1633_ | _0759_[53];

So ``ld_b_ready`` stays 1 for one more edge of a lane reset, and no other
state survives. From the top this can never be seen. The tap's ``out_valid``
is cleared by the top's own reset an edge before the lane's, and no beat can
reach the tap again before the lane has left reset and been started anew.
A scratch print in a hand-mutated copy fired 7 times in the bench's
``reset`` run, always with ``ld_b_valid`` at 0.

The lane now has a bench of its own, ``tb/merge_lane_tb.sv``, for what its
ports allow and the top never drives. It starts a tile, offers list B beats
without a break, lowers ``rst_n`` in mid-load, and fails on any load beat
taken from the third ``clk`` edge of the reset on (the rule is in the
interface description, *Partition ports*). It passes on the RTL and failed
on the hand-mutated copy at edge 3. Added to the lane's configuration as an
extra bench, ``signoff run signoff/merge_lane.toml --only bench,mutants -j 2``
gave::

    109,control,caught,merge_lane_tb.test=lane_reset,"rtl/lane_load.v:236: ...
        in the logic of u_load.b_ready"
    PASS  bench        15 of 15 items passed, 339 s
    PASS  mutants      2 of 2 items passed, 476 s
    control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)

The tool still notes that the design's own bench alone catches 95.0% in
control logic, which is what counts at a release, so 109 stays a survivor
there (the bar is 70%). The lane bench checks only this rule, against no
reference model.
