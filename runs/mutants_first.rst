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
