Surviving mutants
=================

The sign-off command's mutation check (``signoff run signoff/amasya.toml
--only mutants``, 2 threads) on the bench of commit 6c2b8c4 catches 28 of 30
mutants of the default draw and 20 of 20 control mutants, over the bars of
85% and 70%. The draw of ``--seed 2`` catches 25 of 30, under its bar, and
17 of 20. The sign-off uses the default draw. That leaves ten survivors, two
in the default draw and eight in the other.

Two of the eight, mutants 19 and 20, were caught in the first run of the
second draw, before commit d4b14b2: ``test=mbist`` failed with ``register 15
read 3a600096, expected 3a600496``, a table entry read back with one bit
wrong. Neither mutant does more than open an event counter's clock gate more
often, which the proofs below show changes nothing at the counters' outputs,
so the failure did not come from the mutants' logic. Its cause, in the bench
of that time or in the simulation, was not followed further.
One survivor of the default draw in the first whole sign-off, the MBIST run
flag held high after the test, is caught since the bench writes and reads the
table port after the test (d4b14b2).

A bench case could catch a survivor only with a stimulus that the
specification allows and that shows the mutant at the pins. There is none:
each one is proved equivalent to the RTL by a model check that leaves free
every input that the specification leaves free, apart from the two
restrictions given below. The bench is unchanged.

.. list-table::
   :header-rows: 1

   * - draw
     - mutant
     - verdict
     - proof (proofs/mutants.toml)
   * - default
     - 3: ``amasya_parser.sv:98``, held bad-mask flag cleared by a beat 1
     - proved
     - ``parser_held_flag_cleared``
   * - default
     - 17: ``amasya_gather_ram.sv:148``, bank 2 read register not reset
     - proved
     - ``gather_read_data_not_reset``
   * - seed 2
     - 3: ``amasya_parser.sv:96``, held bad-mask flag loaded with no beat
     - proved
     - ``parser_held_flag_without_beat``
   * - seed 2
     - 10: ``amasya_spi_if.sv:47``, bit 1 of the SPI edge count inverted at
       its output
     - proved
     - ``spi_count_bit1_inverted``
   * - seed 2
     - 19: ``amasya_event_counter.sv:18``, accept counter's clock gate always
       enabled
     - proved
     - ``counter_gate_open``
   * - seed 2
     - 20: ``amasya_clock_gate.sv:9``, framing counter's clock gate with its
       test enable high
     - proved
     - ``counter_gate_test_enable``
   * - seed 2
     - 21: ``amasya_context_ram.sv:43``, collar clock gate always enabled
     - proved, with the context memory's request low in reset
     - ``context_gate_open``
   * - seed 2
     - 92: ``amasya_parser.sv:123``, command error flag not reset
     - proved
     - ``parser_error_not_reset``
   * - seed 2
     - 95: ``amasya_gather_ram.sv:49``, collar clock gate without its reset
       term
     - proved
     - ``gather_gate_without_reset``
   * - seed 2
     - 106: ``amasya_bist_collar.sv:69``, table 2 collar's start flag set
       at its first clock edge
     - proved with ``scan_en`` low, reasoned for scan test
     - ``collar_started_early``

The sign-off command still counts these as survivors, since its own
equivalence attempts stop at its time limit. Its draw is not changed.

How the proofs work
-------------------

``make mutant-proofs`` runs proofs/mutant_proofs.py, outside CI. For each
entry of proofs/mutants.toml it copies rtl/, applies the mutant as text edits
(each edit must match exactly once, so a moved line stops the script) and
builds a miter in Yosys (``miter -equiv``) of one part of the core, taken
once from rtl/ and once from the mutated copy. Both copies share every input,
and every output is compared at every step. SymbiYosys proves the miter with
ABC's PDR, which is unbounded. PASS reads as equivalent and FAIL as
different. Any other end (a time-out, an error) reads as undecided, and the
proof is tried again, up to three attempts of 600 s each, because PDR's run
time on one and the same model varies from seconds to many minutes. The
target fails unless every survivor comes out equivalent and every control
mutant different.

.. list-table::
   :header-rows: 1

   * - part
     - modules in the miter
     - environment
   * - command path
     - parser and dispatcher
     - one reset controller and command FIFO (not mutated) feed both copies,
       ``test_mode`` low
   * - parser
     - parser, and its held bad-mask flag
     - a free read register in place of the FIFO, on ``clk`` alone
   * - SPI
     - SPI interface
     - all inputs free, ``test_mode`` included
   * - counter
     - event counter
     - all inputs free
   * - context
     - context memory and MBIST sequencer
     - request low while ``rst_n`` is low
   * - table
     - table memory and MBIST sequencer
     - ``scan_en`` low
   * - gather
     - gather bank and MBIST sequencer
     - all inputs free
   * - gather response
     - reset controller, gather bank, merge, response port and MBIST
       sequencer
     - all inputs free, ``test_mode`` included

In every part ``rst_n`` is low at the first step, ``mbist_en`` is constant
and every other input may change at any step. Except in the parser part, the
model takes one step for each change of any input (Yosys's ``clk2fflogic``),
so clocks, gated clocks and asynchronous resets move freely against each
other. The other eight MBIST flags, the scoreboard's retire outputs and the
other gather banks' read data are free inputs. The scoreboard reads
``status_error`` only in a cycle with ``status_write``, so the command path
compares it there.

The SRAM macros are boxes whose read data is a free input common to both
copies. Each box receives the pins as the kit's behavioural model selects
them with ``BIST_EN``, and in place of the clock, each rising edge of the
selected clock that finds ``MEN`` high, because the model acts on nothing
else. Where ``BIST_EN`` changes in the same step as a clock edge, the edge is
taken under the old select, since ``BIST_EN`` comes from a flop on ``clk``.
The clock gate cell is modelled as a latch that is open while ``CLK`` is low,
as in the kit's model.

Three proofs need more than the plain miter:

* ``parser_held_flag_without_beat`` also compares the held bad-mask flag.
  The mutant changes only that flag's next state, so where the flag agrees
  the whole parser does. A lemma, asserted and so proved with it, makes the
  comparison inductive: while the FIFO's read register holds a beat 0 that
  was already taken, the flag is that beat's mask check. With the real FIFO
  on two clocks PDR had not finished after 6 minutes, so the read register
  is copied into the environment and loads a free word at each free read.
  That gives every beat sequence that the FIFO can give, and more.
* ``context_gate_open`` holds the context memory's request low while
  ``rst_n`` is low. Without that, a reset asserted in the half cycle after
  ``mbist_run`` rises gives the original design a rising edge on the
  macro's selected clock (the select falls back to ``clk`` while the gated
  clock is low) and the mutant none. In the core the request comes from the
  parser and dispatcher, whose flops are on the core reset, and that is low
  whenever the chip reset is, so the request is low and the extra edge does
  nothing.
* ``collar_started_early`` holds ``scan_en`` low. With ``scan_en`` high the
  collar's clock runs with ``mbist_run`` low, and the mutant's start flag
  rises, so a test started afterwards without a reset would not run. The
  specification allows that only through scan test: ``scan_en`` changes
  only in scan test, where chain contents are not specified, and
  ``mbist_en`` is set before ``rst_n`` rises, which clears the flag. In
  functional mode the collar never runs, and its start flag is read nowhere
  else. This part of the verdict is reasoned, not proved.

Each part has a control mutant that the same script must report as
different, and each is reported so.

Results
-------

``make mutant-proofs THREADS=4`` on this branch took 4 minutes. From
build/proofs/summary.txt, with the time that ABC reports for PDR:

.. list-table::
   :header-rows: 1

   * - proof
     - mutant
     - result
     - PDR time (s)
   * - ``parser_held_flag_cleared``
     - default 3
     - equivalent
     - 228.3
   * - ``parser_held_flag_without_beat``
     - seed 2 3
     - equivalent
     - 229.3
   * - ``parser_held_flag_control``
     - control
     - different, frame 3
     - 0.2
   * - ``parser_error_not_reset``
     - seed 2 92
     - equivalent
     - 129.0
   * - ``parser_control``
     - control
     - different, frame 22
     - 13.2
   * - ``spi_count_bit1_inverted``
     - seed 2 10
     - equivalent
     - 122.0
   * - ``spi_control``
     - control
     - different, frame 8
     - 0.5
   * - ``counter_gate_open``
     - seed 2 19
     - equivalent
     - 2.9
   * - ``counter_gate_test_enable``
     - seed 2 20
     - equivalent
     - 3.3
   * - ``counter_control``
     - control
     - different, frame 2
     - 0.1
   * - ``context_gate_open``
     - seed 2 21
     - equivalent
     - 14.7
   * - ``context_control``
     - control
     - different, frame 8
     - 1.4
   * - ``gather_gate_without_reset``
     - seed 2 95
     - equivalent
     - 3.0
   * - ``gather_control``
     - control
     - different, frame 9
     - 1.0
   * - ``collar_started_early``
     - seed 2 106
     - equivalent
     - 5.5
   * - ``collar_control``
     - control
     - different, frame 8
     - 1.0
   * - ``gather_read_data_not_reset``
     - default 17
     - equivalent
     - 58.0
   * - ``gather_response_control``
     - control
     - different, frame 6
     - 0.6

Lines of the log for one survivor and one control::

    context_gate_open (seed 2 21): equivalent, expected equivalent: ok
      rtl/amasya_context_ram.sv:43: '!rst_n' stuck at 1 in the collar clock gate's enable
      | attempt 1 of 3
      | SBY 21:51:15 [proof] engine_0: Property proved.  Time =    14.68 sec
      | SBY 21:51:15 [proof] engine_0: Status returned by engine: PASS
      | SBY 21:51:15 [proof] summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:15 (15)
      | SBY 21:51:15 [proof] DONE (PASS, rc=0)
    context_control (control): different, expected different: ok
      rtl/amasya_context_ram.sv:43: 'mbist_run' stuck at 0 in the collar clock gate's enable
      | attempt 1 of 3
      | SBY 21:51:02 [proof] engine_0: Output 0 of miter "model/design_aiger" was asserted in frame 8.  Time =     1.45 sec
      | SBY 21:51:02 [proof] engine_0: Status returned by engine: FAIL
      | SBY 21:51:02 [proof] summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:02 (2)
      | SBY 21:51:02 [proof] DONE (FAIL, rc=2)
    18 of 18 proofs as expected

What stays unchecked
--------------------

* Scan test. The RTL has no scan chains, and the specification gives chain
  contents no meaning, so scan capture is left out of every verdict.
* The macros are taken to behave as the kit's behavioural model. The extra
  clock edge that the original design gives in ``context_gate_open`` would be
  a glitch of the macro's clock select in silicon as well; the proof shows
  only that the mutant does not add one.
* The models are two-state. Mutant 95 removes an enable term whose purpose is
  a four-state simulation that starts the collar at its reset values when
  ``rst_n`` starts low with no falling edge (the comment in
  ``amasya_gather_ram.sv`` above the clock gate). In hardware and in the
  proof, the asynchronous reset holds the collar either way.
* Mutant 3 of the second draw is proved on a copy of the FIFO's read
  register (``amasya_cmd_if.sv``, the read side's last block), not on the
  FIFO itself. Mutants 3 of the default draw and 92 are proved with the real
  FIFO on two free clocks.
* PDR's time varies from run to run on the same model: the model of
  ``gather_read_data_not_reset`` was proved in 14 s by one ABC run and was
  still open after several minutes in another, run at the same time. In the
  run above every proof was decided at its first attempt. A second run of
  the target (14 minutes) gave the same 18 verdicts, but
  ``gather_gate_without_reset`` was undecided after its first 600 s and
  proved at its second attempt, in 132 s.

* In the release checkout (:doc:`release_1_0`), the whole target failed.
  ``gather_read_data_not_reset`` was undecided after three attempts of 600 s
  beside three other proofs, then proved in 12 s when run alone with
  ``--only``. The target stays liable to fail on this model.

The earlier verdicts on these mutants (four proofs whose files were not in
the repository, four by reading the RTL) are replaced by the proofs above.
