Release 2.0 (in progress)
=========================

This record holds what has run towards release 2.0 so far. The release run
itself, ``make signoff THREADS=8`` from a clean clone of commit c42552f with
an empty build folder and an empty HOME, started at 15:16 and had finished
release 1.0 and the scan patterns of revision 1.1 when this record was
written; its 1.1 sign-off and its revision 2.0 part had not finished. The
2.0 figures below come from runs in the working build on the 2.0 layout of
commit f4be5b8, which later commits change in comments and records only.
Revision 2.0 is therefore not released, and the release run is to be made
again from a clean checkout.

Release run of c42552f, so far
------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - 1.0 routed DEF
     - sha256 4c806e5511bb, as released
   * - 1.0 sign-off
     - SIGNOFF OPEN, 28 passed, open: routing (the ``top_layer`` ``tool:``
       row), as in release 1.2
   * - 1.0 own checks
     - scan shift 8 of 8 chains, reset 0 unknowns, decap 5.01%, spares 0
       faults, IR pass, floorplan pass
   * - 1.0 hand-off check
     - pass
   * - 1.0 scan patterns
     - stuck-at 96.81% test coverage, 3,015 patterns (as in 1.2); transition
       85.86%, 3,806 patterns (72.89% and 2,874 in 1.2)
   * - 1.0 pattern checks
     - both sets from the pads with 0 mismatches (17,079,038 and 21,145,083
       strobes); 30 of 30 planted stuck-at and 30 of 30 planted transition
       faults caught at their patterns; redundancy proofs 40 of 40 (20
       stuck-at, 20 transition in two frames); the cell-by-cell evaluation
       13 patterns, 0 mismatches; every bad input failed as it must
   * - 1.1 routed DEF
     - sha256 7bcc899e07b7, as released
   * - 1.1 scan patterns
     - stuck-at 96.81%, 3,028 patterns; transition 85.87%, 3,948 patterns
       (73.46% and 2,949 in 1.2)
   * - 1.1 pattern checks
     - both sets from the pads with 0 mismatches (17,157,152 and 21,941,284
       strobes); 30 of 30 planted stuck-at and 30 of 30 planted transition
       faults caught; redundancy proofs 40 of 40; the flipped bit stopped
       the simulation on its strobe
   * - 1.1 sign-off, own checks, hand-off check
     - not finished when this record was written

Revision 2.0 on the layout of f4be5b8
-------------------------------------

The whole sign-off run (``signoff run signoff/amasya_tags128.toml``, without
``--record``) judged the 2.0 layout built by ``make tags128-final THREADS=8``:
29 groups passed, routing open on the ``top_layer`` ``tool:`` row, and the
record group failed because runs/signoff.csv has no 2.0 row yet, which only a
run with ``--record`` writes.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0
     - 1.1 (release 1.2 run)
   * - setup, slow corner (func, capture, shift, mbist)
     - +1.443, +0.677, +4.364, +1.443 ns
     - +1.817, +0.845, +4.051, +1.817 ns
   * - hold, worst of all corners (func, capture, shift)
     - +0.083, +0.083, +0.094 ns
     - +0.136, +0.136, +0.068 ns
   * - power at the workload, IR drop
     - 163.1 mW, 5.56 mV
     - 144.0 mW, 4.46 mV
   * - die, placed cells, cell area
     - 2,922.72 x 3,152.52 um, 42,962, 792,241 um2
     - 2,622.24 x 3,031.56 um, 31,816, 585,483 um2
   * - bench
     - retire 2.0 cycles, latency 15, lines and branches 100%, mutants 28 of
       30 and 20 of 20
     - the same
   * - DRC, LVS, antennas, gatesim
     - pass, pass, pass, 24 of 24
     - pass, pass, pass, 24 of 24

The own checks with that run's report (``make own-checks`` in the 2.0 build
with ``--command-pads-west-half``): scan shift 8 of 8 chains (1,062 flops
longest, 1,126 edges each way), reset 0 unknown samples, floorplan 92 of 92,
decap 5.00% (at least 4% in every region), spares 0 faults, IR 6.01 mV (VDD)
and 6.95 mV (VSS) at 1.25 times the workload's power against 24 mV, the
worst point in the east strip under the notch. The worst paths are in
:doc:`worst_paths_2_0`, the scan patterns of 2.0 in :doc:`atpg_2_0`
(stuck-at 97.66%, transition 89.17%, every check passed), and the hand-off
views and their check in :doc:`handoff_2_0`.

The hand-off check of 2.0 against that sign-off run passed 50 of 50 items,
scan patterns included, and its bad views failed it. The kit's decks on the
2.0 GDS, for information (:doc:`kit_decks_2_0`): 6,784 DRC markers against
1.0's 6,821, the same families but ``Pad.d1R`` at 99 against 136 (0 on the
layout with the longer bond pads, which 2.0 gave up); LVS fails as 1.0's
does, on the same kit cells.

Not run yet: the release run's 2.0 part (``make signoff-2.0``: its sign-off
with ``--record``, hand-off with the test part, the checks beside it).
