Surviving mutants
=================

The sign-off command's mutation check (``signoff run signoff/amasya.toml
--only mutants``, 2 threads) on the bench of commit 6c2b8c4 catches 28 of 30
mutants of the default draw and 20 of 20 control mutants, over the bars of 85%
and 70%. The draw of ``--seed 2`` catches 25 of 30, under its bar, and 17 of
20, and the same again on the bench of commit df9f6c7 (``signoff run
signoff/amasya.toml --only mutants --seed 2 -j 4``). The sign-off uses the
default draw. That leaves ten survivors, two in the default draw and eight in
the other.

Mutants 19 and 20 of the second draw once failed ``test=mbist``, in a run that
read a test case while it was being rewritten (see The ``test=mbist`` failure
of the second draw, below). One survivor of the default draw in the first
whole sign-off, the MBIST run flag held high after the test, is caught since
the bench writes and reads the table port after the test (d4b14b2).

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
ABC's PDR, which is unbounded. PDR runs without its anytime schedule, so
that each proof repeats exactly (see Repeatable verdicts below). PASS reads
as equivalent and FAIL as different. Any other end (the time-out of 600 s, an
error, or PDR run with a time limit of its own) reads as undecided. The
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

Two runs of ``make mutant-proofs THREADS=4`` in a row at commit df9f6c7 both
gave 18 of 18 verdicts as expected, in 150 s and 137 s, beside other work on
the machine (load average 3 to 8). The table gives the time that ABC reports
for PDR, from build/proofs/summary.txt of each run. In both runs, and in a
third one before them, every proof's PDR log is the same line for line apart
from the times, and so is each model (``design_aiger.aig``, compared by
checksum).

.. list-table::
   :header-rows: 1

   * - proof
     - mutant
     - result
     - PDR time, run 1 (s)
     - PDR time, run 2 (s)
   * - ``parser_held_flag_cleared``
     - default 3
     - equivalent
     - 84.98
     - 81.56
   * - ``parser_held_flag_without_beat``
     - seed 2 3
     - equivalent
     - 148.78
     - 135.71
   * - ``parser_held_flag_control``
     - control
     - different, frame 3
     - 0.16
     - 0.21
   * - ``parser_error_not_reset``
     - seed 2 92
     - equivalent
     - 17.01
     - 18.83
   * - ``parser_control``
     - control
     - different, frame 23
     - 5.97
     - 6.56
   * - ``spi_count_bit1_inverted``
     - seed 2 10
     - equivalent
     - 73.90
     - 67.57
   * - ``spi_control``
     - control
     - different, frame 8
     - 0.38
     - 0.48
   * - ``counter_gate_open``
     - seed 2 19
     - equivalent
     - 1.04
     - 1.07
   * - ``counter_gate_test_enable``
     - seed 2 20
     - equivalent
     - 1.17
     - 1.36
   * - ``counter_control``
     - control
     - different, frame 2
     - 0.04
     - 0.04
   * - ``context_gate_open``
     - seed 2 21
     - equivalent
     - 6.25
     - 5.39
   * - ``context_control``
     - control
     - different, frame 8
     - 0.48
     - 0.46
   * - ``gather_gate_without_reset``
     - seed 2 95
     - equivalent
     - 1.71
     - 1.46
   * - ``gather_control``
     - control
     - different, frame 8
     - 0.42
     - 0.34
   * - ``collar_started_early``
     - seed 2 106
     - equivalent
     - 2.39
     - 2.16
   * - ``collar_control``
     - control
     - different, frame 8
     - 0.50
     - 0.43
   * - ``gather_read_data_not_reset``
     - default 17
     - equivalent
     - 5.47
     - 4.61
   * - ``gather_response_control``
     - control
     - different, frame 6
     - 0.55
     - 0.39

Lines of the first run's summary for one survivor and one control::

    context_gate_open (seed 2 21): equivalent, expected equivalent: ok
      rtl/amasya_context_ram.sv:43: '!rst_n' stuck at 1 in the collar clock gate's enable
      | SBY  1:36:08 [proof] engine_0: Property proved.  Time =     6.25 sec
      | SBY  1:36:08 [proof] engine_0: Status returned by engine: PASS
      | SBY  1:36:08 [proof] summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:06 (6)
      | SBY  1:36:08 [proof] DONE (PASS, rc=0)
    context_control (control): different, expected different: ok
      rtl/amasya_context_ram.sv:43: 'mbist_run' stuck at 0 in the collar clock gate's enable
      | SBY  1:36:10 [proof] engine_0: Output 0 of miter "model/design_aiger" was asserted in frame 8.  Time =     0.48 sec
      | SBY  1:36:10 [proof] engine_0: Status returned by engine: FAIL
      | SBY  1:36:10 [proof] summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:01 (1)
      | SBY  1:36:10 [proof] DONE (FAIL, rc=2)
    18 of 18 proofs as expected

Repeatable verdicts
-------------------

In the release checkout (:doc:`release_1_0`) the target failed on
``gather_read_data_not_reset``, which was undecided after three attempts of
600 s beside three other proofs and was proved in 12 s alone. The model does
not change from run to run. Yosys writes the same AIG every time (542 inputs,
489 flops, 5,825 AND gates, the same checksum), and a PDR run of it peaks at
120 MB, so neither the cone nor memory explains it. PDR's own schedule does.
SymbiYosys calls it as ``pdr -v -l``, and ``-l`` turns on ABC's anytime
schedule. That gives each pass a time limit (``TimeMax = 119`` in the settings
line of the log), gives up on the output when the limit passes, and starts a
new pass that keeps the clauses found so far::

    VarMax = 300. FrameMax = 10000. QueMax = 0. TimeMax = 119. MonoCNF = no. SkipGen = no. SolveAll = no.
    ...
    Timing out on output 0 in frame 4 (retrying in next anytime pass).
    ...
    Starting new anytime pass, reusing clauses.

Where each pass stops depends on how fast the machine runs at that moment,
so the clauses that are kept, and the search after them, differ from run to
run. Two runs of ABC on the same file, started together, parted at frame 4
of the first pass (clauses ``0 5 104 49 111`` against ``0 5 112 55 157``),
and two more with address randomization off parted at frame 6 of the second
pass. Run by the script with ``--only``, the same model was proved in 87 s
once, and in the next run, beside one other ABC run, it was undecided after
600 s twice and proved in 156 s at the third attempt.

The script now gives PDR a second ``-l``, which toggles the schedule off
again, and reads the settings line: a PDR with a time limit of its own
(``TimeMax`` other than 0) makes the proof undecided. With the engine set
back to a plain ``abc pdr``, ``counter_gate_open`` came out undecided on that
check (``TimeMax = 119``) although PDR had proved it. Without the schedule
PDR repeats its search exactly. Two runs of the model above, started
together, wrote the same log line for line and proved it in 4.9 s and 5.1 s
(43 frames, an invariant of 565 clauses), and the same search ran inside
both full runs of the table above. Retries only helped a search that changed
from run to run, so each proof now runs once. A time-out still fails the
target.

.. list-table::
   :header-rows: 1

   * -
     - with the anytime schedule (before)
     - without it (after)
   * - PDR on ``gather_read_data_not_reset``
     - 12 s, 58 s, 87 s, 156 s, or undecided after 600 s
     - 4.6 to 5.5 s
   * - two runs of one model, started together
     - part at frame 4
     - same log
   * - ``make mutant-proofs THREADS=4``
     - 4 min, 14 min with one retry, and 17 of 18 in the release checkout
     - 150 s and 137 s, 18 of 18 in each

The ``test=mbist`` failure of the second draw
---------------------------------------------

In the first run of the second draw, before commit d4b14b2, mutants 19 and
20 were reported caught, both by the same line of ``test=mbist``::

    error at 135558.7 ns: register 15 read 3a600096, expected 3a600496 under mask ffffffff

Both mutants change only when an event counter's clock gate opens.
``counter_gate_open`` and ``counter_gate_test_enable`` prove them equivalent
at the counter's outputs with every input of the counter free, so the MBIST
mode is not left out of those proofs.

The failure came from the test case. The mutation check runs the bench from
the checkout, and the bench reads its case from tests/cases when it starts.
That run's logs show two different cases under one name. Its reference run of
``test=mbist`` with no mutant ended at 343 us of simulated time, with two
self-tests and no table access. Mutants 19 and 20 ran 38 s later and ended at
442 us. On the present bench the case of commit d4b14b2's parent ends at 343
us and that of d4b14b2, which adds table writes and reads after the first
self-test, at 442 us. The case of d4b14b2 was therefore being written while
the check ran, and the commit followed less than 3 minutes after the two
mutants' runs.

The version that the two mutants read expected TABLE_READ_HIGH (0x15) to
hold 3a600496 where its entry reads back as 3a600096. A copy of the
committed case with only that expected value changed gives the same line at
the same time, 135558.7 ns, on the unmutated design and on mutant 19, and a
copy that writes and expects 3a600496 passes on both. No committed case ever
held 3a600496 (``git log -S``). The bench itself repeats exactly.
``test=mbist`` on the committed case ran 27 times (no mutant, mutant 19 and
mutant 20, with Verilator seeds 1 to 3 and start states of zeros, ones and
random values, ``+verilator+rand+reset+0`` to ``2``), and every run passed
with the same output, ending at 442 us.

The bench, the proofs and the design stay as they are. On the committed
bench the draw of ``--seed 2`` catches 25 of 30 and 17 of 20, with mutants
19 and 20 among the survivors. A check of the bench, coverage or mutants must
not run while tests/cases is being regenerated, because it would mix two
versions of a case in one verdict.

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
* A proof's run time is repeatable on one machine, not bounded. The longest,
  ``parser_held_flag_without_beat``, takes about 140 s of its 600 s.

The earlier verdicts on these mutants (four proofs whose files were not in
the repository, four by reading the RTL) are replaced by the proofs above.
