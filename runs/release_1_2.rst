Release 1.2
===========

Release 1.2 adds the scan test patterns of both revisions and changes no
design: the RTL, netlists and layouts of 1.0 and 1.1 stay as released.
Commit 6e1eb93 was cloned into an empty folder with an empty build folder
linked, and this ran with an empty HOME::

    make signoff THREADS=8

``make signoff`` rebuilt release 1.0, generated its pattern sets beside its
hand-off views, ran its whole sign-off, own checks and hand-off check, and
then checked the 1.0 patterns beside the whole 1.1 flow: the ECO, the 1.1
GDS, views and pattern sets, the 1.1 sign-off and own checks, and the checks
of the 1.1 patterns beside them. The whole run took 111 minutes. It exits 1,
since neither verdict is SIGNOFF PASS, the redundancy proofs of the
transition sets failed (below), and the 1.1 pinout check failed.

The pinout check failed on a race, not on the pinout: under the two jobs of
``make signoff`` its sub-make ran ``pinout-check`` before ``pinout`` had
written the file (``No such file or directory``). Commit b6eb2ff runs the two
in turn, and ``make -j2 eco-pinout-check`` at that commit in the same build
then passed 19 of 19 checks. Every other own check of both revisions passed
in the run itself.

Both layouts came out byte for byte as released: the routed DEF of 1.0 is
sha256 4c806e5511bb (:doc:`release_1_0`) and that of 1.1 is 7bcc899e07b7
(:doc:`release_1_1`).

Verdicts
--------

::

    SIGNOFF OPEN amasya (not signed off): 28 passed; open: routing; not
    applicable: lock, frozen, levels, faults, record
    SIGNOFF OPEN amasya_1_1 (not signed off): 29 passed; open: routing; not
    applicable: lock, levels, faults, record

The open item of both is the routing group's ``top_layer`` on its ``tool:``
row, tried again with this run's sign-off command (version 1.6d): the same
64 ports on the bond pads' TopMetal2. Every figure of both sign-offs equals
the release 1.1 run's: setup +0.856 ns (capture) and hold +0.088 ns (shift)
for 1.0, and +0.845 ns and +0.068 ns for 1.1. The lock check has nothing to
compare in a clone outside the project's folder. Both hand-off checks
passed with the scan patterns among the views, 50 of 50 items each.

Scan test patterns
------------------

The ATPG ran at 8 threads with seed 1 (``make atpg-1.0`` and ``make
atpg-1.1``, inside ``make handoff`` and ``make eco-handoff``). A run at 6
threads in the project's build folder gave both 1.0 pattern files byte for
byte.

.. list-table:: Stuck-at
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - faults before and after collapsing
     - 213,382 and 135,375
     - 213,514 and 135,437
   * - DT: chain test, reset pattern, capture patterns
     - 130,658: 46,002, 6,335, 78,321
     - 130,709: 46,012, 6,336, 78,361
   * - TI, UM, UH, UX, RE, AB, ND
     - 34, 2,318, 603, 1,366, 377, 19, 0
     - 34, 2,318, 603, 1,366, 388, 19, 0
   * - fault coverage, test coverage (aim 95%)
     - 96.52%, 96.81%
     - 96.51%, 96.81%
   * - patterns: chain, reset, ``clk``, ``cmd_clk``, ``spi_sclk``
     - 3,015: 1, 1, 2,837, 140, 36
     - 3,028: 1, 1, 2,846, 141, 39
   * - shift cycles, tester time at 25 MHz
     - 2,310,256, 92.7 ms
     - 2,320,214, 93.1 ms

.. list-table:: Transition, launch on capture
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - faults before and after collapsing
     - 156,280 and 112,790
     - 156,412 and 112,878
   * - left out: clock, reset, scan path, scan enable sites
     - 15,128, 15,296, 11,902, 14,776
     - 15,130, 15,298, 11,896, 14,778
   * - DT, TI, UM, UH, UX, RE, AB, ND
     - 77,207, 54, 2,642, 68, 5,984, 6,808, 20,027, 0
     - 77,851, 54, 2,642, 68, 6,021, 6,840, 19,402, 0
   * - fault coverage, test coverage (aim 85%)
     - 68.45%, 72.89%
     - 68.97%, 73.46%
   * - test coverage with RE counted as not proved
     - 68.48%
     - 69.00%
   * - patterns: ``clk``, ``cmd_clk``, ``spi_sclk``
     - 2,874: 2,504, 304, 66
     - 2,949: 2,571, 308, 70
   * - tester time at 25 MHz
     - 88.4 ms
     - 90.7 ms

Left out of the stuck-at list in both: 1,644 tie cells, 9 antenna cells, the
free spare cells (539 in 1.0, 518 in 1.1, since 1.1 takes 21 and the tap flop
of ``rsp_clk`` is in the list), 84 pad cells and 3,230 macro pins. The ATPG
took 26.5 minutes on 1.0 and 19.9 on 1.1, while other steps shared the
machine.

The stuck-at sets meet the aim. The faults left are the macros' (UM and UX,
2.7% of the collapsed faults, the address, data and enable logic seen only at
a macro input and the read-data flops behind a macro output), the
scan-enable faults that only shift mode can excite (UH) and RE. The
transition sets miss their aim. The ATPG's search budget of 12,000 faults
leaves about 20,000 aborted, most in the tables' read multiplexers, and RE
holds the sites that cannot switch between launch and capture. The plan's
section Next full-layer revision lists what a new revision would add.

Checks of the patterns
----------------------

.. list-table::
   :header-rows: 1

   * - check
     - 1.0
     - 1.1
   * - stuck-at set against a direct evaluation of the cell functions
       (``make atpg-check-1.0``), and its bad input
     - 13 patterns, 65,115 bits, 0 mismatches; the inverted bit found
     - not run (1.0 only)
   * - whole stuck-at set simulated from the pads, 8 parts
     - 3,015 patterns, 17,079,038 strobes, 0 mismatches
     - 3,028 patterns, 17,157,152 strobes, 0 mismatches
   * - whole transition set simulated from the pads, 8 parts
     - 2,874 patterns, 16,021,200 strobes, 0 mismatches
     - 2,949 patterns, 16,440,511 strobes, 0 mismatches
   * - 30 planted stuck-at faults, seed 1, each in its own netlist copy
     - 30 of 30 caught, each at the ATPG's pattern
     - 30 of 30 caught, each at the ATPG's pattern
   * - one strobed expected bit flipped in a STIL copy
     - the simulation stopped on that strobe
     - the simulation stopped on that strobe
   * - three broken STIL copies given to the reader
     - 3 of 3 refused
     - 3 of 3 refused
   * - redundancy proofs, 20 stuck-at and 20 transition RE faults, seed 1
     - 20 of 20 stuck-at proved; 0 of 20 transition proved (20 with a
       difference)
     - 20 of 20 stuck-at proved; 0 of 20 transition proved (20 with a
       difference)
   * - a detected fault given to the proof as RE
     - the difference found, as it must be
     - not run (1.0 only)

The simulations ran four-state with zero delay, so they check the logic of
every strobe but no timing, and the transition sets only against their own
expected values. In the planted faults on the clock tree the simulation sees
an unknown where the ATPG expects a value, since a frozen flop keeps its
unknown start; the ATPG counts such a fault only when both frozen values are
detected.

The redundancy proof of a transition fault is a one-frame proof of the
stuck-at at its initial value from any state. It cannot see what makes a site
unable to switch between the two capture edges, so it found a difference for
every sampled transition fault, and by the test program each of these changes
class from RE to AB. The three on the read-data flops of the context and
table memories (``u_context.rdata[37]``, ``u_table2.rdata[8]`` and
``rdata[4]``, slow to rise at D) also show a weakness of the ATPG's transition
model: the launch edge can clock a macro and change its output, so these
sites are blocked by an unknown (UX) rather than redundant. With every
transition RE fault counted as not proved, the transition test coverage is
68.48% for 1.0 and 69.00% for 1.1. The fault lists in the hand-off still give
the ATPG's classes.

Hand-off
--------

From build/handoff/manifest.tsv and build/eco/handoff/manifest.tsv (sha256
cut to 12 digits). Every other view equals release 1.1's byte for byte, but
for the date stamps of the GDS and the SPEF files.

.. list-table::
   :header-rows: 1

   * - file
     - 1.0 bytes
     - 1.0 sha256
     - 1.1 bytes
     - 1.1 sha256
   * - amasya_chip_stuck_at.stil
     - 32,731,455
     - 7187fe03c195
     - 32,874,894
     - 39ed2bb50d27
   * - amasya_chip_transition.stil
     - 31,173,264
     - e464e45ee04e
     - 31,993,172
     - 220be8e8c375
   * - amasya_chip_faults_stuck_at.txt
     - 10,517,319
     - 56b303a39bdb
     - 10,521,599
     - 12ce47eed0df
   * - amasya_chip_faults_transition.txt
     - 6,933,573
     - 1e12e02491a3
     - 6,940,881
     - 6b4fb1a73c34
   * - amasya_chip_atpg_report.txt
     - 1,898
     - f401a131de8d
     - 1,903
     - c12734c359fa

CI
--

``.ci/run`` on a clean clone of commit 6e1eb93 with an empty HOME passed all
twelve steps in 8.7 minutes, the ATPG's test netlists (13 s, the python-sat
install included) and the redundancy proofs' small chip (5 s) among them. On
commit a913744, with the pinout fix and this record less this sentence, it
passed the same twelve steps in 6.5 minutes.

Not run in this release
-----------------------

The kit's own DRC and LVS were not run in this run; on the same GDS files
they are in :doc:`kit_decks` and :doc:`kit_decks_1_1`. ``make model`` and
``make mutant-proofs`` were not run. No third-party STIL reader was run on
the STIL files.
