Surviving mutants
=================

The whole sign-off of :doc:`signoff_full` caught 27 of 30 mutants in the
default draw and 20 of 20 control mutants. A second draw
(``signoff run signoff/amasya.toml --only mutants --seed 2``, 4 threads)
caught 27 of 30 and 17 of 20, and proved two more equivalent. Both draws are
over their bars (85% and 70%), but every survivor was followed up: each was
run again on all 12 bench runs, and the RTL around it was read to decide
whether any stimulus that the specification allows can show it at the pins.

One survivor was a gap in the bench and in the specification. The others
cannot be seen at the pins in functional or MBIST mode. Scan capture sees
almost any change to a register, but the specification does not define chain
contents, so it is left out of these verdicts.

.. list-table::
   :header-rows: 1

   * - draw
     - mutant
     - verdict
     - why
   * - default
     - ``amasya_mbist.sv:34``, ``mbist_run`` held high after the test
     - caught now
     - With ``mbist_en`` still high after the test, the macros stay on their
       BIST ports, so table writes are lost and reads return 0. The old
       ``test=mbist`` went through ``rst_n`` with ``mbist_en`` low straight
       after the test. The interface specification now says that the table
       registers work as in functional mode once the test is done, and
       ``test=mbist`` writes and reads an entry in each engine then.
   * - default
     - ``amasya_parser.sv:98``, held bad-mask flag cleared on a beat 1
     - equivalent, proved
     - The beat that clears it also clears the held beat 0, and every reader
       waits for an accept, which needs a newer beat 0 that loads the flag
       again.
   * - default
     - ``amasya_gather_ram.sv:148``, bank 2 read register not reset
     - equivalent, reasoned
     - The register is read only two cycles after a real read, by the merge
       for a bank that the command uses and by the collar while it compares.
   * - seed 2
     - ``amasya_parser.sv:96``, held bad-mask flag loaded with no beat
     - equivalent, proved
     - With no beat, the FIFO's read register still holds the last beat, so
       the load writes the same value again or holds it.
   * - seed 2
     - ``amasya_spi_if.sv:47``, bit 1 of the SPI edge count inverted at its
       output
     - equivalent, proved
     - The count restarts at every frame, and the three decoded edges (8, 16
       and 40) are all 3 modulo 4, where the inversion reads the right count.
       Only the stop at 48 moves to edge 50, and no decode fires after it.
   * - seed 2
     - ``amasya_context_ram.sv:43``, collar clock gate always enabled
     - equivalent, reasoned
     - The collar is idle outside the test and the macro ignores its BIST
       clock while BIST is off, so only power changes.
   * - seed 2
     - ``amasya_parser.sv:123``, command error flag not reset
     - equivalent, proved
     - It loads every cycle and is read only with the command valid flag,
       which is reset and set in the cycle that loads it.
   * - seed 2
     - ``amasya_gather_ram.sv:49``, collar clock gate without its reset term
     - equivalent, reasoned
     - The collar's flops reset asynchronously, so clock edges during reset
       add nothing; the term only helps a four-state simulation.
   * - seed 2
     - ``amasya_bist_collar.sv:69``, table 2 collar's start flag set early
     - equivalent, reasoned
     - The gated collar clock has no edge with reset released while the test
       is not running, so the flag is never set early.

The re-runs used the two draws' mutant benches on the case files of commit
d4b14b2, 132 runs in all (nine mutants and the two unmutated designs, 12 runs
each). Only the MBIST mutant failed,
in ``test=mbist`` on the new case (8 errors, the first ``register 14 read
00000000, expected 71ab4741``), and both unmutated designs passed every run.
With the new case the default draw catches 28 of 30, and 20 of 20 control
mutants (``--only mutants``, 4 threads).

The four proofs compared the parser and the SPI interface with mutated copies
in an unbounded model check from reset, with outputs compared where they are
read, and a mutant that really flags no bad mask failed the same comparison.
The proof files were kept in a work folder and are not in the repository, so
they cannot be rerun from it. The other four verdicts rest on reading the RTL
alone. The sign-off command's own equivalence attempts for the default draw's
survivors stopped at its 8-frame limit without a result.
