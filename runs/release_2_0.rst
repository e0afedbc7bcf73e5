Release 2.0
===========

Release 2.0 adds revision 2.0, the 128-tag part, and the corrected transition
sets of revisions 1.0 and 1.1. Commit 160f884 was cloned twice into empty
folders, each with an empty build folder linked and an empty HOME, and each
revision ran as its own target, the two clones side by side at 8 threads
each::

    make signoff-2.0 THREADS=8                            # first clone
    make signoff-1.0 THREADS=8; make signoff-1.1 THREADS=8   # second clone

These are the three targets that ``make signoff`` runs in turn. The first
clone took 152.6 minutes for revision 2.0; the second 103.8 minutes for 1.0
and 79.8 minutes for 1.1. Each target exits with status 2, because no
verdict is SIGNOFF PASS; every own check, hand-off check and pattern check of
the three passed, and every bad input failed as it must. The run of 2.0
started at 19:23 and ended at 21:56; that of 1.0 and 1.1 ended at 22:27.
An earlier release run of commit c42552f, with ``make signoff`` as one
target, was cut off by a restart of the machine after it had finished 1.0 and
the scan patterns of 1.1; what it had finished agreed with this run.

All three layouts came out byte for byte as before: the routed DEF of 1.0 is
sha256 4c806e5511bb (as released), that of 1.1 7bcc899e07b7 (as released),
and that of 2.0 4d7fcf577fb5, the same as the layout of f4be5b8 that the
committed views of 2.0 (views/rev2_0) and the pinout were made from. The
2.0 pinout check rewrote doc/pinout_2_0.rst from the routed layout and left
it unchanged, and the picture of the final 2.0 GDS that the run drew equals
doc/images/layout_2_0.png byte for byte.

Verdicts
--------

::

    SIGNOFF OPEN amasya (not signed off): 28 passed; open: routing; not
    applicable: lock, frozen, levels, faults, record
    SIGNOFF OPEN amasya_1_1 (not signed off): 29 passed; open: routing; not
    applicable: lock, levels, faults, record
    SIGNOFF OPEN amasya_tags128 (not signed off): 28 passed; open: routing;
    not applicable: lock, frozen, levels, faults, record

The open item of each is the routing group's ``top_layer`` on its ``tool:``
row, tried again with this run's sign-off command (version 1.6d): the same
64 signal ports on the bond pads' TopMetal2 (on 2.0, ``clk`` at 1451, 105 um,
``cmd_clk`` at 105, 1513 um and 62 more). The lock check has nothing to
compare in a clone outside the project's folder, and the record check writes
each level's figures to the clone's runs/signoff.csv without comparing them.
The rows of 1.0 came out equal to the committed ones, and those of 1.1 but
for its power, 144.017 mW against 144.016 mW in the release 1.1 run, a
difference in the sixth digit. Its cause, traced later, is the testbench's
idle command data after the CONFIG read that the bench gained after release
1.1 (the run record Repeat of the 1.1 power figure). runs/signoff.csv
now holds this run's rows of all three levels, the 2.0 rows for the first
time.

Sign-off of revision 2.0, group by group (seconds from the run's start)::

    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        17 of 17 items passed, 17 s
    PASS  equiv        6 of 6 items passed, 110 s
    PASS  slack        72 of 72 items passed, 129 s
    PASS  corners      18 of 18 items passed, 134 s
    PASS  coverage     4 of 4 items passed, 136 s
    PASS  gatesim      24 of 24 items passed, 478 s
    PASS  power        5 of 5 items passed, 486 s
    OPEN  routing      5 of 6 items passed, 601 s
    PASS  ir           2 of 2 items passed, 682 s
    PASS  mutants      2 of 2 items passed, 692 s
    PASS  lvs          26 of 26 items passed, 1260 s
    PASS  drc          3 of 3 items passed, 2486 s
    PASS  goals        2 of 2 items passed, 0 s

(size, structure, placement, antenna, grid, crossings, parasitics,
electrical, clocks, exceptions, sdc, constrained, macros and rtl passed as
well; 28 groups in all.)

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0
     - 1.1
     - 1.0
   * - setup, slow corner: func and mbist, capture, shift
     - +1.443, +0.677, +4.364 ns
     - +1.817, +0.845, +4.051 ns
     - +1.828, +0.856, +4.051 ns
   * - hold, fast corner: func, capture and mbist; shift
     - +0.083, +0.094 ns
     - +0.136, +0.068 ns
     - +0.136, +0.088 ns
   * - power at the workload, static IR drop
     - 163.1 mW, 5.56 mV
     - 144.0 mW, 4.46 mV
     - 144.0 mW, 4.46 mV
   * - die, core box
     - 2,922.72 x 3,152.52 um (9,213,933 um2), 2,162.40 x 2,388.96 um
     - 2,622.24 x 3,031.56 um
     - the same
   * - synthesized cells, placed cells, cell area
     - 32,975, 42,962, 792,241 um2
     - 23,515, 31,816, 585,483 um2
     - 23,542, 31,816, 585,483 um2
   * - wire, vias, router violations
     - 3,072,587 um, 324,367, 0
     - 2,317,709 um, 236,237, 0
     - 2,306,320 um, 235,935, 0
   * - bench: retire cycles, latency, lines, branches, mutants
     - 2.0, 15, 100%, 100%, 28 of 30 and 20 of 20
     - 2.0, 15, 100%, 100%, 28 of 30 and 20 of 20
     - the same

The figures of 1.0 and 1.1 equal those of the release 1.1 and 1.2 runs
(runs/release_1_1.rst, runs/release_1_2.rst), and those of 2.0 the whole
sign-off run of f4be5b8 before the release (runs/layout_2_0_first.rst,
runs/worst_paths_2_0.rst).

Own checks and hand-off
-----------------------

.. list-table::
   :header-rows: 1

   * - check
     - 2.0
     - 1.1
     - 1.0
   * - scan shift, final netlist
     - 8 of 8 chains, 1,126 edges each way at 40 ns
     - 8 of 8 chains, 830 edges each way
     - 8 of 8 chains, 830 edges each way
   * - four-state reset
     - 0 unknown samples in 400 core cycles
     - 0 unknown samples
     - 0 unknown samples
   * - floorplan check
     - 92 of 92
     - 91 of 91
     - 91 of 91
   * - decap
     - 5.00% over the core, at least 4% in every region
     - 5.01%
     - 5.01%
   * - spares
     - 0 faults; 86 sets, 688 cells, 1.60% of 42,946 logic instances,
       farthest core point 242.3 um from a set
     - 0 faults
     - 0 faults; 54 sets, 540 cells, 1.70% of 31,807 logic instances,
       farthest core point 243.4 um from a set
   * - IR at 1.25 times the workload (24 mV allowed)
     - VDD 6.01 mV, VSS 6.95 mV
     - VDD 5.58 mV, VSS 5.50 mV
     - VDD 5.58 mV, VSS 5.50 mV
   * - hand-off check
     - 50 of 50
     - 50 of 50; the ECO's paths meet setup by +3.663 ns and hold by
       +0.304 ns (``make eco-paths``)
     - 50 of 50
   * - pinout check
     - 18 of 18, and its bad pinout failed on the three planted faults
     - 19 of 19
     - not in ``signoff-1.0``

Scan test patterns
------------------

The ATPG ran at 8 threads with seed 1 inside each hand-off (2.0: 3,787 s;
1.1: 1,493 s; 1.0: 1,713 s).

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0
     - 1.1
     - 1.0
   * - stuck-at test coverage, patterns
     - 97.66%, 4,536 (193.1 ms at 25 MHz)
     - 96.81%, 3,028 (93.1 ms at 25 MHz)
     - 96.81%, 3,015 (92.7 ms at 25 MHz)
   * - transition test coverage, patterns
     - 89.17%, 7,866 (335.0 ms at 25 MHz)
     - 85.87%, 3,948 (121.4 ms at 25 MHz)
     - 85.86%, 3,806 (117.0 ms at 25 MHz)
   * - transition AB: conflict limit, node limit
     - 1,266: 185, 1,081
     - 64: 46, 18
     - 65: 47, 18
   * - whole sets from the pads, 0 mismatches
     - 35,046,044 and 59,762,629 strobes
     - 17,157,152 and 21,941,284 strobes
     - 17,079,038 and 21,145,083 strobes
   * - planted stuck-at, planted transition faults caught
     - 30 of 30, 30 of 30
     - 30 of 30, 30 of 30
     - 30 of 30, 30 of 30
   * - redundancy proofs (20 stuck-at, 20 transition in two frames)
     - 40 of 40
     - 40 of 40
     - 40 of 40
   * - bad inputs
     - a flipped bit stopped the simulation at pattern 2 of 4,536; three
       bad STIL files (a statement out of place, a missing waveform, shift
       data of unequal length) failed to expand
     - a flipped bit stopped the simulation at pattern 2 of 3,028; the
       same three bad STIL files failed to expand
     - as 2.0's, and the cell-by-cell evaluation (13 patterns, 0
       mismatches), a transition fault planted without its delay and the
       proof of two detected faults, each with its bad input

Of the 1,266 aborted transition faults of 2.0, 1,232 are launched from a
flop of the pulsed domain and 34 have no launch at the held pins' capture
values; none is launched only through a macro output.

What was not run
----------------

The kit's DRC and full LVS were not run on this run's GDS; they ran on the
GDS of the working build of f4be5b8, whose routed DEF this run rebuilt
(runs/kit_decks_2_0.rst), and the kit's LVS of the 2.0 memories and pads
alone ran on this run's GDS. ``make model`` and ``make mutant-proofs`` are
not part of ``make signoff``.
