Amasya-SCP interface
====================

Amasya-SCP answers compound search commands from a host. The host sends each
command as two beats on the 32-bit command bus, and the chip returns one
two-beat response per command on the 16-bit response bus, in tag order. Tables
and configuration are loaded over an SPI register port. This document gives
everything that can be seen at the pins and in the registers. The plan
(doc/plan.rst) covers how it is built.

The figures below are for the chip as built, with ``TAGS`` = 64 in release
1.0 and revision 1.1 and ``TAGS`` = 128 in revisions 2.0 and 2.1. Where a rule
depends on ``TAGS`` it is written in terms of it, and CONFIG gives the value.

Four revisions of the chip exist. Revision 1.1 is a change of release 1.0 in
the metal layers that adds STATUS bit 5 (lost). Revision 2.0 is a part of its
own with the function of 1.1 at 128 tags, and revision 2.1 is its 120 MHz
grade. The revisions differ in three registers alone: ID, whose low byte gives
the revision, CONFIG, and STATUS bit 5, which 1.0 does not have. Everything
else below holds for all four. Revision 2.1 runs ``clk`` and ``cmd_clk`` at
up to 120 MHz, where the others take 100 MHz. A rule given in core cycles
holds for both rates, and the pin budgets in ns are the same.

Pins
----

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 100 MHz (120 MHz on revision 2.1)
   * - ``rst_n``
     - in
     - 1
     -
     - chip reset, active low, asynchronous assertion
   * - ``cmd_clk``
     - in
     - 1
     -
     - command clock, forwarded by the host, 100 MHz (120 MHz on revision 2.1),
       asynchronous to ``clk``
   * - ``cmd_valid``
     - in
     - 1
     - ``cmd_clk``
     - a command beat is on ``cmd_data``
   * - ``cmd_first``
     - in
     - 1
     - ``cmd_clk``
     - the beat is beat 0 of a command
   * - ``cmd_data``
     - in
     - 32
     - ``cmd_clk``
     - command beat; bits 7:0 are the scan inputs when ``test_mode`` is high
   * - ``cmd_ready``
     - out
     - 1
     - none
     - the command port can take beats (asynchronous level)
   * - ``rsp_clk``
     - out
     - 1
     -
     - response clock, ``clk`` forwarded
   * - ``rsp_valid``
     - out
     - 1
     - ``rsp_clk``
     - a response beat is on ``rsp_data``
   * - ``rsp_first``
     - out
     - 1
     - ``rsp_clk``
     - the beat is beat 0 of a response
   * - ``rsp_data``
     - out
     - 16
     - ``rsp_clk``
     - response beat; bits 7:0 are the scan outputs when ``test_mode`` is high,
       bits 1:0 the MBIST result when ``mbist_en`` is high
   * - ``spi_sclk``
     - in
     - 1
     -
     - SPI clock, up to 25 MHz, idle low
   * - ``spi_cs_n``
     - in
     - 1
     - ``spi_sclk``
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - 1
     - ``spi_sclk``
     - SPI data in
   * - ``spi_miso``
     - out
     - 1
     - ``spi_sclk``
     - SPI data out, low outside read data
   * - ``test_mode``
     - in
     - 1
     -
     - scan test; static
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; changes only in scan test
   * - ``mbist_en``
     - in
     - 1
     -
     - memory self-test; static, set before ``rst_n`` rises

In functional mode ``test_mode``, ``scan_en`` and ``mbist_en`` are low.

Command bus
-----------

The command bus is sampled on the rising edge of ``cmd_clk``. A beat is taken
when ``cmd_valid`` is high. A command is beat 0 with ``cmd_first`` high
followed by beat 1 with ``cmd_first`` low. Other beats may come between
commands, but not between the two beats of one command (idle cycles with
``cmd_valid`` low may). ``cmd_clk`` may stop only after the edge that follows
the last beat, which writes that beat into the FIFO.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 0
     - 31:24
     - tag (0 to ``TAGS`` - 1)
   * - 0
     - 23:8
     - table mask, bit t names table t
   * - 0
     - 7:0
     - key bits 39:32
   * - 1
     - 31:0
     - key bits 31:0

Framing
~~~~~~~

The parser holds beat 0 until beat 1 arrives.

* A beat with ``cmd_first`` low while no beat 0 is held is discarded and counts
  as a framing error.
* A beat with ``cmd_first`` high while a beat 0 is held replaces it. The held
  beat is discarded and counts as a framing error.
* A discarded beat 0 does not take its tag.

Flow control
~~~~~~~~~~~~

``cmd_ready`` comes from one ``cmd_clk`` flip-flop and is an asynchronous level
to the host, which synchronizes it. It is low while the command port or the
core is in reset, and low while the command FIFO holds 8 or more beats, as
counted on the write side. Outside reset every beat is accepted as long as the
host sends **at most 6 beats after it sees** ``cmd_ready`` **low at the pin**.
The host may keep sending beats while ``cmd_ready`` is high. A beat that finds
the FIFO full is lost.

The FIFO holds 16 beats. The parser never stalls, so with ``cmd_clk`` and
``clk`` at the same frequency the FIFO stays nearly empty and ``cmd_ready``
stays high. It falls only when ``cmd_clk`` runs faster than ``clk``, for
example 100 ppm faster under sustained traffic, where the FIFO gains one beat
every 10,000 cycles.

Beats sampled while ``cmd_ready`` is low because of a reset are discarded,
and every beat from the ``cmd_clk`` edge at which it rises is taken (see
Resets).

Tags
~~~~

The host issues tags in sequence modulo ``TAGS`` and never has more than
``TAGS`` commands in flight. A command is in flight from beat 0 until its
response's beat 0 appears. The parser keeps the expected tag ``E`` and the
number ``F`` of tags accepted or skipped and not yet retired. For a complete
command with tag ``T``, let ``d = (T - E) mod TAGS``.

.. list-table::
   :header-rows: 1

   * - condition
     - outcome
   * - ``T < TAGS``, ``d = 0``, ``F + 1 <= TAGS``
     - accepted; ``E`` becomes ``(T + 1) mod TAGS``
   * - ``T < TAGS``, ``1 <= d <= 16``, ``F + d + 1 <= TAGS``
     - accepted; tags ``E`` to ``T - 1`` (mod ``TAGS``) are skipped and
       retire with status lost; ``E`` becomes ``(T + 1) mod TAGS``
   * - any other
     - dropped: no response, DROP_COUNT counts it and STATUS.drop is set

The window of 16 covers what one command-port reset can remove: the parser's
held beat 0, the FIFO's 16 beats, the beat in the input register, the 6 beats
that the host may send after ``cmd_ready`` falls, and a beat 1 whose beat 0 was
removed, which arrives after the reset as a framing error. That is 25 beats, or
at most 13 commands. A skipped tag is never searched and its context is never
read, even if the context memory still holds an older command under that tag.

For example, at 128 tags with ``E`` = 120 and ``F`` = 111, a command with
tag 8 has ``d`` = 16 and is accepted. Tags 120 to 127 and 0 to 7 retire lost,
``E`` becomes 9 and ``F`` becomes 128, so every tag is in flight and the next
command is dropped, whatever its tag, until the oldest tag has retired.

A lost response is given only when a later tag is accepted, since until then
the chip can't tell a removed command from one not yet sent. Two rules of the
host follow:

* After a command-port reset the host sends at least one more command before
  it waits for the responses of the commands sent before the reset. A bad-mask
  command serves if it has nothing to search.
* The host requests a second command-port reset only after a command sent
  after the first one has been answered. Otherwise the losses of the two
  resets add up and can pass the window.

A command that is accepted takes its tag, whatever its mask. A dropped
command takes no tag and does not count as in flight. Every accepted or
skipped tag gets exactly one response, and responses come in tag order.

Search
~~~~~~

The mask is checked first. A mask with no bit set, or with more than 8 bits
set, is a bad mask: the command retires with status error and nothing is
searched.

Otherwise each table t named in the mask is searched at bucket
``b = hash(key)``, where ``hash`` folds the 40-bit key into 8 bits (``rotl``
rotates a byte left)::

    b = key[7:0] ^ rotl(key[15:8], 1) ^ rotl(key[23:16], 2)
               ^ rotl(key[31:24], 3) ^ rotl(key[39:32], 4)

For example, key ``0x01_0000_0001`` gives ``b = 0x01 ^ 0x10 = 0x11``.

An entry hits when its key equals the search key and its priority is not 0.
Of the hits, the one with the highest priority wins, and of equal priorities
the lowest table number. With no hit the response is a miss.

Each table holds 256 buckets of one entry. Table t lives in engine ``t[1:0]``
at bucket index ``{t[3:2], b}`` of that engine's 1,024-entry SRAM, so tables
never share a bucket and a full eight-table command puts two lookups on each
engine.

Response bus
------------

``rsp_clk`` is ``clk`` forwarded to the pin, and every response output is
launched on its rising edge. The host samples on the next rising edge of
``rsp_clk`` (output delay 4.0 ns into 10 pF). A response is two beats in
consecutive cycles, beat 0 with ``rsp_first`` high and beat 1 with it low, and
``rsp_valid`` high on both. Responses may follow back to back. The response bus
has no flow control.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 0
     - 15:8
     - tag
   * - 0
     - 7:6
     - status code
   * - 0
     - 5:4
     - 0
   * - 0
     - 3:0
     - winning table (hit), else 0
   * - 1
     - 15:0
     - result index of the winning entry (hit), else 0

.. list-table::
   :header-rows: 1

   * - code
     - status
     - meaning
   * - 0
     - miss
     - searched, no entry hit
   * - 1
     - hit
     - the table and result index of the winner follow
   * - 2
     - error
     - bad mask, not searched
   * - 3
     - lost
     - the tag was skipped (see Tags)

With ``rsp_valid`` low, ``rsp_first`` and ``rsp_data`` are 0.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With eight-table commands, two tables on each engine, sent back to back, one
response retires every 2 core cycles (50 million a second at 100 MHz, 60
million at 120 MHz). Commands with more
than two tables on one engine take one cycle of that engine for each table, and
the rate drops accordingly.

Without contention, response beat 0 is launched at most 16 core cycles after
beat 0 of the command is registered in the core domain, whatever the mask. The
longest case is four tables on one engine (mask 0x1111, for example). The
command crossing adds a fixed part that the core cannot
change: beat 0 is sampled at a ``cmd_clk`` edge, written into the FIFO at the
next ``cmd_clk`` edge, its write pointer passes two ``clk`` flip-flops, and the
beat is registered at the following ``clk`` edge. At the pins, with ``t_cmd``
the time of the ``cmd_clk`` edge that samples beat 0 and ``t_rsp`` the time of
the ``clk`` edge that launches response beat 0::

    latency_cycles = ceil((t_rsp - t_cmd) / T) - 4

with ``T`` the core clock's period (10 ns, or 8.333 ns on revision 2.1), which
equals the core latency when the two clocks run at the same frequency
with edges at least 1 ns apart.

SPI register port
-----------------

The port is an SPI slave in mode 0: ``spi_sclk`` idles low and ``spi_mosi`` is
sampled on its rising edge. ``spi_miso`` is launched on the rising edge too,
and the host samples it on the next rising edge, which gives the output a full
period. A frame starts when ``spi_cs_n`` falls and ends when it rises. Bits go
most significant first, and rising edges are counted from 1 in each frame.

.. list-table::
   :header-rows: 1

   * - edges
     - write frame
     - read frame
   * - 1 to 8
     - ``spi_mosi``: 1, then the 7-bit address
     - ``spi_mosi``: 0, then the 7-bit address
   * - 9 to 16
     - ``spi_mosi``: data bits 31:24
     - turnaround, ``spi_mosi`` ignored
   * - 17 to 40
     - ``spi_mosi``: data bits 23:0
     - host samples ``spi_miso``: data bits 31:8
   * - 41 to 48
     - ignored
     - host samples ``spi_miso``: data bits 7:0

In a read frame, data bit ``31 - j`` is launched at edge ``16 + j`` and
sampled by the host at edge ``17 + j``. The register is read once, between
edges 8 and 16, so a value that changes during the frame is never torn. A read
frame hands its access to the core at edge 8 and a write frame at edge 40,
along the same path, so two accesses whose handover edges fall at the same
point of the ``clk`` period are taken the same number of core cycles after
that edge. The read needs about 5 core cycles, which the 8 turnaround edges
cover at any ``spi_sclk`` up to 25 MHz; were the clock much faster, the frame
would return 0. A write takes effect after edge 40, within 10 ``clk`` cycles.
A frame that ends early does nothing, and one that runs past its last edge
ignores the extra edges, so a write frame of 40 or more edges writes exactly
once. The host keeps ``spi_cs_n`` high for at least two ``spi_sclk`` periods
between frames. Accesses take effect in frame order.

The host raises ``rst_n`` while ``spi_cs_n`` is high, and the first frame after
that is whole.

Registers
~~~~~~~~~

Addresses not listed read 0 and ignore writes, and so do the bits that a
listed register does not name. All registers are 32 bits.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x00
     - ID
     - R
     - 0x414D_5301 in release 1.0, 0x414D_5302 in revision 1.1, 0x414D_5303
       in revision 2.0, 0x414D_5304 in revision 2.1; bits 7:0 are the
       revision
   * - 0x01
     - CONFIG
     - R
     - 8:0 ``TAGS`` (64, or 128 in revisions 2.0 and 2.1)
   * - 0x02
     - CONTROL
     - W
     - 0 core reset, 1 command-port reset, 2 clear counters, 3 clear tables;
       each bit acts once when written as 1, and the register reads 0
   * - 0x03
     - STATUS
     - R, W1C
     - 0 drop (sticky), 1 framing (sticky), 2 table clear busy, 3 core in
       reset, 4 command port in reset, 5 lost (sticky, revisions 1.1, 2.0
       and 2.1; reads 0 in 1.0); in MBIST mode bits 3 and 4 show the soft
       resets alone
   * - 0x04
     - TAG_STATUS
     - R
     - 7:0 expected tag ``E``, 15:8 head tag (oldest not retired, ``E - F``
       mod ``TAGS``, so ``E`` when none is in flight), 23:16 tags in flight
       ``F``
   * - 0x05
     - ACCEPT_COUNT
     - R
     - commands accepted, bad masks included
   * - 0x06
     - RESPONSE_COUNT
     - R
     - responses sent
   * - 0x07
     - DROP_COUNT
     - R
     - commands dropped by the tag rule
   * - 0x08
     - FRAMING_COUNT
     - R
     - framing errors
   * - 0x09
     - LOST_COUNT
     - R
     - tags skipped
   * - 0x0A
     - ERROR_COUNT
     - R
     - accepted commands with a bad mask (error responses)
   * - 0x0B
     - HIT_COUNT
     - R
     - hit responses whose beat 0 appeared
   * - 0x0C
     - MBIST_STATUS
     - R
     - 8:0 fail per macro, 24:16 done per macro
   * - 0x10
     - TABLE_ADDR
     - RW
     - 11:8 table, 7:0 bucket
   * - 0x11
     - TABLE_KEY
     - RW
     - entry key bits 31:0
   * - 0x12
     - TABLE_HIGH
     - RW
     - 31:24 priority, 23:8 result index, 7:0 key bits 39:32
   * - 0x13
     - TABLE_CTRL
     - W
     - 0 write the entry, 1 read the entry, 2 add 1 to TABLE_ADDR after the
       access; reads 0
   * - 0x14
     - TABLE_READ_KEY
     - R
     - key bits 31:0 of the last entry read
   * - 0x15
     - TABLE_READ_HIGH
     - R
     - priority, result index and key bits 39:32 of the last entry read, laid
       out as TABLE_HIGH

Counters are 32 bits and wrap. An event in the same cycle as a clear of the
counters is counted after the clear.

Bit 0 of STATUS is set by every dropped command and bit 1 by every framing
error, the events that DROP_COUNT and FRAMING_COUNT count. These bits are
sticky, and so is bit 5 of revisions 1.1, 2.0 and 2.1, which is set by every
accepted command that skips one or more tags, the events that LOST_COUNT
counts, so the host learns of a loss from the STATUS reads that it makes
anyway. Writing 1 to a sticky bit clears that bit alone, but an event in the
same core cycle sets it again. Apart from that write, only ``rst_n`` clears a sticky bit. Neither
soft reset nor a clear of the counters touches them. The counters and sticky
bits follow their events by a few core cycles.
Macro numbers in MBIST_STATUS are 0 to 3 for the tables of engines 0 to 3, 4
to 7 for the gather banks of engines 0 to 3, and 8 for the context memory.

Loading tables
~~~~~~~~~~~~~~

The table SRAMs power up with random contents, so an entry that was never
written can hit. After power-up, and before any command names a table, the
host either writes every bucket of that table or writes CONTROL bit 3, which
sets every entry of all sixteen tables to 0 (priority 0, never hits). The clear
takes 1,024 core cycles and STATUS bit 2 is high meanwhile. Commands that
arrive during a clear are held and searched after it.

To write an entry, the host writes TABLE_ADDR, TABLE_KEY and TABLE_HIGH and
then TABLE_CTRL with bit 0 set. To read one, it writes TABLE_ADDR and
TABLE_CTRL with bit 1 set, then reads TABLE_READ_KEY and TABLE_READ_HIGH. With
bit 2 set, TABLE_ADDR steps to the next bucket after the access, and from
bucket 255 of table t to bucket 0 of table t + 1, and from table 15's bucket
255 to table 0's bucket 0, so after one TABLE_ADDR write a table loads with
three frames an entry (TABLE_KEY, TABLE_HIGH, TABLE_CTRL).

Each table access takes one cycle of the owning engine's SRAM, and the engine
stalls its lookups for that cycle. The entry is written as one 64-bit word.
TABLE_CTRL with bits 0 and 1 both set writes and does not read, and bit 2 alone
does nothing. A TABLE_CTRL write while the core is in reset (STATUS bit 3) is
ignored. An access completes within 4 core cycles of its frame's edge 40, and
the registers of the table port ignore writes until it has.

A clear request while a clear runs starts it again from bucket 0, and a core
reset stops it. A clear requested in the same write as a core reset is
stopped by it. The clear walks the SRAM addresses ``{t[3:2], b}`` upward
from 0 on all four engines together. A table write during a clear is
overwritten with 0 if the clear has not yet reached that bucket, so the host
writes entries after STATUS bit 2 has fallen. The clear takes one cycle
longer for each table access made while it runs.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - SPI write of a bucket while a command in flight searches it
     - the lookup sees the whole old entry or the whole new one; which one is
       free. Commands sent after the write's frame ended and 10 core cycles
       have passed see the new entry
   * - SPI read of a bucket during lookups
     - returns the entry as written; lookups are not changed
   * - a tag reused right after its response
     - a new command with that tag is accepted as soon as the response's beat
       0 has appeared. Nothing of the earlier command (its mask, slots or
       result) reaches the new response
   * - equal priorities in two tables
     - the lower table number wins, within an engine and across engines
   * - a skip and a new command
     - the skipped tags' lost responses come first, then the new command's
       response, in tag order
   * - a tag that lies in the skip window but is still in flight
     - dropped (the ``F + d + 1 <= TAGS`` condition)
   * - a command during a table clear
     - accepted and held; searched after the clear. A bad mask or a skipped
       tag is not held, and retires in tag order
   * - a skip of d tags before a new command
     - each lost response takes two bus cycles like any other, so the new
       command's response comes at most 2d + 2 cycles later than without the
       skip
   * - a core reset while a response is on the bus
     - the bus goes idle at once, so beat 0 can appear without beat 1. The host
       discards a beat 0 that is not followed by beat 1. RESPONSE_COUNT counts
       a response whose beat 0 appeared, and ACCEPT_COUNT keeps the commands
       that the reset removed
   * - a command-port reset while a response is on the bus
     - the response bus is not reset, and the response completes
   * - a sticky STATUS event in the same core cycle as a write of 1 to that
       bit (in 1.1, 2.0 and 2.1, a skip and a write of 1 to bit 5)
     - the bit stays set

Resets
------

``rst_n`` resets the whole chip. It is asserted asynchronously and released
through a synchronizer in each clock domain. Two CONTROL bits reset part of the
chip. Each holds its reset for 16 core cycles.

* The **command-port reset** clears the command port: both sides of the
  command FIFO, ``cmd_ready`` and the parser's held beat 0. The expected tag
  and everything behind the parser are kept, so the host can go on with its
  next tag. Commands removed by the reset are reported as lost once a later
  tag arrives.
* The **core reset** clears everything on ``clk`` except the register block
  and the reset controller, and always includes a command-port reset. The
  expected tag, the head tag and the tags in flight return to 0, and commands
  in flight get no response.
* The **SPI frame logic** is reset while ``spi_cs_n`` is high or ``rst_n`` is
  low, so raising ``spi_cs_n`` mid-frame aborts that frame without any access.

.. list-table::
   :header-rows: 1

   * - state
     - ``rst_n``
     - core reset
     - command-port reset
     - ``spi_cs_n`` high
   * - command FIFO, ``cmd_ready``, parser's held beat 0
     - cleared
     - cleared
     - cleared
     - kept
   * - expected tag, head tag, tags in flight, queues, engines, scoreboard,
       merge, response bus
     - cleared
     - cleared
     - kept
     - kept
   * - table clear in progress
     - stopped
     - stopped
     - kept
     - kept
   * - registers, counters, sticky STATUS bits, MBIST status
     - cleared
     - kept
     - kept
     - kept
   * - SPI frame (bit count, shift register)
     - cleared
     - kept
     - kept
     - cleared
   * - SPI request and held data (a finished write not yet performed)
     - cleared
     - kept
     - kept
     - kept
   * - table SRAM contents
     - kept
     - kept
     - kept
     - kept

The register block is not reset by either soft reset. A soft reset has ended
before the next frame's access is taken, since at 25 MHz at least 40 core
cycles pass from one frame's edge 40 to the next frame's edge 8, so a read of
STATUS in the frame right after the CONTROL frame shows bits 3 and 4 low.

Each soft reset starts within 12 core cycles of the CONTROL frame's edge 40,
and ``cmd_ready`` falls, and on a core reset the response bus goes idle, as
it starts. ``cmd_ready`` stays low for at least the reset's 16 core cycles
and rises within 4 ``cmd_clk`` cycles after both resets have ended. Beats
sampled while ``cmd_ready`` is low because of a reset are discarded, and
every beat from the ``cmd_clk`` edge at which it rises is taken, so a beat
sent in the first ``cmd_clk`` cycle in which the host sees it high is
taken. The first response after a core reset is for tag 0's command, and the
host restarts its tags at 0. After a command-port reset the host goes on with
its next tag. After ``rst_n`` the tables must be cleared or loaded (see
Loading tables).

Test modes
----------

.. list-table::
   :header-rows: 1

   * - mode
     - pins
     - behaviour
   * - functional
     - ``test_mode`` = 0, ``mbist_en`` = 0
     - as above
   * - scan shift
     - ``test_mode`` = 1, ``scan_en`` = 1
     - 8 chains from ``cmd_data[7:0]`` to ``rsp_data[7:0]``, each on one clock:
       ``clk``, ``cmd_clk`` or ``spi_sclk``, at up to 25 MHz
   * - scan capture
     - ``test_mode`` = 1, ``scan_en`` = 0
     - one capture at the core clock's rate; clock gates are enabled by ``scan_en`` during
       shift, and asynchronous resets come straight from ``rst_n``
   * - MBIST
     - ``mbist_en`` = 1, ``test_mode`` = 0
     - after ``rst_n`` rises, a March C- test runs on all nine macros at once
       at the core clock's rate; ``rsp_data[0]`` is high when all are done and
       ``rsp_data[1]`` when any failed. The result also stands in
       MBIST_STATUS. ``rsp_valid``, ``rsp_first`` and ``rsp_data[15:2]`` are 0,
       ``cmd_ready`` stays low and no command is taken

``mbist_en`` is synchronized into the core clock, and the test runs once after
each ``rst_n``. Each macro is tested over its whole depth, in 10 operations a
word. The 1,024-word tables take longest in every revision, so ``rsp_data[0]``
rises 10,250 core cycles after ``rst_n`` rises. The test leaves every macro
holding zeros. Once every done bit in MBIST_STATUS is set, the macros are back
on their functional ports, and with ``mbist_en`` still high the table
registers write and read entries as in functional mode. Commands are still not
taken.
