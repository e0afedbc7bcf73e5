Revision 2.0 testbench at 128 tags
==================================

Revision 2.0 is the function of revision 1.1 at ``TAGS`` = 128, with ID
0x414D_5303. Its RTL is the release RTL with the patch of 1.1 and then the
two patches in ``tags128/`` (``make tags128-rtl`` writes it to
``build/tags128/rtl``), and nothing else in the RTL changes. Its cases are
``tests/cases/2.0``, which the generator writes with the reference model at
revision 2.0, and its twelve runs are those of 1.1 with ``+revision=2.0``
(``tags128/design.json``). Every run reads CONFIG before its case starts and
checks tag order and the host's limit on commands in flight against it, so
all twelve ran at 128 tags.

The figures below come from ``make test-tags128-bench THREADS=4``, which runs
``signoff run signoff/amasya_tags128.toml --only lock,design,bench,coverage,mutants
--out build/ci_tags128/signoff_bench -j 4`` after ``generate_cases.py
--check``.

What the runs cover at 128 tags
-------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - at 128 tags
   * - ``workload``
     - 600 commands of sustained eight-table traffic, the retire figure
   * - ``latency``
     - the 26 commands of 1.0, then masks 0x3333 and 0xCCCC (four lookups
       on each of two engines) alone at each of the 128 tags, all against
       the 16-cycle bound
   * - ``search``
     - tag reuse with 128 commands in flight (the bench saw 128 due at once)
   * - ``tags``
     - skips of 1 to 16, a skip across the wrap from tag 124, drops beyond
       the window, at ``E`` + 64 and above ``TAGS`` (128, 129, ``0x80 | E``,
       ``0xC0 | E``, 255), the ``F + d + 1 <= TAGS`` boundary at 111 and 112
       in flight, the 1.1 checks of STATUS.lost, and the widest skip across
       the wrap (``E`` = 120 to tag 8) with 111 in flight, which fills the
       ring to ``F`` = 128 so that the next command is dropped
   * - ``pin_reset``, ``core_reset``, ``command_reset``
     - each reset alone in mid-traffic, a command in the first ``cmd_clk``
       cycle in which the host sees ``cmd_ready`` high after it, and STATUS
       in the first frame after it, as in 1.1
   * - ``spi``
     - as in 1.1, then a table read placed against the second lookup of a
       two-lookup command on each engine, at offsets -9 to -3 from beat 1
   * - ``fast_cmd``, ``mbist``, ``mbist_fault``
     - as in 1.1; the self-test still ends 10,250 cycles after ``rst_n``,
       since the 1,024-word tables take longest

Results
-------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  coverage     4 of 4 items passed, 32 s
    PASS  bench        17 of 17 items passed, 32 s
    PASS  mutants      2 of 2 items passed, 174 s
    figures: bench_retire_cycles=2 bench_latency_cycles=15

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0 (128 tags)
     - goal
   * - retire cycles (``workload``)
     - 2.0000
     - at most 2.0
   * - latency cycles (``latency``, 282 commands)
     - 15
     - at most 16
   * - lines
     - 100%, 616 of 616
     - at least 90%
   * - branches
     - 100%, 237 of 237
     - at least 90%
   * - mutants, default draw
     - 28 of 30 (93.3%)
     - at least 85%
   * - control mutants, default draw
     - 20 of 20
     - at least 70%

The CI step took 164 s at four threads, and 178 s with the ``spi`` section
below on a loaded machine (load average 8 to 13), against 127 s and 131 s for
the 1.0 and 1.1 steps. On a clean clone of commit 1396ba9 it passed in 172 s,
with the lock check not applicable outside the project's folder. ``make tags128-bench-sim`` passed all twelve runs in the
four-state simulator as well (15.1 s of runs).

Releases 1.0 and 1.1 keep their cases byte for byte (``generate_cases.py
--check``), and with the bench that reads CONFIG ``make test-bench`` and
``make test-eco-bench`` both passed: 12 of 12 runs, retire 2.0 and latency
15, lines and branches 100%, mutants 28 of 30 and 20 of 20.

Mutants
-------

The first run of the 2.0 bench caught 27 of 30 of the default draw. The new
survivor was ``amasya_scoreboard.sv:122``, the done count of tag 81 for
engine 0 counting in every cycle, a tag that the 64-tag chip does not have.
Such a count reaches the expected count too early or too late, and the tag
either retires before its last slot is written or waits for the count to
come round again. No run had put four lookups on one engine at tag 81 alone.
The ``latency`` case now does so at every tag, and the mutant fails it::

    error at 121834.0 ns: latency of tag 81 is 20 cycles, over 16

The draw of ``--seed 2`` (``signoff run signoff/amasya_tags128.toml --only
mutants --seed 2 --out build/ci_tags128/mutants_seed2 -j 4``) caught 25 of 30
and 15 of 20 at first. Control mutant 99 of that draw,
``amasya_engine.sv:150``, clears bit 0 of engine 2's slot in a cycle without
a lookup. That shows only when the engine stalls between two lookups of one
command, on a table access or a table clear, and no run placed a table
access there. The ``spi`` case now places one at each of seven offsets for
each engine. The access meets the second lookup at offset -6, where a copy of
the engine with the fault in any one of the four engines fails, and so does
the mutant::

    error at 581134.0 ns: response beat 0 6600, expected 6642

.. list-table::
   :header-rows: 1

   * - draw
     - first run
     - with both sections
     - bar
   * - default, all
     - 27 of 30
     - 28 of 30
     - 85%
   * - default, control
     - 20 of 20
     - 20 of 20
     - 70%
   * - seed 2, all
     - 25 of 30
     - 25 of 30
     - 85%
   * - seed 2, control
     - 15 of 20
     - 16 of 20
     - 70%

The first run of the second draw already had the new ``latency`` section.
Its draw of all modules stays under its bar, as the same draw does at 64
tags, and CI uses the default draw.

The survivors left are the same mutants as in the 64-tag draws of
:doc:`mutant_survivors`, where each was proved equivalent on the 64-tag RTL:
3 and 17 of the default draw, and 3, 10, 19, 20 and 21 of the second with
its control mutants 92, 96 (95 at 64 tags) and 105 (106). What they change
(the parser's held bad-mask and error flags, a gather bank's read register
and collar clock gate, the SPI edge count, the counters' clock gates, the
context and table collars) does not depend on ``TAGS``, but the proofs were
not run at 128 tags, since the proof parts in proofs/clusters.sv are written
with 64-tag widths. Control mutant 109 of the second draw, the
register block's hit event without its reset, is new to the draw: the flop
takes its input at every ``clk`` edge and that input is 0 while the core is
in reset, so it is 0 before the register block leaves reset. This is
reasoned, not proved.

Bad inputs
----------

``make tags128-bench-bad`` runs ``test=tags`` on two designs that must fail
the bench's checks of ``TAGS``, and both fail as shown:

.. list-table::
   :header-rows: 1

   * - design
     - first error
   * - the 2.0 cases on the 64-tag RTL of 1.1
     - the case lets 111 commands be in flight, more than the 64 tags
   * - the 2.0 RTL with bit 6 of the retired tag lost
     - response for tag 0, expected tag 64 next in order of 128 tags

No fault of the RTL at 128 tags was found, and ``rtl/`` is unchanged.

Not run
-------

The bench was not run on a 128-tag netlist (gatesim), since 2.0 had not been
synthesized for it here. The cycles in which the first access after each
reset is taken were not probed again at 128 tags; the cases and the bench are
those of 1.1, where :doc:`revision_1_1_bench` gives them.
