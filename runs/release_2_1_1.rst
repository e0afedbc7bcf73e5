Release 2.1.1
=============

Release 2.1.1 changes no layout. Its testbench applies 8.333 ns exactly,
where the bench of release 2.1 applied 8.334 ns (:doc:`bench_clock`), and
it adds the 30 mA pad model with the four-state runs of revision 2.1, the
redundancy proof's lock on its output folder, power by group
(:doc:`power_by_group`) and the trace of 2.1's placement
(:doc:`layout_2_1`). The release run rebuilt revisions 1.0, 1.1, 2.0 and
2.1 from clean clones, each with an empty build folder and an empty HOME,
each revision as its own target at 8 threads under ``nice -n 19``::

    make signoff-2.1 THREADS=8    # clone of 7407a58
    make signoff-2.0 THREADS=8    # clone of 443ed78
    make signoff-1.0 THREADS=8    # clone of 443ed78
    make signoff-1.1 THREADS=8    # clone of 443ed78

These are the four targets that ``make signoff`` runs in turn. Commit
7407a58 moves 2.1's power window to the stretch that the exact clock gives
and changes nothing else, and that file is read by 2.1 alone. The 2.1
clone started at 16:29, when the first 2.1 clone, of 443ed78, had run 11
minutes with the old window and was stopped. The 1.1 target ran in a
fourth clone from 18:39, beside 1.0, since 1.0 and then 1.1 in one clone
would have ended too late; it builds 1.0's layout again for the ECO. A
first start at 15:45 had stopped at once, because the clones ran without
the kit's environment. Its logs showed a rule of flow/placement_trace.mk
that overrode the flow's rules for build/rev2_1 inside 2.1's own makes,
which 443ed78 mends.

The kit's DRC and LVS on the 2.1 GDS ran beside this run at normal
priority (:doc:`kit_decks_2_1`), and the load average stood at 20 to 24 on
15 cores.

.. list-table::
   :header-rows: 1

   * - target
     - start (UTC)
     - end
     - minutes
     - release 2.1 run
   * - ``signoff-2.1``
     - 16:29
     - 19:34
     - 185.1
     - 188.6
   * - ``signoff-2.0``
     - 16:18
     - 19:33
     - 195.2
     - 193.7
   * - ``signoff-1.0``
     - 16:18
     - 18:45
     - 147.7
     - 118.6
   * - ``signoff-1.1``
     - 18:39
     - 19:50
     - 70.7
     - 119.6

Each target exits with status 2, because no verdict is SIGNOFF PASS.

Layouts
-------

Every layout came out byte for byte as released: routed DEFs 1.0
4c806e5511bb, 1.1 7bcc899e07b7, 2.0 4d7fcf577fb5 and 2.1 bf85cabfba73, and
2.1's final GDS 2c800f0f6b92. The pictures of the final GDS of 1.0, 2.0 and
2.1 equal doc/images/layout.png, layout_2_0.png and layout_2_1.png byte for
byte, the pinout checks left doc/pinout_2_0.rst and doc/pinout_2_1.rst
unchanged, and the scan pattern sets equal those of the release 2.1 run
(2.1: stuck-at c29db46e7b70, transition 523a45ef6568; 2.0: f62d99393342,
6d5a7e0d5212; 1.0: 7187fe03c195, cb9c35c4bb90). The only file that a clone
changed is runs/signoff.csv, in 2.1's rows of the retire figure and the
power, which the sign-off command wrote there and which main now holds.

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

2.1's goals group now passes, and each level is open on its ``top_layer``
row alone, tried again with the sign-off command's version 1.6d: the same 64
signal ports on the bond pads' TopMetal2 on each level. The lock check has
nothing to compare in a clone outside the project's folder.

Figures
-------

The 127 figures of each level's report.json were compared key by key with
those of the release 2.1 run, run times aside. Those of 1.0, 1.1 and 2.0
are equal. Those of 2.1 differ where the exact clock reaches:

.. list-table::
   :header-rows: 1

   * - 2.1 figure
     - release 2.1 run
     - release 2.1.1 run
   * - bench retire cycles (mean, least, most)
     - 2.0002
     - 2.0000
   * - power at the workload
     - 199.699 mW
     - 199.850 mW
   * - of it: macros, pads, clock tree
     - 75.494, 69.598, 14.830 mW
     - 75.531, 69.693, 14.836 mW
   * - power window
     - 9,984 ns (275,593 to 285,577)
     - 9,983 ns (275,560 to 285,543)
   * - static IR drop (sign-off)
     - 6.774 mV
     - 6.777 mV
   * - own IR check at 1.25 times the workload
     - VDD 7.35 mV, VSS 8.46 mV
     - VDD 7.36 mV, VSS 8.47 mV

Setup and hold slack (+0.074 ns at ``rsp_data[0]`` in capture, +0.088 ns
in shift), latency (15), coverage (616 lines and 237 branches), mutants (28
of 30, 20 of 20) and every layout figure are those of release 2.1.

Checks
------

Every own check, hand-off check and pattern check of the four levels
passed, and every bad input failed as it must, with the figures of the
release 2.1 run: scan shift 8 of 8 chains on each level, 0 unknowns in the
four-state reset check, floorplan check 92 of 92 on 2.0 and 2.1, decap 5.00%
(5.01% on 1.0 and 1.1), 0 spare faults, hand-off check 50 of 50, pinout 19
of 19 on 2.0 and 2.1, both pattern sets of each level from the pads with 0
mismatches, 30 of 30 planted stuck-at and 30 of 30 planted transition
faults, and 40 of 40 redundancy proofs. 1.1 passed the same checks with its own figures (floorplan 91 of 91,
pinout 20 of 20, scan shift 830 edges each way) and the ECO's paths
(``make eco-paths``).

``signoff-2.1`` now ends with the testbench's four-state runs of 2.1 and
its period check. The four-state runs passed 12 of 12 (32.3 s of runs),
and the period check stopped the bench with the old clock generators at the
second rising edge, as it must, while the bench as it is passed the same
case::

    FAIL     0.0 s  test=latency,seed=1,revision=2.1
    PASS     0.3 s  test=latency,seed=1,revision=2.1  FIGURE latency_cycles 15

What was not run
----------------

``make model``, ``make mutant-proofs``, ``make placement-trace`` and the
power-by-group targets are not part of ``make signoff``; the last ran on
this run's 2.1 sign-off folder apart (:doc:`power_by_group`). The kit's
decks ran apart, on a copy of the same GDS (:doc:`kit_decks_2_1`).
