Release 2.2: TAG_STATUS from one cycle, in every revision
=========================================================

Release 2.2 brings every revision to the RTL with the TAG_STATUS mend
(commit d645ca9) and lays each out again. This record covers the mend, the
testbench's sweep that fails before it, the choice between an ECO and a new
run, and the layout and sign-off runs of revisions 1.0, 1.1, 2.0 and 2.1.

The fault
---------

TAG_STATUS gives the expected tag E (7:0), the head tag (15:8) and the tags
in flight F (23:16), and the interface specification (Registers) defines the
head as E - F mod ``TAGS``. The scoreboard advanced its head at the clock
edge at which it decided that the head tag retires and raised
``retire_valid`` at that edge; the parser drops F on ``retire_valid``, one
edge later. For one core cycle at every retirement the register therefore
read the new head beside the old F. Revisions 1.0 to 2.1 all build the
scoreboard from rtl/, so all four had it.

The mend, in rtl/amasya_scoreboard.sv, shows ``retire_tag`` as the head tag
while ``retire_valid`` is high. ``retire_tag`` holds the tag that retired at
the edge before, which is the head before the advance, so the head field now
changes at the same edge as F, and E and F already changed together. The
head tag output feeds the register alone; the retire, the response order
and F are unchanged, and the revisions' patches (eco/, tags128/, rev2_1/)
touch amasya_regs.sv and amasya_chip.sv alone and take the mend from rtl/.

The test
--------

The tags run of the testbench now ends with a sweep of 24 TAG_STATUS reads
(commit abbf75b). Each read is placed against one eight-table command (mask
0x00FF) alone in flight, whose beat 1 is sampled from 20 core cycles before
the read's edge 8 to 3 after it, one core cycle further each time. The bench
checks each read for head = E - F mod ``TAGS``, sorts it as before the
command was taken, in flight or after its retirement, and fails unless all
three were read.

.. list-table::
   :header-rows: 1

   * - design
     - 64 tags (1.0 RTL)
     - 128 tags (2.0 RTL)
   * - before the mend (``make tag-status-bad``)
     - 1 read breaks the rule, at offset -12: ``TAG_STATUS reads 00011b1b:
       E 27, head 27, F 1``; 7 reads before, 8 in flight, 8 after
     - the same read, at offset -12, ``mod 128``
   * - after the mend (the tags run of each revision)
     - every read keeps the rule: 7 before, 9 in flight, 8 after
     - the same, on 2.0 and 2.1

The one failing position is the cycle between the head's advance and F's
fall. ``make
tag-status-bad`` builds the RTL with the head tag taken straight from the
head register at both sizes and requires that one error; it is CI's step
``tag-status``. With the mend, the twelve runs of each revision pass in the
simulator (``make bench-sim``, ``eco-bench-sim``, ``tags128-bench-sim``,
``rev2_1-bench-sim``), and the sign-off command's bench, coverage and
mutants groups pass on all four levels in the runs below, with the same two
survivors as before (rtl/amasya_parser.sv line 98 and
rtl/amasya_gather_ram.sv line 148).

ECO or new run
--------------

As a metal-only change, the mend needs one 2:1 multiplexer for each bit of
the head field, 6 at 64 tags and 7 at 128, in front of the register's read
multiplexer. Each spare set holds one ``sg13g2_mux2_1``, so the change would
have taken 6 or 7 sets spread over up to 250 um each, with wires from the
scoreboard's head and retire_tag registers to each of them and on to the
register block, on top of 1.1's own 18 cells on 1.0. The flow rebuilds a
layout from the RTL in minutes and closed every revision with margin, so
1.0, 2.0 and 2.1 were laid out again by the same flow and settings from the
mended RTL, and 1.1 is again the metal-only change of 1.0, now of the new
1.0 layout, by the same ECO stages. No ECO script or patch falls out of use.

The ECO patch of 1.1 stopped at first on the new 1.0 layout: it counted each
tie cell's group of a spare set as a set of its own, and on this layout the
gates on each set's second tie cell stand a few um east of the rest, so the
``a21oi`` and ``buf_4`` groups reached 251.5 um before any cell was taken.
Commit c203dbc measures a set as the spare check does, by all its cells:
every master then reaches 245.5 um before the patch and at most 248.0 um
after it, and the patch takes 18 cells (a flop for ``lost_sticky`` and the
repair terms of ``spi_rdata[0]``, ``[1]`` and ``[5]``).

The runs
--------

Four clones of the mend's commit d645ca9, each with an empty build folder,
ran the layout stages at 8 threads under ``nice -n 5``::

    make synth && make final && make -j2 handoff                   # 1.0
    make tags128-synth && make tags128-final && make -j2 tags128-handoff
    make rev2_1-synth && make rev2_1-final && make -j2 rev2_1-handoff
    make synth && make final && make signoff-1.1                   # 1.1

The commits after d645ca9 change the testbench and its cases, the
documents, the ECO script, the ATPG check's bad input and the committed
views, none of which is an input of a layout stage. The first three clones
took them with ``git pull`` before their sign-off targets (``make
signoff-1.0``, ``make signoff-2.0``, ``make signoff-2.1``), and the fourth,
for 1.1, was a clone of 3eed026, so its ECO ran with c203dbc's script. The
1.0 layout of the fourth clone came out byte for byte as the first's
(routed DEF c37fbb183ca9, final GDS 36b4d07fac06).

Synthesis to the final GDS took 3 to 4 minutes a revision. The ATPG took 36
minutes on 1.0, 47 on 1.1 and about 93 on 2.0 and 2.1, all four side by
side, and a sign-off run 38 to 79 minutes (1.0 48, 1.1 38, 2.0 50, 2.1 79,
with two or three runs at a time), most of it the DRC.

Three incidents:

- The committed Liberty views of each revision no longer matched the new
  layouts, so the first sign-off run of 1.1 failed its ``rebuilt`` item.
  Commits 3eed026 and c987da5 hold the new views; 1.0, 2.0 and 2.1 ran with
  them, and 1.1's sign-off run was made again (``make eco-signoff-checks``).
- ``atpg-check-bad`` made its bad pattern set by turning a 0 into a 1, and
  in the new 1.0 set that bit is 1, so the copy equalled the set and the
  check passed on it. Commit a313122 swaps the bit whichever it is and
  requires the copy to differ; on this run's set it fails as it must
  ("pattern 2 chain 1 position 0 (u_core.u_regs.table_read_key[24]):
  expected 0, evaluated 1"). The rest of 1.0's pattern checks passed.
- With three sign-off runs side by side (about 7 GB each, and the DRC's
  processes beside them) the machine's 47 GB ran out, and the kernel stopped
  2.0's sign-off run after its ``rtl`` group. Its DRC processes were
  stopped, and 2.0's sign-off run was made again with no more than two runs
  at a time (``make signoff-2.0`` without the pattern checks, which had
  passed in the first target).

Layouts
-------

.. list-table::
   :header-rows: 1

   * - revision
     - routed DEF (sha256)
     - final GDS (sha256)
     - placed cells (synthesized)
   * - 1.0
     - c37fbb183ca9
     - 36b4d07fac06
     - 31,277 (23,530)
   * - 1.1
     - ea24fbfd3e06
     - 36bf0cb8aa48
     - 1.0's, 18 spare cells taken
   * - 2.0
     - e2d5d532c817
     - 08f797b49bd6
     - 43,008 (32,970)
   * - 2.1
     - 3940378a55f4
     - bf515400acda
     - 42,775 (32,962)

Each final GDS passed the sign-off command's DRC (0 markers, fill and
density included) and LVS, and the router left 0 antenna nets. The
pictures in doc/images are those of these GDS files, and ``make
spare-cells``, ``spare-cells-2.0`` and ``spare-cells-2.1`` rewrote the
spare-cell maps. The pinouts did not change (``make pinout`` and the
pinout checks of 2.0 and 2.1 left doc/pinout.rst, doc/pinout_2_0.rst and
doc/pinout_2_1.rst as they were).

Verdicts
--------

::

    SIGNOFF OPEN amasya (not signed off): 28 passed; open: routing; not
    applicable: lock, frozen, levels, faults, record
    SIGNOFF OPEN amasya_1_1 (not signed off): 29 passed; open: routing; not
    applicable: lock, levels, faults, record
    SIGNOFF OPEN amasya_tags128 (not signed off): 28 passed; open: routing;
    not applicable: lock, frozen, levels, faults, record
    SIGNOFF OPEN amasya_2_1 (not signed off): 28 passed; open: routing; not
    applicable: lock, frozen, levels, faults, record

Each level is open on its ``top_layer`` row alone, tried again with the
sign-off command's version 1.6d: the same 64 signal ports on the bond
pads' TopMetal2. The 1.1 verdict is that of the second run; the first
failed ``rebuilt`` on the old views and passed every other group.

Figures
-------

Sign-off's figures beside those of release 2.1.1's layouts (runs/signoff.csv
holds the new rows as the sign-off command wrote them):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
     - 2.0
     - 2.1
   * - setup, slow corner: func, capture, shift (ns)
     - +1.793, +1.073, +3.887 (was +1.828, +0.856, +4.051)
     - +1.791, +1.071, +3.887 (was +1.817, +0.845, +4.051)
     - +1.764, +0.890, +4.023 (was +1.443, +0.677, +4.364)
     - +0.313, +0.087, +2.078 (was +0.274, +0.074, +2.367)
   * - hold, fast corner: func, shift (ns)
     - +0.131, +0.067 (was +0.136, +0.088)
     - +0.132, +0.066 (was +0.136, +0.068)
     - +0.098, +0.083 (was +0.083, +0.094)
     - +0.121, +0.099 (was +0.133, +0.088)
   * - power at the workload (mW)
     - 143.97 (was 144.00)
     - 143.99 (was 144.02)
     - 164.91 (was 163.10)
     - 198.94 (was 199.85)
   * - own IR check at 1.25 times, worst rail (mV)
     - 6.39 VDD (was 5.58)
     - 6.39 VDD
     - 7.48 VSS (was 6.95)
     - 8.20 VSS (was 8.47)
   * - placed cells (synthesized)
     - 31,277 (23,530)
     - 31,277 (23,531)
     - 43,008 (32,970)
     - 42,775 (32,962)
   * - hold delay cells on the 18 response outputs
     - 26 (was 27)
     - 1.0's
     - 2 (was 18)
     - 46 (was 23)
   * - spare sets, cells, reach
     - 54, 540, 245.5 um
     - 522 free, 248.0 um
     - 90, 720, 243.0 um
     - 93, 744, 243.0 um

Bench: retire 2.00 cycles on every level (2.1 at 8.333 ns), latency 15,
coverage 100% of lines and branches (617 and 239 with the 1.1 patch, 612
and 236 on 1.0; the mend adds one line and two branches), mutants 28 of 30
and 20 of 20 with the same two survivors. 2.1's response outputs keep
+0.313 ns of setup at the slow corner and +0.612 ns of hold at the host at
the fast corner (``rsp_data[3]``; ``make path-classes`` on its sign-off
run), and its thinnest setup is the scan-out at ``rsp_data[5]`` in capture,
from ``u_core.u_scoreboard.done[33][4]``, +0.087 ns. The 30 mA pad drives
``rsp_clk`` with a 2.439 ns transition at the slow corner, as before.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - 1.0
     - 1.1
     - 2.0
     - 2.1
   * - scan shift, reset from X, floorplan, decap, spares, IR
     - all passed; floorplan 91 of 91
     - all passed; floorplan 91 of 91
     - all passed; floorplan 92 of 92
     - all passed; floorplan 92 of 92
   * - hand-off check, pinout
     - 50 of 50
     - 50 of 50, pinout 20 of 20
     - 50 of 50, pinout 19 of 19
     - 50 of 50, pinout 19 of 19
   * - stuck-at set: coverage, patterns
     - 96.81%, 2,951
     - 96.81%, 2,959
     - 97.69%, 4,739
     - 97.70%, 4,783
   * - transition set: coverage, patterns, aborted
     - 85.86%, 3,849, 57
     - 85.87%, 3,979
     - 89.36%, 8,090, 1,260
     - 89.30%, 7,957, 1,247
   * - both sets simulated from the pads
     - 0 mismatches
     - 0 mismatches
     - 0 mismatches
     - 0 mismatches
   * - planted faults, stuck-at and transition
     - 30 and 30 of 30
     - 30 and 30 of 30
     - 30 and **29** of 30
     - 30 and 30 of 30
   * - redundancy proofs
     - 40 of 40
     - 40 of 40
     - 40 of 40
     - **38** of 40, 2 undecided

Every bad input failed as it must, ``atpg-check-bad`` after a313122 (see
above). 1.1's cells meet setup by +3.544 ns and hold by +0.446 ns through
the cells it takes (``make eco-paths``; 17 of the 18 untimed in shift).
2.1's four-state runs passed 12 of 12, and its period check stopped the
bench with the old clock generators at the second rising edge.

Two pattern checks failed:

- ``pattern-faults-transition-2.0``: the planted fault 8303, slow-to-rise
  at the Q of ``u_core.u_regs.table_read_high[12]$_DFFE_PN0P_``, which the
  ATPG counts as detected by its pattern 8, passed the whole transition set
  simulated from the pads without a mismatch. The other 29 were caught at
  the ATPG's pattern. The cause was not traced: the ATPG's transition model
  and the simulation from the pads disagree on this fault.
- ``redundancy-proof-2.1``: 38 of 40 sampled redundant faults proved; two
  are undecided because the proof cannot model them. One is stuck-at-0 on
  the unconnected Q of the spare flop ``spare_62_4``; the other is
  slow-to-rise at the A input of the clock buffer ``clkbuf_leaf_52__00578_``
  on a clock net, which the proof takes as no transition site. An undecided
  proof fails the check.

Both stay open in the README, with the check failing. The same checks
passed on the other levels, whose samples hold no such fault.

Also run
--------

``make mutant-proofs`` on the mended RTL (4 jobs): 18 of 18 proofs as
expected, the two survivors of sign-off's draw and those of ``--seed 2``
equivalent and each control different. CI's ``.ci/run``
passed its 26 steps on a clean clone of c987da5 with an empty HOME in 30.2
minutes, beside the sign-off runs.

What was not run
----------------

``make model``, ``make placement-trace``, the power-by-group targets and
the kit's full DRC and LVS were not run on these layouts; their records
(:doc:`layout_2_1`, :doc:`power_by_group`, :doc:`kit_decks`,
:doc:`kit_decks_2_0`, :doc:`kit_decks_2_1`) describe the layouts before
this release. The runs were not made in clean clones of one commit with an
empty HOME, as the earlier release runs were: the clones took the commits
after d645ca9 before their sign-off targets, as described above.
