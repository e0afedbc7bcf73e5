Release 2.1
===========

Release 2.1 adds revision 2.1, the 120 MHz grade of the 128-tag part, and
rebuilds releases 1.0, 1.1 and 2.0 beside it. Commit bdde6d9 was cloned
three times into empty folders, each with an empty build folder linked and
an empty HOME, and each revision ran as its own target, the three clones
side by side at 8 threads each::

    make signoff-2.1 THREADS=8                              # first clone
    make signoff-2.0 THREADS=8                              # second clone
    make signoff-1.0 THREADS=8; make signoff-1.1 THREADS=8  # third clone

These are the four targets that ``make signoff`` runs in turn. The three
clones asked for 24 threads on 15 cores, and the load average stood at 16
to 24 through the run, so each target took longer than in the release 2.0
run (two clones):

.. list-table::
   :header-rows: 1

   * - target
     - start (UTC)
     - end
     - minutes
     - release 2.0 run
   * - ``signoff-2.1``
     - 05:58
     - 09:07
     - 188.6
     - (new)
   * - ``signoff-2.0``
     - 05:58
     - 09:12
     - 193.7
     - 152.6
   * - ``signoff-1.0``
     - 05:58
     - 07:57
     - 118.6
     - 103.8
   * - ``signoff-1.1``
     - 07:57
     - 09:56
     - 119.6
     - 79.8

Each target exits with status 2, because no verdict is SIGNOFF PASS.

The log of ``signoff-2.1`` lost its first part. The STIL period check of
2.1 sent its lines to ``tee /dev/stderr``, which opens the log file anew and
empties it, so the make log kept only what came after the bad STIL's period
check: that check, the two pinout checks of 2.1 and the exit. The sign-off
command's own log (build/signoff/amasya_2_1.log) is written apart and was
kept whole, and every check writes its files in the build folder. Commit
be919e7 echoes those lines from a variable instead, and changes nothing
else. On the first clone, checked out at be919e7 with its build folder
as the run left it, the steps of ``signoff-2.1`` after the sign-off run were
run again, as ``signoff-level`` and ``signoff-2.1`` run them, into a log of
their own::

    make rev2_1-own-checks CHECK_DEF=build/rev2_1/route/amasya_routed.def \
        CHECK_NETLIST=build/rev2_1/route/amasya_routed.v THREADS=8
    make rev2_1-handoff-check SIGNOFF_REPORT=build/signoff/amasya_2_1/report.json THREADS=8
    make -j2 atpg-checks-2.1 THREADS=8
    make pinout-check-2.1 THREADS=8; make pinout-check-bad-2.1 THREADS=8

Make rebuilt nothing: the layout, the GDS, the views and the pattern sets
are those of the release run. The 2.1 figures below of these checks come
from that log (48.6 minutes).

Layouts
-------

Every layout came out byte for byte as before:

.. list-table::
   :header-rows: 1

   * - revision
     - routed DEF (sha256)
     - as
   * - 1.0
     - 4c806e5511bb
     - released (release 1.0)
   * - 1.1
     - 7bcc899e07b7
     - released (release 1.1)
   * - 2.0
     - 4d7fcf577fb5
     - released (release 2.0)
   * - 2.1
     - bf85cabfba73
     - the final layout of runs/layout_2_1.rst

The final GDS of 2.1 is sha256 2c800f0f6b92, the file that ``make
rev2_1-final`` made at commit bdde6d9 on the working build: the merge and
the fill write no time stamps since that commit, so the GDS repeats too.
The pictures that the run drew of the final GDS of 1.0, 2.0 and 2.1 equal
doc/images/layout.png, doc/images/layout_2_0.png and
doc/images/layout_2_1.png byte for byte. The pinout checks rewrote
doc/pinout_2_0.rst and doc/pinout_2_1.rst from the routed layouts and left
them unchanged, and the rows that each sign-off run wrote to the clone's
runs/signoff.csv equal the committed rows of all four levels: no clone had a
changed file at the end.

Verdicts
--------

::

    SIGNOFF OPEN amasya (not signed off): 28 passed; open: routing; not
    applicable: lock, frozen, levels, faults, record
    SIGNOFF OPEN amasya_1_1 (not signed off): 29 passed; open: routing; not
    applicable: lock, levels, faults, record
    SIGNOFF OPEN amasya_tags128 (not signed off): 28 passed; open: routing;
    not applicable: lock, frozen, levels, faults, record
    SIGNOFF OPEN amasya_2_1 (not signed off): 27 passed; open: routing,
    goals; not applicable: lock, frozen, levels, faults, record

The open routing item of each level is ``top_layer`` on its ``tool:`` row,
tried again with this run's sign-off command (version 1.6d): the same 64
signal ports on the bond pads' TopMetal2 on each level (on 2.1, ``clk`` at
1451, 138.47 um, ``cmd_clk`` at 138.47, 1513 um and 62 more). The open goals
item of 2.1 is the bench's retire figure, 2.0002 against at most 2.0, from
the locked testbench's clock of 8.334 ns (signoff/pending). The lock check
has nothing to compare in a clone outside the project's folder, which is why
2.1 counts 27 passed here against 28 in its sign-off run on the working
build.

Sign-off of revision 2.1, group by group (seconds from the run's start)::

    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        17 of 17 items passed, 28 s
    PASS  equiv        6 of 6 items passed, 148 s
    PASS  slack        72 of 72 items passed, 179 s
    PASS  corners      18 of 18 items passed, 188 s
    PASS  coverage     4 of 4 items passed, 201 s
    PASS  power        5 of 5 items passed, 625 s
    PASS  gatesim      24 of 24 items passed, 705 s
    OPEN  routing      5 of 6 items passed, 753 s
    PASS  ir           2 of 2 items passed, 794 s
    PASS  mutants      2 of 2 items passed, 898 s
    PASS  lvs          27 of 27 items passed, 1461 s
    PASS  drc          3 of 3 items passed, 2900 s
    OPEN  goals        2 of 3 items passed, 0 s

(size, structure, placement, antenna, grid, crossings, parasitics,
electrical, clocks, sdc, exceptions, macros, constrained and rtl passed as
well.)

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 2.1 (8.333 ns)
     - 2.0
     - 1.1
     - 1.0
   * - setup, slow corner: func, capture, shift
     - +0.274, +0.074, +2.367 ns
     - +1.443, +0.677, +4.364 ns
     - +1.817, +0.845, +4.051 ns
     - +1.828, +0.856, +4.051 ns
   * - hold, fast corner: func, capture and mbist; shift
     - +0.133, +0.088 ns
     - +0.083, +0.094 ns
     - +0.136, +0.068 ns
     - +0.136, +0.088 ns
   * - power at the workload, static IR drop (sign-off)
     - 199.7 mW, 6.77 mV
     - 163.1 mW, 5.56 mV
     - 144.0 mW, 4.46 mV
     - 144.0 mW, 4.46 mV
   * - synthesized cells, placed cells, cell area
     - 32,948, 42,833, 787,546 um2
     - 32,975, 42,962, 792,241 um2
     - 23,515, 31,816, 585,483 um2
     - 23,542, 31,816, 585,483 um2
   * - wire, vias, router violations
     - 2,979,780 um, 322,085, 0
     - 3,072,587 um, 324,367, 0
     - 2,317,709 um, 236,237, 0
     - 2,306,320 um, 235,935, 0
   * - bench: retire cycles, latency
     - 2.0002, 15
     - 2.0, 15
     - 2.0, 15
     - 2.0, 15

The figures of 1.0, 1.1 and 2.0 equal those of the release 2.0 run
(runs/release_2_0.rst), and those of 2.1 its whole sign-off run on the
working build (runs/layout_2_1.rst).

Own checks and hand-off
-----------------------

.. list-table::
   :header-rows: 1

   * - check
     - 2.1
     - 2.0
     - 1.1
     - 1.0
   * - scan shift, final netlist
     - 8 of 8 chains, 1,126 edges each way at 40 ns
     - the same
     - 8 of 8 chains, 830 edges each way
     - 8 of 8 chains, 830 edges each way
   * - four-state reset
     - 0 unknown samples in 400 core cycles
     - the same
     - the same
     - the same
   * - floorplan check
     - 92 of 92
     - 92 of 92
     - 91 of 91
     - 91 of 91
   * - decap
     - 5.00% over the core, at least 4% in every region
     - the same
     - 5.01%
     - 5.01%
   * - spares
     - 0 faults
     - 0 faults
     - 0 faults
     - 0 faults
   * - IR at 1.25 times the workload (24 mV allowed)
     - VDD 7.35 mV, VSS 8.46 mV
     - VDD 6.01 mV, VSS 6.95 mV
     - VDD 5.58 mV, VSS 5.50 mV
     - VDD 5.58 mV, VSS 5.50 mV
   * - hand-off check
     - 50 of 50, among them the GDS as sign-off judged it and 622 labels on
       68 pins, each in a pin shape
     - 50 of 50
     - 50 of 50; the ECO's paths meet hold by +0.304 ns at the fast
       corner (``make eco-paths``); frozen 12 of 12
     - 50 of 50
   * - pinout check
     - 19 of 19, and its bad pinouts failed as they must
     - 19 of 19
     - 20 of 20
     - not in ``signoff-1.0``

The pinout checks count one item more than in the release 2.0 run (2.0:
19 against 18, 1.1: 20 against 19): the item on the ``rsp_clk`` pad cell
came with 2.1 and judges every revision.

Scan test patterns
------------------

The ATPG ran at 8 threads with seed 1 inside each hand-off (2.1: 3,953 s;
2.0: 4,248 s; 1.1: 2,475 s; 1.0: 1,936 s). The 2.1 sets equal byte for byte
the STIL files of the ATPG at 6 threads on the working build (stuck-at
c29db46e7b70, transition 523a45ef6568).

.. list-table::
   :header-rows: 1

   * - figure
     - 2.1
     - 2.0
     - 1.1
     - 1.0
   * - stuck-at test coverage, patterns
     - 97.70%, 4,657
     - 97.66%, 4,536
     - 96.81%, 3,028
     - 96.81%, 3,015
   * - transition test coverage, patterns
     - 89.29%, 7,987 at the 8.333 ns capture clock
     - 89.17%, 7,866
     - 85.87%, 3,948
     - 85.86%, 3,806
   * - whole sets from the pads, 0 mismatches
     - 35,980,056 and 60,677,197 strobes
     - 35,046,044 and 59,762,629 strobes
     - 17,157,152 and 21,941,284 strobes
     - 17,079,038 and 21,145,083 strobes
   * - planted stuck-at, planted transition faults caught
     - 30 of 30, 30 of 30
     - 30 of 30, 30 of 30
     - 30 of 30, 30 of 30
     - 30 of 30, 30 of 30
   * - redundancy proofs (20 stuck-at, 20 transition in two frames)
     - 40 of 40
     - 40 of 40
     - 40 of 40
     - 40 of 40
   * - bad inputs
     - a flipped bit stopped the simulation at pattern 2 of 4,657; the
       three bad STIL files failed to expand; the transition STIL written
       again with a 10 ns capture period failed the period check
     - a flipped bit stopped the simulation at pattern 2 of 4,536; the three
       bad STIL files failed to expand
     - a flipped bit stopped the simulation at pattern 2 of 3,028
     - as 2.0's, and the cell-by-cell evaluation with its bad input, a
       transition fault planted without its delay, and the proof of two
       detected faults

What was not run
----------------

The kit's DRC and LVS (for information) did not run in this run; they ran
apart on a copy of the same 2.1 GDS (runs/kit_decks_2_1.rst).
``make model`` and ``make mutant-proofs`` are not part of ``make signoff``.
