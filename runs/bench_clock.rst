Testbench clocks at the exact period
====================================

The testbench toggled ``clk`` and ``cmd_clk`` with ``#(period / 2.0)`` and
``#(cmd_period / 2.0)`` under a precision of 1 ps. At ``+period_ns=8.333``
(revision 2.1) the half period of 4.1665 ns was rounded to 4.167 ns at every
edge, so the bench applied 8.334 ns. Sign-off's bench group reported that
period, and the retire figure, which the bench divides by the period it was
asked for, missed its goal in the release 2.1 run::

    clock/clk      period_ns is 8.333; the runs applied 8.334 ns
    FIGURE retire_cycles 2.0002
    note: measured stretch of 600 retires from 275593 to 285577 ns
    goals          fail bench_retire_cycles: 2.0002 (at most 2)

The chip itself kept its rate: 9,984 ns over 599 intervals is 16.668 ns, two
cycles of 8.334 ns.

Fix
---

Each generator now counts its edges and delays to the time of edge n from its
own start, rounded to the picosecond in integer arithmetic. With the period
in whole femtoseconds P, edge n lies at (n P + 1000) / 2000 ps, so every
edge is within half a picosecond of its ideal time and the error never adds
up. Only the conversion of the period to femtoseconds rounds a real number,
with an error far below one femtosecond. Rounding n times 4.1665 ns to the
picosecond directly would not be safe, because 8.333 x 500 is 4166.4999...
in floating point and rounds down. ``cmd_clk`` keeps its start 0.3 core
periods after the case is read and its period of ``period x setup / 1000``.

The first edges at 8.333 ns, read from four-state waveform dumps of the
``latency`` case with the released bench and with the new one:

.. list-table::
   :header-rows: 1

   * - edge
     - released bench, ns
     - new bench, ns
   * - ``clk`` rise 1, fall 1
     - 4.167, 8.334
     - 4.167, 8.333
   * - ``clk`` rise 2, rise 3
     - 12.501, 20.835
     - 12.500, 20.833
   * - ``clk`` rise 21,687 (the last of the case)
     - 180,735.291
     - 180,713.605
   * - ``clk`` rise to rise, high phase
     - 8.334, 4.167
     - 8.333, 4.166 (low 4.167)
   * - ``cmd_clk`` rise 1, rise to rise
     - 6.667, 8.334
     - 6.667, 8.333

At 10 ns no edge moves. Half the core period is 5,000 ps. Half of
``cmd_clk``'s period is 5,000 ps in every case but ``fast_cmd``, whose setup
word (950 in all four revisions) gives 9.5 ns and 4,750 ps. These are whole
picoseconds, so n times the half period is exact in both generators.

Period check
------------

A new block, ``period_check``, compares each rising edge of ``clk`` with the
first one plus a whole number of ``+period_ns`` periods, in femtoseconds, and
stops the run when an edge is more than 1 ps from its place. It reports
through ``fail()`` and then prints the ``BENCH FAIL`` line, so both
tb/run_bench.py and sign-off count the run as failed. The old generator
drifts by 1 ps a cycle at 8.333 ns, so it is stopped at the second rise after
the first. The check costs one subtraction and one compare a cycle.

``make rev2_1-bench-clock-bad`` restores both old delays by sed in a copy of
the bench (each substitution must match once), runs the 2.1 ``latency`` case
with it and requires the failure, then passes the bench as it is on the same
case::

    FAIL     0.0 s  test=latency,seed=1,revision=2.1
          error at 20.8 ns: clk rise 2 is 2000 fs from its place at a period of 8.333 ns
          BENCH FAIL 1 errors, first: clk rise 2 is 2000 fs from its place at a period of 8.333 ns
    PASS     0.7 s  test=latency,seed=1,revision=2.1  FIGURE latency_cycles 15

The check watches ``clk`` alone. ``cmd_clk`` is placed by the same edge
function, but a fault in its own generator would not be caught.

The 30 mA pad in the testbench
------------------------------

tb/models/sg13g2_io_pads.v now has ``sg13g2_IOPadOut30mA``, with its four
supply pins and ``pad = c2p``, the function that the kit's pad Liberty gives
it (the same as the 16 mA pad's). 2.1 puts ``rsp_clk`` on this pad, so the
testbench's own build of 2.1 compiles now, and ``make rev2_1-bench-sim`` runs
its twelve runs in the four-state simulator as ``make tags128-bench-sim`` does
for 2.0.

``rev2_1-bench-bad`` no longer swaps the pad for the 16 mA one. It still
fails the design whose ``cmd_ready`` takes the read side's reset, with the
same two lost beats::

    FAIL     1.9 s  test=command_reset,seed=1,revision=2.1
          error at 569705.4 ns: response beat 0 58c0, expected 5849
          error at 596546.0 ns: response beat 0 22c0, expected 2244

An earlier run of the target, with the old bench and the 16 mA swap, saw
them at 569,773.7 and 596,617.6 ns, the same cycles at 8.334 ns.

Change against the release
--------------------------

``git diff --stat 855da3d -- tb/``::

    tb/amasya_tb.sv            | 35 +++++++++++++++++++++++++++++++++--
    tb/models/sg13g2_io_pads.v | 11 +++++++++++
    2 files changed, 44 insertions(+), 2 deletions(-)

.. list-table::
   :header-rows: 1

   * - hunk
     - what it does
   * - tb/amasya_tb.sv, @@ -157,23 +157,54 @@
     - the function ``edge_ps``; ``core_clock`` and ``command_clock`` count
       their edges and delay by the difference of two edge times; the block
       ``period_check``
   * - tb/models/sg13g2_io_pads.v, @@ -22,6 +22,17 @@
     - the module ``sg13g2_IOPadOut30mA``

Nothing else in tb/ differs from 855da3d.

Results at 8.333 ns (revision 2.1)
----------------------------------

All runs below were made on commit 70c809c with the files of this change in
the working tree (tb/ as committed in 55c31ba), in the build folder
build/h_bench, and compare with the release 2.1 run. Sign-off's design,
bench, coverage and mutants groups, and goals::

    signoff run signoff/amasya_2_1.toml --only design,bench,coverage,mutants,goals \
        --out build/h_bench/so_2_1 -j 4

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        17 of 17 items passed, 47 s
    PASS  coverage     4 of 4 items passed, 50 s
    PASS  mutants      2 of 2 items passed, 294 s
    ERROR goals        2 of 3 items passed, 0 s
            error die_area_um2: this run measured no figure die_area_um2; ...

``die_area_um2`` needs the layout groups, which this run left out. The two
bench goals passed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 run
     - new bench
   * - ``clk`` applied
     - 8.334 ns
     - 8.333 ns
   * - ``cmd_clk`` applied
     - 7.916, 8.334 ns
     - 7.916, 8.333 ns
   * - retire cycles (``workload``)
     - 2.0002, goal failed
     - 2.0000, goal passed
   * - measured stretch of 600 retires
     - 275,593 to 285,577 ns
     - 275,560 to 285,543 ns
   * - latency cycles (``latency``)
     - 15
     - 15
   * - lines, branches
     - 100% (616), 100% (237)
     - the same
   * - mutants, control mutants
     - 28 of 30, 20 of 20
     - the same, with the same draw and survivors

The stretch moves 33 ns earlier, and commit 7407a58 moves the power window
of signoff/amasya_2_1.toml with it, to 275,560 to 285,543 ns.

Every case of 2.1 in the four-state simulator, on the RTL, passed 12 of 12.
The command was that of ``make rev2_1-bench-sim`` with a copy of
rev2_1/design.json in the build folder, so that its files stay there::

    python3 tb/run_bench.py --design build/h_bench/rev2_1/design.json --threads 2 \
        -- $(call SIMULATE,build/h_bench/rev2_1/tb/files.f,amasya_tb,1)

    PASS     1.3 s  test=workload,seed=1,revision=2.1  FIGURE retire_cycles 2.0000
    PASS     1.1 s  test=latency,seed=1,revision=2.1  FIGURE latency_cycles 15
    ...
    12 passed, 0 failed, 25.1 s of runs

Each of the twelve prints the same lines as sign-off's two-state run of the
same case.

On the netlists of 2.1 (routed DEF bf85cabfba73, netlist
build/rev2_1/route/amasya_routed.v, nothing rebuilt) we ran what the other
revisions run on theirs:

.. list-table::
   :header-rows: 1

   * - run
     - command
     - result
   * - bench on the synthesized and the routed netlist, from three random
       starts and from all ones (two-state, the MBIST runs among them)
     - ``signoff run signoff/amasya_2_1.toml --only gatesim --out
       build/h_bench/so_2_1_gatesim -j 4``
     - 24 of 24 passed, 338 s
   * - four-state reset
     - ``make rev2_1-reset-xcheck SIGNOFF_WORK=build/h_bench/signoff_work``
     - 0 unknown samples of control outputs in 400 core cycles
   * - scan shift (two-state)
     - ``make rev2_1-scan-shift SIGNOFF_WORK=build/h_bench/signoff_work
       THREADS=4``
     - 8 of 8 chains, 1,126 edges each way at 40 ns
   * - stuck-at and transition pattern sets, four-state, every strobe
     - scripts/pattern_sim.py as ``make pattern-sim-2.1`` runs it, with
       ``--work build/h_bench/pattern_sim/SET --parts 4``
     - stuck-at 4,657 patterns, 35,980,056 strobes, 0 mismatches (683 s);
       transition 7,987 patterns, 60,677,197 strobes, 0 mismatches (1,116 s)

The reset check and the pattern simulation have benches of their own, which
this change does not touch, and they give the release run's figures again.

Results at 10 ns (revisions 1.0, 1.1 and 2.0)
---------------------------------------------

::

    signoff run signoff/amasya.toml --only design,bench,coverage,mutants --out build/h_bench/so_1_0 -j 4
    signoff run signoff/amasya_1_1.toml --only design,bench,coverage,mutants --out build/h_bench/so_1_1 -j 4
    signoff run signoff/amasya_tags128.toml --only design,bench,coverage,mutants --out build/h_bench/so_2_0 -j 4

Each passed every group. Item by item against the release 2.1 run's reports
(build/signoff/amasya, amasya_1_1 and amasya_tags128), the 37 items of the
four groups and the 10 figures they give are the same in status and text for
each revision: every run passes, the clocks are applied at 10.0 ns (9.5 ns
for ``cmd_clk`` in ``fast_cmd``), retire 2.0, latency 15, lines and branches
100% (611 and 234 for 1.0, 616 and 237 for 1.1 and 2.0), mutants 28 of 30 and
20 of 20. Only the run time (``rtl_simulation_s``) differs.

The mutant tables draw the same mutants, with the same survivors. In the
column that says how a mutant was caught, some mutants end as ``hung``
rather than ``caught``, or are first caught by another run: 11 rows for 1.0,
1 for 1.1, 12 for 2.0 and 7 for 2.1 against the release run. Each mutant run
has a CPU-time limit and the runs go side by side, so this column depends on
the machine's load. A second run of 1.0's mutants with the released bench
(``--only bench,mutants`` on a copy of the configuration) also differs from
the release run, in 2 rows, and from the new bench's run in 11. Run alone,
mutant 16 of 1.0 (``hung`` with the new bench) takes 6.27 s of CPU with the
released bench and 6.35 s with the new one, against a limit of 11 s.

The stimulus is the same at 10 ns. Every case of the three revisions ran in
the four-state simulator with the released bench and with the new one, each
dumping the whole design to a waveform file. In all 36 pairs the printed
output is identical byte for byte, and every signal that both dumps hold
(3,176 for 1.0, 3,177 for 1.1 and 2.0, among them every pin of the chip and
every register outside the memory arrays, which the dumps leave out) changes
at the same times to the same values. That is 187,688,456, 209,459,767 and
225,266,239 value changes for the three revisions. The new
bench adds five variables of its own (the edge counters, ``first_rise``,
``rises`` and ``offset_fs``). The same 36 runs in the two-state simulator, as
tb/run_bench.py builds it, print identical lines as well. The comparison
script is not part of the repository.

Power is measured on the routed netlist with the workload's activity, so we
ran sign-off's power group on the layouts that the release run judged
(1.1: DEF 7bcc899e07b7)::

    signoff run signoff/amasya_1_1.toml --only parasitics,power --out build/h_bench/so_1_1_power -j 4

    PASS  parasitics   3 of 3 items passed, 105 s
    PASS  power        5 of 5 items passed, 105 s
    figures: power_mw=144.02

All 14 figures of the two groups equal the release run's to the last digit,
144.0166 mW among them.

The same command gives 1.0 144.0014 mW and 2.0 163.0976 mW (DEFs
4c806e5511bb and 4d7fcf577fb5), again with all 14 figures equal. For 2.1 the
power window moves with the stretch. With the window that
signoff/amasya_2_1.toml held before 7407a58, the old stretch, the new bench gives
199.4855 mW. With the window moved to 275,560 to 285,543 ns in a copy of the
configuration it gives 199.8504 mW, against 199.6986 mW in the release run:

.. list-table::
   :header-rows: 1

   * - 2.1 power
     - release run
     - new bench, old window
     - new bench, new window
   * - total, mW
     - 199.6986
     - 199.4855
     - 199.8504
   * - macros, pads, clock, mW
     - 75.494, 69.598, 14.830
     - 75.295, 69.601, 14.830
     - 75.531, 69.693, 14.836
   * - window, ns
     - 9,984
     - 9,984
     - 9,983

The IR figure of 2.1 is scaled from this power and was not run again.

Not run
-------

- ``make rev2_1-bench-sim`` itself, which writes to build/rev2_1/tb; its
  command ran on a copy of the design file instead (above).
- ``make eco-rtl``, ``make tags128-rtl`` and ``make rev2_1-rtl``: the RTL in
  build/eco, build/tags128 and build/rev2_1 was compared with a fresh copy
  of the release files and their patches and is identical, and remaking it
  would have dated the layouts' inputs anew.
- The lock group, the IR group, and every other layout, timing and deck
  group of sign-off.
- The bench in four states on a netlist, which no revision runs.
