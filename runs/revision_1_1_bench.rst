Revision 1.1 testbench
======================

Revision 1.1 adds STATUS bit 5 (lost) and ID 0x414D_5302 (the plan, section
Revision 1.1). Its RTL is the 1.0 RTL with ``eco/amasya_regs.patch``, its
cases are ``tests/cases/1.1``, which the generator writes with the reference
model at revision 1.1, and its runs are those of release 1.0 with
``+revision=1.1`` (``eco/design.json``). The sign-off command allows a bench
twelve runs, and 1.0 has twelve, so the 1.1 checks of bit 5 are sections of
the 1.1 cases of the runs that they belong to:

.. list-table::
   :header-rows: 1

   * - run
     - what its 1.1 case adds
   * - ``tags``
     - each bit of the skip count (skips of 1, 2, 4, 8 and 16) sets lost
       alone; a drop and a framing error do not; writes of 1 to bits 0 and 1
       leave it, a write of 1 to bit 5 clears it alone, and a clear of the
       counters leaves it; a skip meeting a STATUS read and a STATUS clear
   * - ``pin_reset``
     - ``rst_n`` in mid-traffic after a skip, with STATUS as the first frame
       after it (lost 0), and again with a first command that skips tag 0
       (lost 1)
   * - ``core_reset``
     - the core reset in mid-traffic with lost set and with lost clear,
       STATUS read in the frame after the CONTROL frame (kept), a first
       command after it that skips tag 0, and a core reset with a clear of the
       counters
   * - ``command_reset``
     - the command-port reset in mid-traffic with lost set and with lost
       clear, STATUS read in the frame after the CONTROL frame (kept), and
       after the traffic lost set exactly when a lost response came back
   * - ``spi``
     - none; its read of ID expects 0x414D_5302

Every other read of ID or STATUS in the 1.0 runs takes 1.1's value from the
model, and the other runs' cases differ from 1.0's in their title line alone.

A skip meeting the clear
------------------------

The bench's SPI frames start 3.7 ns after a rising ``clk`` edge and its
``spi_sclk`` period is four core periods, so every handover edge (edge 8 of
a read, edge 40 of a write) falls at the same point of the ``clk`` period,
and the interface specification has a read and a write taken the same number
of cycles after it. A new operation sends a command that skips one tag with
its beat 1 sampled a given number of core cycles (the offset) after the
handover edge of a frame. The ``tags`` case does this at offsets -8 to -2,
first against a STATUS read with lost cleared before it, then against a
write of 1 to bit 5 followed by a read. The bench checks that the reads see
lost up to some offset and not after it, that lost survives the clears from
some offset on, and that the second step comes exactly one offset after the
first: at that offset the event comes one cycle later than the last one that
a read still saw, which is the read's and so the clear's own cycle. It
prints::

    note: at offset -5 the skip met the STATUS clear in one core cycle, and lost stayed set

A probe of the register block's event and access signals, in a copy of the
bench outside the repository, showed the event in the same cycle as the
clear's access at offset -5, and each offset step moving the event by one
cycle against both the read and the write. A design in which the clear wins
moves the second step one offset later, and the bench fails on it (table
below).

The first access after each reset
---------------------------------

From the same probe, in the 1.1 runs:

.. list-table::
   :header-rows: 1

   * - reset
     - first STATUS read taken
     - first skip's event
   * - ``rst_n``
     - 34 core cycles after ``rst_n`` rises (the first frame after it)
     - 14 core cycles after ``rst_n`` rises
   * - core reset
     - 59 core cycles after the reset ends
     - 11 core cycles after the reset ends
   * - command-port reset
     - 59 core cycles after the reset ends, before any command after it
     - after that read, since the host holds its beats until then

A soft reset lasts 16 core cycles, less than the 32 that one SPI byte takes at
25 MHz, so the register port cannot read STATUS in the first cycle after a
soft reset. The frame after the CONTROL frame is the earliest read, and it
shows bits 3 and 4 low.

Bad inputs
----------

Each row is a copy of the 1.1 register block with one change, run through
all twelve 1.1 runs in Verilator, which pass on the block as patched (``tb/run_bench.py --design`` on a design
file that names the copy).

.. list-table::
   :header-rows: 1

   * - change
     - runs failed
     - first error
   * - the clear wins over a skip in the same cycle
     - tags
     - reads see the skip up to offset -6, and lost survives the clear from
       offset -4, not -5
   * - lost cleared while the core is in reset
     - core_reset
     - register 03 read 00000003, expected 00000020 under mask 0000003c
   * - lost cleared while the command port alone is in reset
     - command_reset
     - register 03 read 00000002, expected 00000020 under mask 0000003c
   * - lost not reset by ``rst_n``
     - pin_reset
     - register 03 read 00000020, expected 00000000 under mask 0000003f
   * - lost set by bit 0 of the skip count alone
     - tags, core_reset, command_reset
     - register 03 read 00000000, expected 00000020 under mask 0000003f
   * - lost set by bits 4:1 of the skip count alone
     - tags, pin_reset, core_reset
     - register 03 read 00000000, expected 00000020 under mask 0000003f
   * - lost cleared by data bit 0 instead of bit 5
     - tags, core_reset, command_reset
     - register 03 read 00000000, expected 00000020 under mask 0000003f
   * - lost also set by a drop
     - tags, core_reset
     - register 03 read 00000023, expected 00000003 under mask 0000003f
   * - lost set one cycle later than the patch sets it
     - none
     - the interface lets a sticky bit follow its event by a few cycles, and
       both steps of the meeting move together

Sign-off checks
---------------

``signoff run signoff/amasya_1_1.toml --only
lock,design,bench,coverage,mutants -j 4`` after ``make eco-rtl`` (the CI
step ``make test-eco-bench THREADS=4``, 157 s), and the same for release 1.0
with ``signoff/amasya.toml``, at commit 3eca97f:

.. list-table::
   :header-rows: 1

   * - revision
     - bench
     - lines
     - branches
     - mutants
     - control mutants
   * - 1.0
     - 12 of 12 runs
     - 611 of 611
     - 234 of 234
     - 28 of 30
     - 20 of 20
   * - 1.1
     - 12 of 12 runs
     - 616 of 616
     - 237 of 237
     - 28 of 30
     - 20 of 20

Release 1.0's figures are those it had before. Its twelve runs print the
same lines as before the bench changed, and its cases are byte for byte the
same. Both revisions draw the same 30 and 20 mutants, none of them in the
lines that the patch adds, and the two survivors are those of 1.0 (parser
line 98 and gather bank 2's read register), in files that the patch does not
touch, which :doc:`mutant_survivors` proves equivalent. The bad inputs above
stand in for mutants of the new lines. The sustained workload's 1.1 run
retires one response every 2.00 cycles over the same stretch, 275,945 to
287,925 ns, that the 1.0 run's power window takes.

Simulator
---------

The released bench did not run in the simulator: in four states the SPI
handshake flops, whose clock does not run during reset, never saw an edge of
their asynchronous reset because ``rst_n`` started low, stayed unknown, and
every register read returned 0. ``rst_n`` is now unknown for a picosecond
after time 0 and then low again. ``make bench-sim`` and ``make eco-bench-sim``
then pass 12 of 12 runs each, with the same meeting offset. A first version
left ``rst_n`` unknown from time 0 until it fell, and the gate-level runs of
the sign-off command failed in every run from a random start that set it high:
``mbist_en changed to 0 with rst_n high``, from the pin checks at time 0.
With ``rst_n`` low at time 0 they pass.

Gate-level runs
---------------

``signoff run --only gatesim`` passes every run from three random starts and
from all ones on release 1.0's synthesized and routed netlists (``make
synth`` and ``make route`` from the frozen RTL, 24 of 24 items) and on
revision 1.1's synthesized netlist (``make eco-synth``, 12 of 12). Its item
for 1.1's final netlist fails, since 1.1 has no routed layout yet.
