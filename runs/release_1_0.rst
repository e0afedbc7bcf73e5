Release 1.0
===========

Release 1.0 is commit 6eef1d9. It was cloned into an empty folder with an
empty build folder linked, and these ran::

    make signoff THREADS=8
    make handoff THREADS=8

``make signoff`` synthesized the RTL of commit dae49a1, ran the flow to the
final GDS with seal ring and fill, wrote the hand-off views, ran the whole
sign-off (``signoff run signoff/amasya.toml --record -j 8``), then the own
checks and the hand-off check. It took 35.5 minutes: 4.3 for synthesis,
the flow and the views, 28.5 for the sign-off run (as long as its DRC, which
runs beside the other groups) and 2.7 for the own checks. ``make handoff`` then found every view current.
``make signoff`` exits 1, since the verdict is not SIGNOFF PASS. The run
left every committed file as it was, runs/signoff.csv included: its figures
equal those of :doc:`signoff_full`.

The layout is that of :doc:`signoff_full`: the routed DEF is byte for byte
the same (sha256 4c806e5511bb). The fill is new. It keeps 11.3 um from the
84 pad openings on every layer, which moved no figure of the sign-off run
(:doc:`kit_decks`).

Verdict
-------

::

    SIGNOFF OPEN amasya (not signed off): 29 passed; open: routing; not
    applicable: frozen, levels, faults, record

    OPEN  routing      5 of 6 items passed, 483 s
            fail top_layer: 64 nets above Metal5: clk on TopMetal2 at
            1301.000 105.000 um, cmd_clk on TopMetal2 at 105.000 1455.000 um,
            ... and 59 more [open: tool: ...]

The one open item is the routing group's ``top_layer``. The 64 signal ports
are the bond pads' TopMetal2, where the requirements put pad connections, and
no signal wire runs above Metal5. It stays on signoff/pending with its
``tool:`` reason, and the floorplan check's routing-layer item stands in for
it. While that row stands, the design is not signed off.

.. list-table::
   :header-rows: 1

   * - group
     - result
     - note
   * - lock, rebuilt, design, size, structure
     - pass
     - 8 of 8 committed views equal the built ones
   * - bench, coverage, mutants
     - pass
     - 611 of 611 lines, 234 of 234 branches; 28 of 30 mutants, 20 of 20
       control
   * - gatesim
     - pass
     - 24 of 24: every bench run on the synthesized and the final netlist,
       ``test=mbist`` and ``test=mbist_fault`` included, from three random
       starts and from all ones
   * - equiv, rtl, crossings
     - pass
     - 
   * - placement, macros, grid, antenna, power, ir
     - pass
     - 144.0 mW; 4.46 mV on VDD (0.37%)
   * - routing
     - open
     - ``top_layer`` only
   * - drc, lvs
     - pass
     - 863 rules and density, 0 markers; 26 of 26 LVS items
   * - corners, parasitics, slack, clocks, electrical, sdc, constrained,
       exceptions
     - pass
     - 72 of 72 slack items
   * - goals
     - pass
     - retire 2 cycles, latency 15 cycles, die 7,949,478 um2 (at most
       7,950,000)
   * - frozen, levels, faults, record
     - not applicable
     - ``--record`` writes runs/signoff.csv instead of comparing it

Timing
------

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow (ns)
     - setup, typical
     - setup, fast
     - hold, slow
     - hold, typical
     - hold, fast
   * - func
     - +1.828
     - +3.255
     - +3.778
     - +0.350
     - +0.213
     - +0.136
   * - capture
     - +0.856
     - +2.706
     - +3.720
     - +0.350
     - +0.213
     - +0.136
   * - shift
     - +4.051
     - +6.392
     - +7.547
     - +0.251
     - +0.164
     - +0.088
   * - mbist
     - +1.828
     - +3.255
     - +3.778
     - +0.350
     - +0.213
     - +0.136

The worst path of each mode, and the table read (+2.042 ns at slow), are in
:doc:`worst_paths`, written from this run's sign-off folder.

Own checks
----------

::

    SCAN SHIFT PASS: 8 of 8 chains, 830 edges each way at 40 ns
    RESET XCHECK PASS: 0 unknown samples of control outputs in 400 core cycles after rst_n rose
    91 passed, 0 failed
    DECAP PASS: at least 4% of the cell area in every region of the floorplan, 5.01% over the core
    SPARES PASS: 0 faults
    IR PASS: 2 of 2 rails within 24 mV at 1.25 times the workload's power
    38 passed, 0 failed
    HANDOFF CHECK PASS

The scan shift ran each chain before and after a capture, and the hand-off
check held every mode, corner and netlist within 1.0 ps of sign-off's worst
setup and hold slack. ``make pinout-check`` (18 of 18) and ``make docs`` were
run on the same build afterwards, and the generated pinout, spare-cell map and
picture equalled the committed ones.

Hand-off views
--------------

From build/handoff/manifest.tsv, all written at commit 6eef1d9 (sha256 cut
to 12 digits):

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - sha256
   * - amasya_chip.gds
     - 146,085,604
     - e97ec39fe0d5
   * - amasya_chip.lef
     - 24,178
     - af8fccb01e09
   * - amasya_chip.v
     - 4,429,531
     - 7b167df43e03
   * - amasya_chip.pg.v
     - 11,581,101
     - 45f806a40b63
   * - amasya_chip_slow_1p08V_125C.spef
     - 34,650,943
     - 0cdc1bc33c08
   * - amasya_chip_typ_1p20V_25C.spef
     - 34,657,872
     - ecac12d7cb54
   * - amasya_chip_fast_1p32V_m40C.spef
     - 34,670,788
     - e18a26479c14
   * - amasya_chip_slow_1p08V_125C.lib
     - 46,822
     - 55ae3a9332c7
   * - amasya_chip_typ_1p20V_25C.lib
     - 46,817
     - f4969340beb7
   * - amasya_chip_fast_1p32V_m40C.lib
     - 46,823
     - 0334360798de
   * - amasya_chip_func.sdc
     - 16,885
     - f11f27609a89
   * - amasya_chip_capture.sdc
     - 16,918
     - 2306915e2f77
   * - amasya_chip_shift.sdc
     - 16,811
     - 83e5446f31c9
   * - amasya_chip_mbist.sdc
     - 16,819
     - 9c2cfa481ec3

Not run in this release
-----------------------

The kit's own DRC and LVS (``make final-drc``, ``make final-lvs``) are for
information and take about two hours each. They ran on a GDS built from the
same routed DEF with the same fill, not on this run's file
(:doc:`kit_decks`). The sign-off run does not call ``make mutant-proofs`` or
``make model``. ``make mutant-proofs THREADS=4`` was run in the release
checkout after the sign-off; ``make model`` was not run again.

The mutant proofs did not all come out. ``make mutant-proofs THREADS=4``
gave 17 of 18 verdicts as expected and failed, because the proof of
``gather_read_data_not_reset`` (the default draw's mutant 17) was undecided
after three attempts of 600 s each. It ran beside three other proofs. Run
alone, that proof was proved in 12 s::

    gather_read_data_not_reset (default 17): undecided, expected equivalent: MISS
      | attempt 3 of 3
      | SBY 23:42:27 [proof] DONE (TIMEOUT, rc=8)
    17 of 18 proofs as expected

    python3 proofs/mutant_proofs.py --out build/proofs_retry --only gather_read_data_not_reset --jobs 1
      | SBY 23:43:28 [proof] DONE (PASS, rc=0)
    1 of 1 proofs as expected

The whole target run at this commit therefore failed. The time that PDR took
on this model changed from run to run, because of ABC's anytime schedule. The
target has run PDR without that schedule since, with repeatable verdicts
(:doc:`mutant_survivors`, Repeatable verdicts). CI (``.ci/run``) passed on a
clean clone of commit 6eef1d9 with an empty HOME, in 5.4 minutes.
