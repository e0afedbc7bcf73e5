Amasya-SCP plan
===============

Amasya-SCP is a multi-table search coprocessor on IHP SG13G2, a whole chip
with its pad ring. A host FPGA sends compound search commands over a 32-bit
source-synchronous bus, and the chip returns one response per command, in tag
order, over a 16-bit source-synchronous bus. Tables and configuration are
loaded over SPI. The core runs at 100 MHz and retires one eight-table command
every two core cycles, 50 million commands a second.

This document specifies how the chip is built. What is seen at the pins and
in the registers is specified in the interface specification, and the model
check of the tag ring in :doc:`tag_ring`.

We implement the chip flat, as one sign-off level named ``amasya``. At about
32,000 cells and nine macros it fits one layout, and a hardened partition
would only add boundary budgets and abstracts. The L-shaped core would also
make a rectangular partition awkward.

Names
-----

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - sign-off level
     - ``amasya``
   * - top module, pads and core
     - ``amasya_chip``
   * - core module, no pads
     - ``amasya_core``
   * - clocks in the SDC
     - ``clk`` (port ``clk``), ``cmd_clk`` (port ``cmd_clk``), ``spi_clk``
       (port ``spi_sclk``), ``rsp_clk`` (generated on output port ``rsp_clk``)
   * - modes
     - ``func`` (main), ``shift``, ``capture``, ``mbist``
   * - sizing parameter
     - ``TAGS``, 32 to 128

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - command port
     - ``amasya_cmd_if``
     - input registers on ``cmd_clk``, the 16-beat asynchronous FIFO into
       ``clk``, ``cmd_ready``
   * - parser
     - ``amasya_parser``
     - assembles the two beats, checks framing, tag and mask, writes the
       command into the context memory and the tag status; never stalls
   * - dispatcher
     - ``amasya_dispatcher``
     - splits the mask into one sub-mask per engine, pushes one entry (tag,
       key, sub-mask) into each engine's queue, sets the scoreboard's pending
       bit and expected counts
   * - engines 0 to 3
     - ``amasya_engine``
     - one lookup a cycle: hash, table SRAM read, key compare, running best
       written into the engine's gather bank; SPI table access and table clear
   * - scoreboard
     - ``amasya_scoreboard``
     - per tag a pending bit, a status and the expected and done counts of
       each engine; the in-order head check and advance
   * - merge
     - ``amasya_merge``
     - reads one word per bank for the head tag and picks the winner
   * - response port
     - ``amasya_rsp_if``
     - output registers, the two-beat response, the forwarded ``rsp_clk``
   * - SPI port and registers
     - ``amasya_spi_if``, ``amasya_regs``
     - SPI slave, register file in the ``clk`` domain, table load and
       read-back, soft resets, status and counters
   * - memory test
     - ``amasya_mbist``, ``amasya_bist_collar``
     - a central sequencer and one March C- collar in each memory wrapper
   * - clocks and resets
     - ``amasya_reset_ctrl``, ``amasya_reset_sync``, ``amasya_sync``,
       ``amasya_clock_gate``
     - reset synchronizers and the soft-reset sequencer, two-flop
       synchronizers, clock gates around ``sg13g2_slgcp_1``
   * - memory wrappers
     - ``amasya_table_ram``, ``amasya_gather_ram``, ``amasya_context_ram``
     - the macro, its BIST mux and collar, tied delay and mask pins, and the
       read-data register at the macro's pins

Data flow
---------

A command's two beats cross into the core domain through the command FIFO.
The parser checks the tag against the window, writes the command (key and
mask) into the context memory at its tag, and sets the tag's status to normal
or error, and to lost for every tag it skips. The dispatcher takes commands in
tag order. When it is caught up, it takes the parser's registered command
directly; when it is behind, it reads the context memory at its own pointer.
For each engine with tables in the mask it pushes one queue entry that
carries the tag, the full key and the engine's four-bit sub-mask. We put the
whole key into the entry so that an engine never goes back to the context
memory (review R3).

Table ``t`` lives in engine ``t[1:0]`` at bucket index ``{t[3:2], hash}``. An
engine does one lookup a cycle: it reads the entry, compares the key, and
keeps a running best (hit, priority, table, result index) over the lookups of
one command. After every lookup it writes that running best into its gather
bank at ``{tag, slot}``, where ``slot`` counts the engine's lookups for the
command (0 to 3). We write the running best rather than each lookup's own
result, so the last slot written holds the engine's result and the merge needs
one read per bank (review R1).

The scoreboard keeps, for each tag, a pending bit and an expected and a done
count for each engine. The dispatcher sets pending and the expected counts in
one cycle, and each engine increments only its own done counters, so the four
engines can complete in the same cycle without a shared write port. A tag is
complete when it is pending and all four done counts equal the expected
counts, so an idle or half-written tag never retires (review R2). The head
check and head advance take exactly one cycle. The merge then reads slot
``expected - 1`` of each bank whose expected count is not 0, treats the other
banks as misses, and builds the response. Lost and error tags are pending with
all expected counts 0 and complete at once, and their responses come from the
status alone.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

Cycle 0 is the cycle in which beat 0 leaves the command FIFO's read register.
The table below is the budget without contention for a command with at most
two tables on each engine.

.. list-table::
   :header-rows: 1

   * - cycle
     - action
   * - 0, 1
     - beats 0 and 1 registered in the ``clk`` domain
   * - 2
     - parser checks registered, context write issued
   * - 3
     - dispatcher pushes the engine entries (queue bypassed when empty)
   * - 4
     - hash; the table SRAM registers the address
   * - 5
     - table read; data registered at the macro pins
   * - 6
     - key compare
   * - 7, 8
     - running best written for slots 0 and 1, done counts incremented
   * - 9
     - head check
   * - 10
     - one read per bank
   * - 11
     - read data registered at the bank pins
   * - 12
     - winner across the four banks
   * - 13
     - response beat 0 in the output register

Four tables on one engine push the last bank write to cycle 10 and beat 0 to
cycle 15. The bound is 16 for any mask, so the whole path has one spare cycle
for a transport register, not three: a second one would take the four-table
case to 17. The bench measures both masks and reports the larger.

As built, the latency is 11 cycles plus the largest number of tables on one
engine: 12 for one table per engine, 13 for two, 15 for mask 0x1111. A bad
mask's response beat 0 is in the output register at cycle 8, and a bad mask
neither writes the context memory nor pushes an entry. Each lost or error response takes its two bus cycles like any other.

Each engine queue holds 4 entries, the head included. The dispatcher keeps tag
order, so one engine's full queue also holds back later commands for the other
engines. When it is behind, it reads the context memory in cycles in which the
parser does not write; a command that finds no queue room when its read data
returns is cancelled with the reads behind it, and read again once every queue
that stopped it has room.

At the sustained rate every engine's table SRAM, every bank's write port and
the response bus are busy every cycle, so nothing may take an extra cycle in
steady state. Each bank's read port is half busy. The context memory sees one
write per command, and one dispatcher read only when a command waits before
dispatch. The parser's write wins a conflict, and since it comes at most every
other cycle the dispatcher is never starved. An SPI table access takes one
cycle of one engine's SRAM, and that engine stalls for that cycle.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro at ``TAGS`` = 64
     - at ``TAGS`` = 128
     - use
   * - ``u_table0`` to ``u_table3``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist (784 x 336 um)
     - same
     - bucket tables
   * - ``u_gather0`` to ``u_gather3``
     - RM_IHPSG13_2P_256x32_c2_bm_bist (703 x 137 um)
     - RM_IHPSG13_2P_512x32_c2_bm_bist (685 x 220 um)
     - running best per ``{tag, slot}``
   * - ``u_context``
     - RM_IHPSG13_1P_64x64_c2_bm_bist (784 x 64 um)
     - RM_IHPSG13_1P_256x64_c2_bm_bist (784 x 119 um)
     - command store, one word per tag

Macro area is 1.49 mm2 at 64 tags and 1.75 mm2 at 128. Every macro has its
pins on one long edge and vertical Metal4 supply stripes across its width, so
every macro is placed flat (R0 or MX).

A table entry is 64 bits: key in bits 39:0, result index in 55:40, priority in
63:56. A gather word holds the running best: hit in bit 28, table in 27:24,
priority in 23:16 and result index in 15:0. A context word holds the key in
bits 39:0 and the mask in 55:40.

We keep ``TAGS`` a power of two, so that the tag ring wraps without a modulo
circuit. The macros come in the same steps (64 or 256 context words, 256 or
512 gather words), so a value between the powers of two would save no macro
area. The choice is therefore among 32, 64 and 128.

The table read is the critical macro path. The slow-corner Liberty gives a
clock-to-output of 7.27 to 7.41 ns (RM_IHPSG13_1P_1024x64_c2_bm_bist,
slow_1p08V_125C). With the 5% late derate that is about 7.7 ns, and with 0.3 ns
of uncertainty about 1.8 ns is left for wire, skew and the flop's setup. We
therefore put the 64 read-data flops in a row along the macro's pin edge with
no logic before them, and compare one cycle later. The gather read
(5.25 to 5.39 ns, 6.56 to 6.70 ns at 128 tags) and the context read (5.15 to
5.29 ns) are registered at the pins the same way.

Size
----

The statement of work estimates about 32,000 placed cells and leaves
``TAGS`` between 32 and 128 until trial synthesis gives the area. The first
synthesis at 64 tags (runs/synth_first.rst) gave 23,571 instances: 84 pads, 9
macros and 23,478 standard cells, of which 5,299 flip-flops, 1,706 buffers and
2 ties, and 426,366 um2 of cell area. About 61% of that area is in
flip-flops, most of them in the scoreboard and the command FIFO.

Each power of two was then taken through floorplan and placement
(runs/tags_trial.rst):

.. list-table::
   :header-rows: 1

   * - TAGS
     - synthesized cells
     - placed standard cells
   * - 32
     - 18,851
     - the floorplan does not fit at 52%
   * - 64
     - 23,571
     - 29,046
   * - 128
     - 33,009
     - 39,629

64 tags come nearest the estimate, so we build releases 1.0 and 1.1 with
``TAGS`` = 64. The placed count includes the repair buffers and tie cells that
placement adds, but not the clock tree, decap, spares or fill.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
   * - ``clk``
     - 10 ns (40 ns in shift)
     - pad
   * - ``cmd_clk``
     - 10 ns (40 ns in shift)
     - pad, asynchronous to ``clk``
   * - ``spi_clk``
     - 40 ns
     - pad ``spi_sclk``, asynchronous to ``clk``
   * - ``rsp_clk``
     - 10 ns
     - ``clk`` forwarded to an output pad

The response outputs are launched by ``clk`` and leave through the same 16 mA
pads as ``rsp_clk``, so the data trails the forwarded clock by the output
register's clock-to-output, its hold delay cells and the difference of the two
branches of the tree (section Output pads gives the window). That is the hold
margin at the host; setup has the rest of the period less the 4.0 ns output
delay.

Clock gates (``amasya_clock_gate`` around ``sg13g2_slgcp_1``) gate each
engine, the merge, the register block and each memory's BIST collar. Their
test enable is ``scan_en``, so every gate is open during scan shift.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - crossing
     - from, to
     - scheme
   * - command FIFO write pointer
     - ``cmd_clk`` to ``clk``
     - Gray code, two-flop synchronizer
   * - command FIFO read pointer
     - ``clk`` to ``cmd_clk``
     - Gray code, two-flop synchronizer
   * - command FIFO words
     - ``cmd_clk`` to ``clk``
     - held data, read after the write pointer is synchronized
   * - SPI request toggle, held address and data
     - ``spi_clk`` to ``clk``
     - toggle synchronizer, held data
   * - SPI acknowledge toggle, held read data
     - ``clk`` to ``spi_clk``
     - toggle synchronizer, held data
   * - resets
     - pin to every domain
     - reset synchronizers
   * - ``cmd_ready``
     - ``cmd_clk`` flop to the pin
     - an asynchronous level, synchronized by the host

Every crossing carries a ``set_max_delay`` of at most 10 ns with a hold false
path, and no clock group or blanket false path.

Output pads
-----------

Every output of the chip leaves through an ``sg13g2_IOPadOut16mA`` pad: the
16 ``rsp_data`` bits, ``rsp_valid``, ``rsp_first``, the forwarded
``rsp_clk``, ``cmd_ready`` and ``spi_miso``. The board puts 10 pF on each
(the interface specification, section Response bus). That is more than the
Liberty ``max_capacitance`` of either output pad in the kit at any corner, so
we choose the pad from the timing tables, which reach 15 pF for the 16 mA pad
and 30 pF for the 30 mA pad. 10 pF lies between two load points of both
tables, so every figure below is interpolated in load and in input slew, and
none is extrapolated. The input slew is that of the response driver in the
sign-off run (0.30 ns slow, 0.20 ns typical, 0.13 ns fast).

``scripts/pad_derivation.py`` made the figures in this section. It reads the
kit's pad Liberty at the three corners and the func-mode timing reports of
the whole sign-off of release 1.0 (:doc:`../runs/release_1_0`), whose timing
is that of :doc:`../runs/signoff_full` to the picosecond.

.. list-table::
   :header-rows: 1

   * - corner
     - pad
     - Liberty limit (pF)
     - delay into 10 pF, rise and fall (ns)
     - transition into 10 pF, rise and fall (ns)
   * - slow
     - 16 mA
     - 2.10
     - 4.35, 4.06
     - 3.75, 3.55
   * - slow
     - 30 mA
     - 2.63
     - 4.20, 3.92
     - 2.44, 2.55
   * - typical
     - 16 mA
     - 4.21
     - 2.65, 2.27
     - 2.45, 2.27
   * - typical
     - 30 mA
     - 4.53
     - 2.58, 2.20
     - 1.62, 1.67
   * - fast
     - 16 mA
     - 6.50
     - 1.85, 1.50
     - 1.73, 1.61
   * - fast
     - 30 mA
     - 9.69
     - 1.84, 1.46
     - 1.18, 1.22

The 30 mA pad switches the load faster but is hardly faster in delay, by
0.14 to 0.16 ns at the slow corner and 0.01 to 0.04 ns at the fast one,
because most of the delay is already there at the smallest load in its
table. It does not meet the Liberty limit either. We therefore list the
output pads' pins in the sign-off configuration, so that the board load is
held to the range of the pad's tables instead of that limit.

Response window
~~~~~~~~~~~~~~~

``rsp_clk`` leaves through the same pad type as the data, so the pad delay
cancels in the window except for the difference between a data pin's rise
or fall and the clock pin's rise. What is left is the difference of the two
drivers' arrivals. The response registers are clocked at the end of the
tree, and their outputs carry about 1.1 ns of hold delay cells, while the
forwarded clock taps the tree 1.9 ns earlier (layout settings, clock tree).
At the slow corner the data driver switches 4.13 ns after the ``clk`` edge
at its pin and the ``rsp_clk`` driver 0.76 ns after it.

The table gives, at the pins, how long after the ``rsp_clk`` edge that
launched it each response output changes, earliest and latest. The core side
carries sign-off's 5% OCV and the pads their Liberty delay. The host samples
at the next edge, 10 ns later, and asks for the 4.0 ns output delay and the
0.3 ns setup uncertainty before it, and 0.05 ns of hold after it.

.. list-table::
   :header-rows: 1

   * - corner
     - data change after ``rsp_clk`` (ns)
     - setup left at the host, beyond 4.3 ns (ns)
     - hold at the host (ns)
     - sign-off slack, setup and hold (ns)
   * - slow
     - 2.56 to 3.46
     - 2.24
     - 2.56
     - +1.828, +2.125
   * - typical
     - 1.44 to 2.20
     - 3.50
     - 1.44
     - +3.255, +1.169
   * - fast
     - 0.88 to 1.50
     - 4.20
     - 0.88
     - +4.040, +0.671

So at the slow corner the host sees the data steady from 3.46 ns after one
``rsp_clk`` edge to 2.56 ns after the next. Sign-off's slack is smaller than
the window because it derates the pads too, which costs 0.41 ns of setup at
the slow corner. With the 30 mA pad on every response output, clock
included, the window moves by at most 0.03 ns.

The 4.0 ns output budget is met at every corner. In func and mbist mode the
worst response output has +1.828 ns of setup slack at the slow corner, and
in capture mode, where ``rsp_data[7:0]`` carry the scan outputs through
their multiplexers, +0.856 ns. Hold at the host is met by +0.671 ns at the
fast corner.

Switching outputs
~~~~~~~~~~~~~~~~~

On one ``clk`` edge the 16 data bits, ``rsp_valid`` and ``rsp_first`` can all
switch the same way. ``rsp_clk`` rises 0.9 to 1.5 ns ahead of them at the fast
corner, within one transition, so 19 outputs are counted as switching together
at 100 MHz. While a pin swings from 10% to 90% of the I/O supply its load
draws C x 0.8 x VIO over the Liberty transition, and the supply current is
taken to ramp to the sum of the 19 over one transition. The ring has four
IOVDD and IOVSS pairs. Two stand at the ends of the response group (IOVDD 2
and IOVSS 2 above it, facing the notch, and IOVDD 3 and IOVSS 3 round the
south-east corner), and two on the north side, 2 to 3 mm of pad ring away. The
I/O rails run through every pad by abutment, so the far pairs share the
current, but behind the rails' resistance.

A quiet low output must stay below the host's input low level, so the
bounce on IOVSS may take the 0.4 V between an LVCMOS VIL of 0.8 V and a VOL
of 0.4 V. That sets the largest inductance that each I/O supply pad's bond
wire and package lead may have.

.. list-table::
   :header-rows: 1

   * - corner
     - pad
     - current per output (mA)
     - 19 outputs (mA)
     - largest inductance per supply pad, near pairs alone (nH)
     - the same, all four pairs (nH)
   * - slow
     - 16 mA
     - 6.8
     - 129
     - 22.1
     - 44.1
   * - typical
     - 16 mA
     - 11.7
     - 221
     - 8.2
     - 16.4
   * - fast
     - 16 mA
     - 17.9
     - 339
     - 3.8
     - 7.6
   * - fast
     - 30 mA
     - 24.4
     - 464
     - 2.0
     - 4.1

The fast corner binds. With the 16 mA pad each near IOVSS pad takes 170 mA
over 1.6 ns, so the package must keep each I/O supply bond at 3.8 nH or
less, or 7.6 nH if the north pairs carry their share. The 30 mA pad would
halve both limits and gain no window, which is our second reason to keep the
16 mA pad. The package is not chosen in this plan, so the 3.8 nH bound
stands as an integration requirement. A package with longer I/O supply bonds
needs another I/O supply pair inside the response group, and the east side
below the notch line has no free place for one.

Resets
------

``rst_n`` resets the whole chip. It is asserted asynchronously and released
through a synchronizer in the ``clk`` and ``cmd_clk`` domains. Two
self-clearing register bits reset part of the chip, each for 16 core cycles.
The command-port reset clears the command port, both halves of its FIFO
together, and the parser's held beat 0. The core reset clears everything on
``clk`` except the register block and the reset controller, and always
includes the command-port reset, so the FIFO's two pointers never disagree
(review R7). The write side, on ``cmd_clk``, is asserted asynchronously and
released last through its own synchronizer. While either is in reset,
``cmd_ready`` is low and beats are discarded.

The SPI frame logic is reset asynchronously while ``spi_cs_n`` is high or
``rst_n`` is low and starts when ``spi_cs_n`` falls. Raising ``spi_cs_n``
mid-frame therefore aborts the frame, and the first frame after ``rst_n`` is
whole, since the host raises ``rst_n`` while ``spi_cs_n`` is high (review R8).
The request and acknowledge toggles and the held data are on ``rst_n`` alone,
so an aborted frame never repeats an access. The interface specification's
Resets section lists what each reset clears and keeps.

In ``test_mode`` every asynchronous reset comes straight from ``rst_n``.

Command flow control
~~~~~~~~~~~~~~~~~~~~

``cmd_ready`` comes from one ``cmd_clk`` flop and falls at the ``cmd_clk``
edge that writes the eighth beat, as counted on the write side. The write
side's count includes every beat written and lags the reads by the read
pointer's synchronizer, so it never counts low. At that edge one more beat
stands in the input register, which leaves 7 of the 16 places for the beats
that the host sends after the fall reaches the pin and before its own
synchronizer sees it (review R4). The interface specification allows the host
6 of them and keeps one place spare. The flop rises at the first ``cmd_clk``
edge after the write side leaves reset. In MBIST mode no beat enters the FIFO.

Test
----

The design has full scan with 8 chains. We swap the flops for scan flops
after the floorplan and stitch them by location after the first global
placement, so the chains follow the placement. Each domain shifts on its own
clock pin, so a chain never mixes domains and no lockup latch is needed, and
no chain ends on a synchronizer's first stage.
Scan inputs share ``cmd_data[7:0]`` and scan outputs ``rsp_data[7:0]``, through
a multiplexer on ``test_mode`` that the stitching adds. Scan capture is timed at
100 MHz. The tester holds ``rst_n`` high through shift and capture and strobes
the scan outputs only while shifting, so neither mode times a reset, and the
``cmd_clk`` chain's scan output is timed at the shift rate alone. The flops'
scan data inputs are timed in shift mode only, and their functional inputs in
the other modes.

The production test patterns, stuck-at and transition, come from the
project's own ATPG on each revision's final routed netlist. Their pins,
cycles, capture rules and fault classes are specified in the scan document,
section Test program.

In MBIST mode the sequencer starts after reset and runs March C- on all nine
macros in parallel through their BIST ports at 100 MHz. Each wrapper's collar
keeps its own address count over its macro's depth, so the 64-word context
memory is done long before the 1,024-word tables. Done and fail per macro go
to MBIST_STATUS, and all done and any fail to ``rsp_data[1:0]``.

Floorplan
---------

The data flows from west to east, and we lay the chip out along it. The four
table SRAMs form a column west of centre, in two facing pairs, and each pair's
pin edges face an engine channel that runs east to west through the column.
Commands enter the channels from the west, and results leave them on the east
towards the gather banks, the merge and the response pads. The gather banks lie
flat in the east region in two facing pairs, each pair around a merge channel
level with its engine channel. The context SRAM lies flat at the top of the
north arm with its pins facing the parser. The northeast notch, 30% of the
core's width by 30% of its height, holds fill only: no cells, macros, grid or
routing.

:doc:`floorplan` derives the core size, the column height, the channel widths
and the pad ring from the synthesized cell area, and gives the grid.

RTL freeze
----------

The RTL is frozen at commit dae49a1, the last commit that changed ``rtl/``.
The whole sign-off of the final GDS built from it (:doc:`../runs/signoff_full`)
found no miss in function, timing, equivalence, gate-level simulation or
coverage that the RTL would have to fix. From the freeze on, a change to
``rtl/`` needs a reason from a sign-off or timing report, a review finding or a
failing test, named in its commit message, and is followed by a new whole
sign-off.

Revision 1.1
------------

Revision 1.1 adds one status bit and changes ID. STATUS bit 5 (lost) is set
whenever the parser skips tags, the events that LOST_COUNT counts, and is
cleared by writing 1 to it. It behaves like the drop and framing bits 0 and 1:
an event in the same cycle as the clear sets it again, and only ``rst_n``
resets it. Firmware already polls STATUS for those two bits, and on 1.0 it
must also read LOST_COUNT to learn that a command-port reset or a framing
error has cost it tags. ID becomes 0x414D_5302. Its low byte is the revision,
so every metal revision changes it, and software tells the revisions apart by
reading it. The interface specification gives the registers of both revisions.

We make the change in the metal layers of the routed 1.0 layout. The 1.0 RTL
stays as it is, so that make still rebuilds release 1.0, and the RTL of 1.1 is
the 1.0 RTL with the patch in eco/ (``amasya_regs.patch``), which ``make
eco-rtl`` applies to a copy under build/eco. Everything that the patch adds
lies in the register block, on ``clk``:

.. list-table::
   :header-rows: 1

   * - change
     - logic
     - cells of the 1.1 layout
   * - lost flop
     - set when the registered skip count (5 bits) is not zero, else cleared
       by a host write to STATUS with data bit 5 set; reset by the register
       block's reset, like bits 0 and 1
     - 1 scan flop
   * - set and clear terms
     - a 5-input OR over the skip count, the clear (the decode of a host
       write to STATUS that bits 0 and 1 already use, with data bit 5) and the
       event's priority over the clear
     - 10 gates
   * - read multiplexer, bit 5
     - at address 0x03 the flop is ORed into the bit's old next value
     - 4 gates
   * - ID, bits 1:0
     - at address 0x00 bit 0 is cleared and bit 1 set in the old next values
     - 6 gates

This fits the spare sets of the 1.0 layout, which :doc:`spare_cells` lists,
with the rules of a metal-only change. Each set holds two scan flops whose
clock pins are already on leaves of the ``clk`` tree, so a flop taken into use
is a ``clk`` flop with its clock balanced, and its RESET_B is cut from its tie
and joined to the register block's reset, the same clock and reset as the
flops of bits 0 and 1. A set's eight gates (two NAND2, two NOR2, an inverter,
a MUX2, an A21OI and a buffer) can build any of the terms above. The read
data register and the other registers keep their cells, and only the D pins
of ``spi_rdata[0]``, ``spi_rdata[1]`` and ``spi_rdata[5]`` move to new nets.
The new flop joins scan chain 1, so scan tests it like every other register
(:doc:`scan`).

The testbench runs every 1.0 run on the 1.1 RTL with 1.1's expectations, from
the cases of tests/cases/1.1, which the reference model writes for revision
1.1. Those runs also check bit 5: each bit of the skip count sets it alone,
only its own write clears it, it survives a skip that meets its clear in one
core cycle, each reset in mid-traffic keeps it or clears it as the interface
specification says, and STATUS is read first after each reset.
``signoff/amasya_1_1.toml`` is the sign-off configuration of 1.1, with the
same limits as 1.0, and :doc:`../runs/revision_1_1_bench` records its bench,
coverage and mutation checks.

Spare cells taken
~~~~~~~~~~~~~~~~~

``make eco-patch`` finds the changed registers by comparing the next-state
function of every register of the 1.1 netlist with that of the routed 1.0
layout (``scripts/eco_patch.py``). Three read data bits change and one
register is new. Each changed bit keeps its old next value and gets one repair
term, built from nets that the layout already has (``host_read`` and the
address decodes of 0x00 and 0x03), and the new flop's set and clear terms are
the part of the 1.1 netlist above the nets that the layout already has. We map
the patch onto the functions of the spare gates, and each cell takes the free
spare that needs the least wire to what it joins. An inverter may be
taken from a NAND2 or NOR2 with both inputs on one net, at a cost of 80 um,
so the sets keep their inverters where they can. A cell is never taken where
that would leave a core point farther than 250 um from a free cell of its
master, and a net takes a new load only within the fanout limit of 8.

For 1.1 on the layout of release 2.2 this takes 18 cells from seven sets
(:doc:`../runs/release_2_2`; :doc:`../runs/eco_1_1` describes the method on
the earlier layout):

.. list-table::
   :header-rows: 1

   * - set
     - cells taken
     - at (um)
   * - ``spare_27``
     - flop 4 (the lost flop), NAND2 6
     - 1,422, 1,312
   * - ``spare_05``
     - NAND2 6
     - 1,216, 1,308
   * - ``spare_09``
     - NAND2, NOR2
     - 1,683, 1,308
   * - ``spare_50``
     - NAND2, NOR2, inverter, A21OI
     - 1,678, 1,304
   * - ``spare_16``
     - inverter, A21OI
     - 2,077, 1,312
   * - ``spare_14``
     - inverter, NOR2, A21OI
     - 2,013, 858
   * - ``spare_40``
     - NAND2, NOR2, inverter, A21OI
     - 1,089, 877

The free spare cells are then 522, 1.67% of the instances, and the farthest
core point from a free cell of each master is at most 248.0 um
(doc/spare_cells.rst).

Next full-layer revision
------------------------

Revision 1.1 changed the metals alone. The changes below move, resize or add
cells, or move the pad ring, so they wait for a revision that opens every
layer. Each comes from a run record or from this plan. Revision 2.0 takes in
the first four (section Revision 2.0 (128 tags)), and the last two wait for a
change of the RTL.

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - where it is recorded
   * - Drive each scan-out multiplexer from its chain's last flop without a
       ``sg13g2_buf_1``, by a stronger buffer or by ending the chain on a flop
       next to its scan-out pad
     - The worst setup path of capture mode is +0.845 ns at the slow corner in
       1.1 (+0.856 ns in 1.0). It runs from ``rsp_data[12]`` through the
       repair buffer ``rebuffer5993`` (``sg13g2_buf_1``) to ``scan_out_mux_3``
       and ``rsp_data[3]``. That buffer drives 138 fF of wire with a 0.87 ns
       slew and takes 0.72 ns.
     - Release 1.1, section Timing of 1.1; Worst paths, section Setup at the
       slow corner (capture)
   * - Tap ``rsp_clk`` later on the ``clk`` tree, so that repair needs fewer
       hold delay cells on the response outputs
     - The forwarded clock leaves the tree 1.9 ns before the response
       registers' clock, and their outputs carry about 1.1 ns of hold delay
       cells for the host's hold (+0.671 ns at the fast corner). The cells lie
       in the setup path of every response output (0.91 ns of the capture
       path above).
     - section Response window above; Worst paths, section Setup at the slow
       corner
   * - Move every bond pad 3.06 um outward
     - The kit's recommended rule ``Pad.d1R`` asks for 11.2 um from a pad
       opening to Activ. The openings end 137.86 um from the die's edge and
       the pad cells' own Activ begins at 146 um, which gives 136 markers over
       all 84 pads, the same on 1.0 and 1.1. The seal ring's metal ends
       36.4 um from the die's edge, so there is room.
     - The kit's DRC and LVS on the final GDS, section DRC markers by rule
       family; The kit's DRC and LVS on the 1.1 GDS, section DRC markers by
       rule. Revision 2.0 tried a longer bond pad cell of its own and kept
       the kit's (section Revision 2.0 (128 tags)), so it stays on this list:
       it needs a bond pad from the kit with its opening further out, or a
       bridge beside the kit's cell that sign-off can judge apart.
   * - More spare sets around the register block
     - 1.1 takes 18 cells from seven sets, two of them about 450 um south
       of the other five. The ECO takes a cell only while every master stays
       within 250 um of every core point, and 1.0 leaves the farthest point
       at 245.5 um, so sets near the register block give few cells.
     - Revision 1.1 ECO on the routed 1.0 layout, section Four versions of
       the spare choice
   * - Observe flops on the macros' address, data and enable pins, and a
       test-mode path from each macro's write data to its read data
     - The scan patterns take every macro output as unknown, since the
       macros may write in shift and capture. In release 1.0, 2,318 stuck-at
       faults are seen only at a macro input and 1,366 are blocked by a macro
       output, 2.7% of the collapsed faults, of the 3.5% that the stuck-at set
       leaves undetected. The transition set loses 2,642 and 5,984 faults the same
       way.
     - Release 1.2, section Scan test patterns
   * - Control points on the logic that the forced inputs alone feed, and on
       the paths between clock domains
     - Launch on capture cannot switch a site whose inputs hold still between
       the two edges: 6,808 transition faults of release 1.0 are redundant in
       that scheme, on logic that the forced inputs alone feed and on paths
       between domains. With
       the 20,027 faults that the ATPG's search budget leaves aborted, the
       transition set reaches 72.9% test coverage against the aim of 85%. The
       aborted faults need a larger search, not a new revision.
     - Release 1.2, section Scan test patterns

Revision 2.0 (128 tags)
-----------------------

Revision 2.0 is the 128-tag part. It is the same chip, with the same pads,
clocks, modes, port names and targets, and with the function of revision 1.1
at ``TAGS`` = 128. Unlike 1.1 it opens every layer, so we build it as a layout
of its own beside releases 1.0 and 1.1, which stay buildable and unchanged.
Its sign-off level is ``amasya_tags128`` (``signoff/amasya_tags128.toml``,
with the specification's locked limits), and ``make tags128-TARGET`` runs any
target of the flow for it in ``build/tags128``.

The layout figures in this section and in the floorplan document's section
Floorplan of revision 2.0 come from the 2.0 trial layout run, which took the
2.0 RTL from synthesis through routing to a filled GDS (``make tags128-final``,
logs under ``build/tags128``). The north row of pads was moved after that run
(section Layout of 2.0), and the figures of the moved row come from a later
run of the same flow. They are the flow's own figures, not sign-off's;
sign-off's figures of 2.0 are those of the release run of 2.0, in its run
record, from the same routed layout.

What a host sees
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - revision 1.1
     - revision 2.0
   * - ID (0x00)
     - 0x414D_5302
     - 0x414D_5303
   * - CONFIG (0x01), ``TAGS``
     - 64
     - 128
   * - tag in command beat 0, bits 31:24
     - 0 to 63 accepted, 64 to 255 dropped
     - 0 to 127 accepted, 128 to 255 dropped
   * - tags in flight ``F``
     - at most 64
     - at most 128
   * - skip window, ``d`` ahead of ``E``
     - 1 to 16
     - 1 to 16
   * - tag in response beat 0, bits 15:8
     - 0 to 63
     - 0 to 127
   * - TAG_STATUS (0x04)
     - ``E`` and head 0 to 63, ``F`` 0 to 64
     - ``E`` and head 0 to 127, ``F`` 0 to 128

Everything else is 1.1's: STATUS bit 5 (lost) and the other registers, the
formats of commands and responses, the rate, the 16-cycle latency bound, the
resets and the test modes. The interface specification writes the tag rules
in terms of ``TAGS`` (section Tags), and the reference model has 2.0 as a
revision of its own.

The skip window wraps with the ring. A tag of ``TAGS`` or more is dropped
before anything else is looked at. For any other tag the distance is
``d = (tag - E) mod TAGS``, and a tag with ``d`` from 1 to 16 is accepted only
if ``F + d + 1 <= TAGS``, so a skip never reaches a tag that is still in
flight. For example, with ``E`` = 120 a command with tag 8 has
``d`` = (8 - 120) mod 128 = 16. It is accepted while at most 111 tags are in
flight, tags 120 to 127 and 0 to 7 retire lost, and ``E`` becomes 9. The
register fields hold the larger values: CONFIG bits 8:0 read 128, and
TAG_STATUS gives ``E`` in bits 7:0, the head in 15:8 and ``F``, which reaches
128, in 23:16.

The resets are those of the interface specification (section Resets). Its
table of what each reset clears and keeps, the behaviour of ``cmd_ready`` and
the host's steps after each reset hold for 2.0 unchanged. A core reset with
128 commands in flight clears ``E``, the head, ``F``, the queues and the
scoreboard, and since it includes a command-port reset it empties the command
FIFO too, so no queued command reaches the cleared ring. The commands in
flight get no response, and the host restarts at tag 0. A command-port reset
keeps ``E`` and everything behind the parser, so up to 128 commands stay in
flight and retire, and the removed ones come back lost once a later tag is
accepted.

MBIST tests all nine macros in parallel, each over its own depth, so the
1,024-word tables set its length. March C- takes 10 x 1,024 = 10,240 cycles on
them, and the self-test ends 10,250 core cycles after reset, 102.5 us at
100 MHz, in both revisions.

The low byte of ID counts the revisions: 01 is release 1.0, 02 revision 1.1
and 03 revision 2.0. Software reads ID to learn which part it drives and
CONFIG to learn how many tags it has, and counts its tags modulo CONFIG's
value. A host that wrapped at 64 on 2.0 would go from tag 63 to tag 0 while
the chip expects 64. Tag 0 then lies 64 ahead of ``E``, beyond the window, and
is dropped, as is every later command until the host resumes from the
expected tag in TAG_STATUS. A host may keep fewer commands in flight than
``TAGS``.

RTL of 2.0
~~~~~~~~~~

We keep ``rtl/`` as the release's RTL, as for 1.1. The 2.0 RTL is a copy of
the release's files with the 1.1 patch (``eco/amasya_regs.patch``) applied
first and then the two patches in ``tags128/``: ``amasya_chip.patch`` sets
``TAGS`` to 128 at the top, and ``amasya_regs.patch`` changes ID from
0x414D_5302 to 0x414D_5303. ``make tags128-rtl`` writes the copy to
``build/tags128/rtl``. Since 2.0 starts from the 1.1 patch, it takes in the
lost bit, and any later change of 1.1, without a copy of its own, and 1.0's
RTL, netlists and layout are not touched. Every size that depends on the tag
count follows ``TAGS``: the 7-bit tags, the scoreboard's entries, and the
wrappers, which pick the 512-word gather bank and the 256-word context memory
above 64 tags.

Memories of 2.0
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - use
     - instances
     - macro
     - size (um)
     - area (um2)
   * - table
     - ``u_table0`` to ``u_table3``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 784.48 x 336.46
     - 4 x 263,946.14
   * - gather bank
     - ``u_gather0`` to ``u_gather3``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - 4 x 150,650.14
   * - context
     - ``u_context``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - 93,180.53

The nine macros cover 1,751,565.65 um2, or 1.75 mm2, against 1,491,340 um2
at 64 tags. A gather bank holds 128 tags of four slots, so all 512 words are
used. The context memory needs one word per tag, and since the kit has no
64-bit memory between 64 and 256 words, half of it stays unused.

The 2P 512x32 read is slower than the 256x32 one, and this costs the gather
read 1.36 ns of its margin. The table below takes each read into its read-data
flop at the slow corner (slow_1p08V_125C). Clock to output is the larger of
rise and fall in the macro's Liberty at a 0.1 ns clock slew into 5 fF, the
flop's D pin and a few microns of wire, and it carries sign-off's 5% late
derate. From the 10 ns period we take 0.3 ns of setup uncertainty, the
derated clock to output and the setup time of the flop (``sg13g2_sdfrbpq_1``,
0.33 ns at a 0.07 ns data slew and a 0.1 ns clock slew). What is left pays for
the wire and the skew between the macro's clock pin and the flop's. Sign-off's
early derate on the read flop's clock path, about 0.1 ns, comes out of that
skew share.

.. list-table::
   :header-rows: 1

   * - read
     - macro
     - clock to output (ns)
     - derated (ns)
     - left for wire and skew (ns)
   * - table
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 7.33
     - 7.70
     - 1.67
   * - gather, 2.0
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 6.60
     - 6.93
     - 2.44
   * - gather, 64 tags
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 5.31
     - 5.57
     - 3.80
   * - context, 64 and 128 tags
     - RM_IHPSG13_1P_64x64_c2_bm_bist and RM_IHPSG13_1P_256x64_c2_bm_bist
     - 5.20
     - 5.46
     - 3.91

So at 128 tags the gather read has the least budget of the reads after the
table read. The layout builds the memories' clock pins 1.0 ns early for their
hold times (layout settings, clock tree), which helps every read but is not
counted here. We treat the gather banks like the
tables: the 32 read-data flops of a bank sit in a row at its pin edge with no
logic before them, so the wire from pin to flop is a few tens of microns, and
the banks sit in facing pairs around the merge channels, next to the merge
logic that takes the four registered words in the next cycle. In the 2.0
trial layout run, after routing and extraction, the worst path of the ``clk``
group (paths that ``clk`` captures) in func mode at the slow corner had a
setup slack of +2.20 ns and the worst table read +2.33 ns, and no gather read
was among the ten worst paths of that group.

Size and floorplan of 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The scoreboard doubles and the gather banks grow 60% in height, so we derive
the floorplan again from the real cell area rather than scale the 64-tag one.
The floorplan stage does this from the netlist and the layout settings, as it
does at 64 tags, and keeps the 64-tag data flow: the table column west of
centre, the gather pairs east of it level with the engine channels, the
context memory at the top of the north arm, and the notch at 30% by 30% of the
new core.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - 2.0 trial layout run
   * - standard cells after synthesis
     - 427,215 um2, 5,299 flops
     - 586,523 um2, 7,073 flops
   * - standard cells after scan replacement, estimated
     - 506,700 um2
     - 692,618 um2
   * - macros
     - 1,491,340 um2
     - 1,751,566 um2
   * - L at 52%
     - 3,842,385 um2
     - 4,700,353 um2
   * - core box
     - 1,861.92 x 2,268.00 um
     - 2,162.40 x 2,388.96 um
   * - die (``DIEAREA`` of the routed DEF)
     - 2,622.24 x 3,031.56 um
     - 2,922.72 x 3,152.52 um
   * - utilization after placement, before decap
     - 51.9%
     - 51.9%

Utilization is the specification's: the standard cells after scan replacement,
before buffering, the clock tree and fill, with the macros, over the L, and
decap counts as fill. The placed figure is therefore taken before decap, spares
and repair buffers. It lies below the estimate of 51.98% mainly because the
kit's scan flop (``sg13g2_sdfrbpq_1``) is 14.52 um2 larger than its plain one,
where the floorplan stage counts 15 um2. Decap is placed in every region: in
the 2.0 trial layout run the decap check found 5.0% of the standard-cell area
in every placement region and 5.00% over the core, against the 4% asked.

Most of the growth is the scoreboard, 3,485 flops at 128 tags against 1,755 at
64. The column does not change, since the tables do not: four tables and two
engine channels of 143.60 um between the tables' pin edges, stacked over four
spare rows and their halos, with T3's top at 1,787.98 um in the core. The
macros keep a 40 um halo on their pinless edges and 5 um on their pin edges.
The merge channels stay level with the engine channels: 63.73 um between the
banks' pin edges, so 53.73 um of rows between the halos, centred at 463.32 and
1,378.08 um, within 1.7 um of the engine channels' centres. The upper gather
pair, now 219.77 um tall, therefore ends at 1,629.71 um, and its 40 um halo at
1,669.71 um. That must stay below the notch line at 70% of the core's height,
which asks for 1,669.71 / 0.7 = 2,385 um. The other needs are lower: 2,143 um
for the 19 response pads below the notch line, 2,070 um for the 26 pads of the
west side, and 2,047 um for the north arm (T3's halo, the 100 um parser band
and the context memory). Rounded up to whole rows the core is 2,388.96 um tall,
and the L's area then sets the width, 4,700,353 / (0.91 x 2,388.96) = 2,162.12
um, or 2,162.40 um on the site grid. The pad ring adds 380.16 um on each side
in x and 381.78 um in y, as at 64 tags, which gives the die of 2,922.72 x
3,152.52 um.

The gather banks stand where they stood at 64 tags, at x = 1,034.88 um in the
core (the 170.40 um west strip, the 784.48 um column and two 40 um halos). The
east strip beyond them is what the width leaves, 2,162.40 - 1,034.88 - 685.49
= 442.03 um, against 124.21 um at 64 tags, and this is where we get the room
for the larger scoreboard. In the 2.0 trial layout run 87% of the
scoreboard's flops were placed in that strip and 11% between the two gather
pairs. The floorplan document (section Floorplan of revision 2.0) gives the
macro positions and the pad ring.

Layout of 2.0
~~~~~~~~~~~~~

Besides the sizes, the 2.0 layout takes in four changes that the section Next
full-layer revision lists, three that the larger chip asks for, and the north
row of pads, which keeps the command pads in the west half of the die. The
settings of 2.0 (``flow/settings_tags128.tcl``) set them over the common
ones. A new setting left at its default gives the 64-tag layout, and the grid
rule below finds no 64-tag memory that needs it, so the release and 1.1
still build as before.

.. list-table::
   :header-rows: 1

   * - change
     - what the flow does
     - in the 2.0 trial layout run
   * - bond pads 3.06 um further out (tried, not kept)
     - A bond pad cell of our own, the kit's 70 x 70 um bond pad with a 3.06 um
       strip of each of its metals on the pad cell's side, would keep the
       11.2 um that the kit's rule ``Pad.d1R`` asks between an opening and the
       pad cells' Activ. Sign-off's DRC counted the kit bond pad's geometry
       inside it (12,096 ``Pad.kR`` and 985 ``Pad.fR`` markers), which it
       leaves out for the kit's own cell, so 2.0 keeps the kit's bond pads.
     - the kit's bond pads against their pad cells, as in 1.0
   * - own Metal5 offset for some macros
     - The straps keep their widths and pitches. A memory that faces north
       and whose band of short VDD! pins falls between two VDD straps of the
       common offset gets a grid of its own, whose first VDD strap is
       centred in that band. Of the masters of 2.0 the grid stage finds this
       for the 512x32 bank alone.
     - ``u_gather0`` and ``u_gather2`` (MX) have their first VDD strap
       35.45 um above their south edge, which puts one at 195.45 um, in the
       middle of their band from 172.73 to 219.77 um.
   * - rows end 14.4 um short of the notch
     - Global routing gave the routing cells along the notch's edges no
       tracks, and a spare set beside its west edge overflowed. Rows in the
       north arm stop 14.4 um west of the notch, and rows that end within
       14.4 um below the notch line stop at its west edge.
     - 69 rows cut short beside the notch, and three removed east of the
       upper gather bank's halo.
   * - scan chains rebalanced
     - The chains of one clock stay within two flops of each other. We keep
       one chain for each small domain, so six chains carry all the flops of
       ``clk``.
     - Chains 0 to 5 on ``clk`` with 1,061 or 1,062 flops, 6 on ``cmd_clk``
       with 585 and 7 on ``spi_sclk`` with 120. The free spare flops are not
       stitched, and the floorplan check lists them apart. A pattern load
       takes 1,062 shift cycles of 40 ns, 42.5 us (766 cycles and 30.6 us at
       64 tags). The pattern count and the tester time are left to the
       ATPG record of 2.0.
   * - scan-out buffer
     - A ``sg13g2_buf_4``, placed beside each chain's last flop, drives the
       chain's scan-out multiplexer, and repair may not resize it.
     - Eight buffers. The worst capture setup at the slow corner is
       +1.310 ns, from a scoreboard flop at the end of chain 3 (+0.856 ns at
       sign-off of 1.0).
   * - spare sets denser around the register block
     - The register block's box holds the middle 80% of its cells each way.
       Every point of that box that a set can reach, that is within 125 um
       of a place that a set can take (rows outside the macros and their
       halos), gets a set within 125 um. Every point of the core gets one
       within 250 um as before, and the notch is not core for that rule.
       The 1.5% counts the spare cells against the logic instances, the
       standard cells other than fill, decap and antenna diodes.
     - 20 sets more over a box of 390 x 401 um. Of its 20 um grid, 172 of
       about 420 points lie under macros or their halos more than 125 um
       from any place that a set can take, and all the others are within
       125 um of a set. In all 86 sets of 8 cells, 688 cells or 1.59% of
       the logic instances of the routed layout, with the farthest core
       point 242.3 um from a set.
   * - ``rsp_clk`` tapped earlier
     - The forwarded clock is asked to leave the tree 2.5 ns ahead of the
       response registers, against 1.9 ns in 1.0, so that the data trails it
       without hold delay cells.
     - 2.18 ns ahead at the slow corner after routing, and +0.517 ns of hold
       at the host at the fast corner. No response output carries a delay
       cell (27 in the routed 1.0 layout of ``build/route``). With the north
       row moved, the response port has +2.067 ns of setup at the host at the
       slow corner on extracted wires.
   * - command pads in the west half of the north side
     - The north row is placed as two groups: ``cmd_data[31:20]`` between
       the west corner and the die's middle, and VDD 1, VSS 1, IOVDD 0 and
       IOVSS 0 between the middle and the notch (``pads_north_middle``).
       The 64-tag ring keeps one group.
     - Die middle at 1,461.36 um. ``cmd_data[20]`` at 333 um to
       ``cmd_data[31]`` at 1,367 um (pitch 93.95 um), VDD 1 at 1,477, VSS 1
       at 1,584, IOVDD 0 at 1,690 and IOVSS 0 at 1,797 um, lower-left x of
       each pad cell in the routed DEF of the run with the moved row.

The observe flops and control points of the section Next full-layer revision
are not in 2.0. They change the RTL, and 2.0 keeps 1.1's function.

Releases 1.0 and 1.1 keep their bond pads and their north row. Sign-off's DRC
passes on both, since it does not count the markers where a kit bond pad meets
its pad cell, while the kit's own deck finds 136 ``Pad.d1R`` markers on each,
as the records of the kit's decks on 1.0 and 1.1 show. Revision 2.0 keeps the
kit's bond pads as well (the table above). In the north row of 1.0 and 1.1 ``cmd_data[29]``
reaches across the die's middle and ``cmd_data[31:30]`` lie east of it. Both
stay as differences of the released parts.

The east strip holds 87% of the scoreboard's flops and has no core supply pad
on its side of the die, since the east side below the notch line holds the
response group and no core supply pad faces the notch. The strip under the
notch is fed from the ring's south side through the TopMetal straps, and with
the north row moved the north VDD and VSS pads stand between the die's middle
and the notch, about 300 um west of it. The static drop there is measured by
sign-off's ir group at the workload's power and by our IR check at 1.25 times
that power, on the 2.0 layout. The figures are in the release 2.0 record.

In the 2.0 trial layout run, placement ended at 51.9%, global routing with 2
tracks of overflow on 2 gcell edges, and detailed routing with no violation.
After extraction the worst setup slack at the slow corner in func and mbist
mode was +2.113 ns, on a response output against ``rsp_clk``, and in capture
mode +1.310 ns, from the scoreboard flop at the end of chain 3. The worst hold
slack was +0.025 ns, in shift mode at the fast corner. That figure is the
flow's own timing, and shift hold is judged by sign-off with its 5% OCV. The
fill of every layer stayed within its global density limits. We counted the
delay cells on the response outputs in the routed netlists of both layouts,
tracing each response pad's input back to its register.

Revision 2.1 (120 MHz grade)
----------------------------

Revision 2.1 is the 120 MHz grade of the 128-tag part. It has the function of
revision 2.0, and it is pin-compatible with it: the same die, pad ring, pad
order and positions, supplies and notch, so a board and a package made for
2.0 take it. Its core and command clocks run at 8.333 ns in functional,
capture and MBIST mode, for hosts whose FPGA runs the command bus at
120 MHz. Its sign-off level is ``amasya_2_1`` (``signoff/amasya_2_1.toml``,
with the specification's locked limits), and ``make rev2_1-TARGET`` runs any
target of the flow for it in ``build/rev2_1``. Releases 1.0, 1.1 and 2.0 stay
as released.

What a host sees
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - revision 2.0
     - revision 2.1
   * - ID (0x00)
     - 0x414D_5303
     - 0x414D_5304
   * - ``clk`` and ``cmd_clk``
     - 100 MHz
     - 120 MHz (8.333 ns)
   * - sustained rate, eight-table commands
     - 50 million a second
     - 60 million a second
   * - latency bound, core cycles
     - 16 (160 ns)
     - 16 (133.3 ns)
   * - command inputs at the pins
     - settle 4.5 ns after ``cmd_clk`` rises, hold 0
     - the same in ns, so 3.83 ns of each period is the chip's
   * - response outputs at the pins
     - output delay 4.0 ns against ``rsp_clk``, hold 0, into 10 pF
     - the same in ns, so the chip's share falls from 6.0 to 4.33 ns
   * - ``rsp_clk`` pad
     - 16 mA output pad
     - 30 mA output pad of the same footprint
   * - SPI port, scan shift
     - 25 MHz
     - 25 MHz
   * - MBIST, 10,250 core cycles
     - 102.5 us
     - 85.4 us

CONFIG reads 128 on both, and every register, format and rule of the
interface specification holds unchanged. Software tells the two grades apart
by the low byte of ID (03 for 2.0, 04 for 2.1) and may then run ``clk`` and
``cmd_clk`` up to 120 MHz. A 2.1 part on a 2.0 board at 100 MHz works as a
2.0 part with another ID, because a longer period only adds setup margin and
no hold check depends on the period. Only 8.333 ns is signed off.

The forwarded ``rsp_clk`` toggles twice a period. The 16 mA pad has a 3.75 ns
10-90% rise into 10 pF at the slow corner (the kit's Liberty), which makes a
full swing about 4.7 ns against the 4.17 ns half period, so the host would
get a clock that never settles. The 30 mA pad of the same footprint has a
2.44 ns rise into the same load (about 3.0 ns for a full swing) and nearly
the same delay, 4.08 ns against 4.24 ns. Data pins change at most once a
period and keep the 16 mA pad. The pinout of 2.1 differs from 2.0's in this
pad cell and in the bond pads, which stand 3.06 um further out (see below).

Clocks by mode
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - func, capture, mbist
     - shift
   * - ``clk``
     - 8.333 ns
     - 40 ns
   * - ``cmd_clk``
     - 8.333 ns
     - 40 ns
   * - ``rsp_clk``
     - generated from ``clk``, 8.333 ns
     - 40 ns
   * - ``spi_clk`` (``spi_sclk``)
     - 40 ns
     - 40 ns

Every crossing and asynchronous port is bounded by one core period, 8.333 ns,
in every mode. The constraints of 2.1 are in ``constraints/grade_2_1``. Each
mode's rules live once in ``constraints/modes``, and a grade's file sets the
two periods and the crossing bound and then reads them, so 1.0 to 2.0 keep
their values and 2.1 differs in these three alone. Uncertainty (0.3 ns setup,
0.05 ns hold), the 5% OCV derates, the corners and the port budgets in ns are
2.0's.

Budgets at 8.333 ns
~~~~~~~~~~~~~~~~~~~

We timed the routed 2.0 layout at 8.333 ns before changing anything
(``make rev2_1-baseline``, the run record Baseline of the 120 MHz grade on
the 2.0 layout). The table gives each path class at the slow corner with OCV
and uncertainty.

.. list-table::
   :header-rows: 1

   * - path class
     - 2.0 layout at 8.333 ns
     - what takes the period
   * - response output (func, mbist)
     - -0.224 ns, 12 of 18 fail
     - 0.33 ns clock to output, a 0.81 ns hold delay cell, 4.63 ns in the
       16 mA pad, against a forwarded clock 2.2 ns ahead of the registers
   * - scan-out at a response pad (capture)
     - -0.990 ns, 16 of 17 fail
     - the same, plus 1.1 ns from a chain's last flop across the core
   * - table read
     - +0.299 ns
     - 7.75 ns clock to output (derated), memory clocked 0.54 ns early
   * - other logic
     - +0.342 ns
     - 24 cells from the scoreboard head to its retire compare
   * - context input
     - +0.591 ns
     - dispatcher pointer to A_MEN
   * - command capture
     - +0.830 ns
     - 4.5 ns input budget, the input pad and its wire
   * - table input
     - +0.984 ns
     - queue pointer to A_ADDR, which the memory clock lead shortens
   * - gather read (2P 512x32)
     - +1.287 ns
     - 7.04 ns clock to output
   * - crossings, asynchronous ports
     - +1.466 ns
     - one core period from a pin or launch flop
   * - hold, fast corner
     - +0.083 ns
     - SPI input, then +0.114 ns in logic, +0.156 ns at the command inputs

No register path fails, so 2.1 needs no logic change. Both failing classes
end at the response pads, and both are placement and clock-tree work.

Changes for 2.1
~~~~~~~~~~~~~~~

The RTL of 2.1 is 2.0's with two patches in ``rev2_1/``: ID 0x414D_5304 and
the 30 mA pad on ``rsp_clk``. The layout takes 2.0's settings and these over
them (``flow/settings_rev2_1.tcl``).

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - the core box of 2.0 given to the floorplan, 2,162.40 x 2,388.96 um
     - 2.1 keeps 2.0's die, notch and pads, so the box is not derived again
       from 2.1's cell area. Its starting utilization over the L comes to
       52.0%, against the 52% that 2.0 was sized for.
   * - the forwarded clock taps the tree 1.6 ns ahead of the response
       registers, against 2.5 ns on 2.0
     - The lead trades setup at the host at the slow corner against hold at
       the host at the fast corner, and 2.0's tap left 0.84 ns of hold. The
       same delay cells on the response outputs take from the same window,
       and repair adds them only where hold needs them.
   * - each scan chain ends at the flop of its clock nearest its scan-out pad
     - The capture path from the last flop to the scan-out multiplexer
       crossed the core. For chains 0 to 5 the flop found is the response
       register beside the pad.
   * - the tables clocked 1.3 ns early, the other memories 1.0 ns as before
     - More lead moves the table read's margin to the table inputs, which
       had 0.98 ns. Hold at the read-data flops at the fast corner had more
       than 2 ns.
   * - the kit's bond pads 3.06 um further out, each joined to its pad
       cell's pin by pin shapes on Metal2 to TopMetal2 across the gap
     - The kit recommends 11.2 um from a pad opening to the pad cells'
       Activ (``Pad.d1R``), and against their pad cells the openings stand
       8.14 um away (99 markers on 2.0). The bond pads stay the kit's own
       cell, which sign-off's DRC takes as the kit's, unlike 2.0's trial with
       a longer cell of our own. Their centres move from 105.00 to 101.94 um
       from the die's edge, and the openings keep 32.67 um to the seal ring's
       Activ against the 25 um that ``Pad.dR`` asks.

Latency stays at 15 core cycles, since no stage is added. The lead is given
on every clock pin of a memory, ``A_CLK`` and the BIST clock pins behind the
collars' clock gates alike, so that MBIST reads at 120 MHz see the same
timing. Note that the memories' Liberty times the read data from ``A_CLK``
alone, so sign-off times the MBIST reads as functional reads. The power at
the workload grows with the clock, and the static drop at 1.25 times that
power is measured by sign-off and by our IR check on the 2.1 layout.

The first 2.1 layout with these settings met 8.333 ns in every mode at all
three corners in sign-off's timing groups (setup +0.287 ns, hold +0.079 ns).
The figures of 2.1 that this document quotes elsewhere are those of its
sign-off run, in its run record.
