Repeat of the 1.1 power figure
==============================

The sign-off of :doc:`release_1_1` (commit 8398101) recorded 144.016 mW for
the power of revision 1.1 on the sustained workload. The rebuild of 1.1 in
:doc:`release_2_0` (commit 160f884) recorded 144.017 mW on the same routed
DEF (sha256 7bcc899e07b7). We traced the difference to the testbench. The
released figure repeats exactly with the bench of 8398101, and a bench from
c93d83a on gives 144.017 mW.

Cause
-----

Since c93d83a each run of the bench first reads CONFIG in a pin reset of its
own (the task ``learn_tags``), and the case's own reset follows. That moves
every event of the workload run 2,260 ns later. 76ad1c2 moved the power
window of 1.0 and 1.1 by the same amount, from 275,945 to 287,925 ns to
278,205 to 290,185 ns. The window is therefore not the cause. Today's bench
reports the committed window in its note line, and the bench of 8398101,
with the same note line added in a scratch copy, reports the window that
8398101's configuration held.

The cause is the data that the bench drives on idle command cycles. In every
cmd_clk cycle that carries no beat, the bench puts the next word of a 32-bit
LFSR (``junk_state``) on cmd_data and one of its bits on cmd_first. The LFSR
also steps once for every SPI edge. ``learn_tags`` steps it 272 times, and
the case's own pin reset then takes 2 more steps, because rst_n is already
high and the reset waits for a clock edge before it falls. At the first
measured retire the generator is 33,942 steps from its seed with today's
bench, against 33,668 with the bench of 8398101. Inside the window, cmd_valid
is low only in the last 195 ns, after the host's last beat, so only those
cycles carry different words.

We compared the activity and the per-instance power of the two runs pin by
pin. Only cmd_data, cmd_first and the pins that the command input register
drives differ. No other register changes state::

    pins annotated 113704 and 113704, differing 1322
    ports or nets differing: cmd_data[0] ... cmd_data[31] cmd_first
    pin kinds: {'B1': 482, 'A': 298, 'X': 249, 'Y': 41, 'A1': 40, 'SCD': 40, 'p2c': 33, 'pad': 33, 'D': 33, 'Q': 33, ...}
    flops whose D or Q differs (33): u_core.u_cmd_if.input_data[] u_core.u_cmd_if.input_first$_DFF_PN0_
    instances differing 868, power now minus rel/run: +0.4534 uW

The 482 B1 pins are the write-data inputs of the command FIFO's enable muxes,
and the 40 SCD pins are the scan inputs of the flops that follow those
registers on the chains. The difference is +0.453 uW, 3 parts in a million.
It takes the figure across a rounding step. 144.016181 mW is written as
144.016 in runs/signoff.csv, and 144.016635 mW as 144.017.

As a check of the cause, we set the LFSR in a scratch copy of today's bench,
right after ``learn_tags``, to the state it has at that point of the case
with the bench of 8398101 (two steps before its seed, ``32'hC761_CAD0``). That
run's activity equals the release bench's on all 113,704 pins, and its power
is the same to the last digit.

Release 1.0 shows the same shift, +0.453 uW from 144.000993 to 144.001446 mW.
Both values are written as 144.001, which is why the 1.0 row repeated in
:doc:`release_2_0`.

Runs
----

The layouts were rebuilt with ``make route THREADS=8`` and ``make eco-layout
THREADS=8`` in a working tree whose constraints were already split into
constraints/modes. The routed DEFs came out as in both release runs: 1.0
sha256 4c806e5511bb and 1.1 7bcc899e07b7. Every power run is ``signoff run
CONFIG --only power --out build/power_1_1/... -j 4`` with the sign-off command
1.6d, the version of the release 1.1 run, on those layouts. The power check
extracts its own parasitics. A scratch configuration takes the files of a
commit by ``git show``. Figures are power_mw from each run's report.json.

.. list-table::
   :header-rows: 1

   * - run (build/power_1_1/)
     - configuration and bench
     - window (ns)
     - power (mW)
   * - ``now``
     - committed 1.1 configuration, constraints by grade, today's bench
     - 278,205 to 290,185
     - 144.016635
   * - ``head/run``
     - configuration and constraints of 855da3d, before constraints by grade
     - 278,205 to 290,185
     - 144.016635
   * - ``rel/run``
     - configuration, constraints, design file and bench of 8398101
     - 275,945 to 287,925
     - 144.016181
   * - ``rel_note/run``
     - as ``rel``, the bench with the note line of 76ad1c2 added
     - 275,945 to 287,925
     - 144.016181
   * - ``restore2/run``
     - today's bench, LFSR set after ``learn_tags`` as in 8398101's case
     - 278,205 to 290,185
     - 144.016181
   * - ``restore/run``
     - today's bench, LFSR set back to its seed after ``learn_tags``
     - 278,205 to 290,185
     - 144.016297
   * - ``oldwin/run``
     - today's bench, the window of 8398101
     - 275,945 to 287,925
     - 144.197814
   * - ``rel_1_0/run``
     - 1.0 configuration, constraints and bench of 8398101
     - 275,945 to 287,925
     - 144.000993
   * - ``now_1_0/run``
     - committed 1.0 configuration, today's bench
     - 278,205 to 290,185
     - 144.001446

``now`` and ``head/run`` agree on every pin's activity and every instance's
power, so constraints by grade leave the 1.1 power figure unchanged. The
window lines of ``now`` and ``rel_note/run``, from the sign-off report and the
bench's workload run::

    now:       note: activity is counted from 278205 to 290185 ns of the run's 306895
               note: measured stretch of 600 retires from 278205 to 290185 ns
    rel_note:  note: activity is counted from 275945 to 287925 ns of the run's 304635
               note: measured stretch of 600 retires from 275945 to 287925 ns

With the window of 8398101, today's bench gives 144.198 mW, 0.13% more,
because that window then starts 2,260 ns before the first measured retire
and leaves out the idle tail.

Outcome
-------

No committed file is changed here. The 1.1 power window in its sign-off
configuration matches today's bench and stays as it is. The 1.1 row of
runs/signoff.csv, 144.017 mW since the release 2.0 record, is the figure of
today's bench and stays too. The released 144.016 mW is repeated by a
rebuild from 8398101 with that commit's bench. A rebuild from any later
commit runs a different bench and gives 144.017 mW. The record check's 2%
bound holds either way.

If a step added ahead of a case is not to move the power figure again, the
bench would have to start its LFSR afresh at the start of each case. The
bench is not changed here. ``restore/run`` shows what that gives for 1.1,
144.016297 mW. It prints as 144.016, but the activity is not the release's,
so it would be a new figure and not a repeat.

Not checked
-----------

The release 1.1 run's own report.json was not kept, so its figure is known
only to the six digits of runs/signoff.csv. The rebuild matches those six
digits, and equality at full precision is not shown. Only the power group
was run. Static IR drop, which scales with this figure, and the other groups
were not run again. The 1.0 comparison used the bench of 8398101, not that
of release 1.0's own commit. The LFSR probes came from the bench alone on the
1.1 RTL. Their states at the first measured retire (``13009b89`` with the bench
of 8398101, ``37e9cccf`` with today's) were counted back to the seed
``1D87_2B41`` offline. Only the workload run with seed 1 was looked at.
