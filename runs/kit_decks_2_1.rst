The kit's DRC and LVS on the 2.1 GDS
====================================

The kit's decks ran on the final GDS of revision 2.1, for information, with
the recipes of ``final-drc`` and ``final-lvs`` that :doc:`kit_decks_2_0`
used on 2.0. Sign-off runs its own decks, and they pass on this GDS
(:doc:`release_2_1`). The GDS is sha256 2c800f0f6b92 from the routed DEF
bf85cabfba73, the file that the release 2.1 run rebuilt byte for byte. It
and the DEF were copied into a build folder of their own, and both decks
started at 05:59 UTC at commit bdde6d9, under ``nice``, beside the release
run, which held the machine's 15 cores until 10:08::

    D=build/decks_2_1
    V="BUILD=$D TAGS=128 DESIGN=rev2_1/design.json LAYOUT_VARIANT=rev2_1 CONSTRAINTS_DIR=constraints/grade_2_1"
    nice -n 10 make $V -o $D/final/amasya_chip.gds -o $D/route/amasya_routed.def final-drc THREADS=2
    nice -n 10 make $V -o $D/final/amasya_chip.gds -o $D/route/amasya_routed.def final-lvs THREADS=2

Neither had ended at 11:00, five hours in, and both were stopped at 11:08; at that point the DRC's
extra rules (``sg13g2_maximal``, one process, 9,502 s of 2.0's run alone on
the machine) were still running, and the LVS had logged nothing since its
ESD device extraction at 06:48. What follows is what the DRC had written by
then: 38 of its rule families had finished and written their reports.

DRC markers of the finished families
------------------------------------

``scripts/rdb_counts.py`` on the 38 reports:

.. list-table::
   :header-rows: 1

   * - rule
     - 2.1, finished families
     - 2.0, f4be5b8 (whole run)
   * - ``metal1_pin_Offgrid``
     - 5,132
     - 5,120
   * - ``Pad.fR_M2`` to ``Pad.fR_TM2``
     - 988 (538, 84, 84, 84, 84 and 114)
     - 985
   * - total so far
     - 6,120
     - 6,784 (with ``Pad.kR`` 576, ``Pad.d1R`` 99 and ``M2.c1`` 4)

``metal1_pin_Offgrid`` and ``Pad.fR`` are 2.0's families. The 988
``Pad.fR`` markers are the count that the kit's deck found on the pad ring
band of 2.1 (:doc:`pad_d1r_2_1`). The rules that 2.0's run reported beside
these (``Pad.kR``, ``Pad.d1R``, ``M2.c1``) had not been reported when the
run was read, so this record gives no count for them on the whole chip;
the kit's deck on the pad ring band of the same layout found ``Pad.d1R``
at 0 and ``Pad.kR`` at 576, as on 2.0 (:doc:`pad_d1r_2_1`). We did not trace the 12 more
``metal1_pin_Offgrid`` markers.

Not run or still open
---------------------

- The DRC's remaining families, its total and its run time, and the whole
  LVS. Each would need the machine to itself for about three hours (2.0:
  10,445 s and 9,937 s at two processes).
- Whether the LVS matches the top: on 1.0 and 2.0 the kit's LVS skipped the
  top, on the kit's own cell views (:doc:`kit_decks_2_0`), and sign-off's
  LVS passes on 2.1.
