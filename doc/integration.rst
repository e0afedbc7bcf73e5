Amasya-SCP integration notes
============================

Amasya-SCP is a whole chip with 84 pads in one ring, and it sits on the board
beside a host FPGA. The host sends commands over a 32-bit source-synchronous
bus with its own clock, ``cmd_clk``, and receives responses over a 16-bit bus
that the chip sends with ``rsp_clk``, a forwarded copy of its core clock.
Tables and registers are reached over SPI. The notes below are for the board
and for the tester. Pad numbers are those of the Amasya-SCP pinout, where pad
1 is the northernmost pad of the west side and the count runs
counter-clockwise. The pins, registers and rules of the protocol are given in
the Amasya-SCP interface specification, and only what the board and the
tester must do with them is repeated here.

Supplies
--------

The core runs at 1.2 V and the pad ring at 3.3 V. The flow times the chip at
1.08 V and 125 C (slow) and at 1.32 V and -40 C (fast) for the core, with the
pad cells at 3.0 V and 3.6 V.

.. list-table::
   :header-rows: 1

   * - net
     - nominal
     - pads
     - feeds
   * - VDD
     - 1.2 V
     - 13 (west), 27, 33, 38, 42 (south), 78 (north)
     - core cells, memories, the core side of every pad cell
   * - VSS
     - 0 V
     - 12 (west), 28, 34, 39, 43 (south), 77 (north)
     - as VDD
   * - IOVDD
     - 3.3 V
     - 44 (south), 65 (east), 68, 70 (north)
     - pad drivers and receivers
   * - IOVSS
     - 0 V
     - 45 (south), 66 (east), 67, 69 (north)
     - as IOVDD

Each core supply pad is linked to its net's core ring, and current enters the
core grid at these twelve pads alone. We put no core supply pad on the sides
that face the north-east notch, because the grid cannot reach the core from
there. The I/O supply
pairs stand at both ends of the response pads (65 and 66 above them, 44 and
45 round the south-east corner) and on the north side. Every signal pad
drives and receives at the IOVDD level.

On the sustained eight-table workload the chip draws 144.0 mW at the typical
corner, of which 57.1 mW is in the memories, 53.2 mW in the pads driving 10 pF
each and 8.6 mW in the clock. The static drop on the grid is 5.11 mV on VDD
and 4.43 mV on VSS at that power (see Figures).

Power-up and reset
------------------

No order between the core and I/O supplies is specified. The chip's state
is defined only once ``rst_n`` has been low with both supplies up, so the
board holds ``rst_n`` low until then.

#. With ``rst_n`` low, hold ``test_mode``, ``scan_en`` and ``mbist_en`` low,
   ``spi_cs_n`` high and ``spi_sclk`` low.
#. Start ``clk`` and ``cmd_clk``. ``rst_n`` is asserted asynchronously but
   released through a synchronizer in each clock domain, so a domain leaves
   reset only on edges of its own clock. The ``cmd_clk`` side leaves last.
#. Raise ``rst_n`` while ``spi_cs_n`` is high, so that the first SPI frame
   after it is whole. The pin needs no timing against any clock.
#. Wait for ``cmd_ready`` to go high. Beats sampled while it is low because
   of a reset are discarded, and every beat from the ``cmd_clk`` edge at
   which it rises is taken.
#. Clear or load the tables (next section). A read of ID (0x00) returns
   0x414D_5301 on release 1.0, 0x414D_5302 on revision 1.1, 0x414D_5303 on
   revision 2.0 and 0x414D_5304 on revision 2.1, and confirms the SPI link.
   CONFIG (0x01) gives the number of tags, 64, or 128 on revisions 2.0 and
   2.1, and the host counts its tags modulo that number.
#. Send commands, with tags starting at 0.

Two register bits reset part of the chip for 16 core cycles: CONTROL bit 0
resets the core and CONTROL bit 1 the command port. What each keeps, and the
host's rules after a command-port reset, are given in the interface
specification (Resets and Tags).

Before the first command
------------------------

The table memories power up with random contents, and an entry that was never
written can hit. Before any command names a table, the host writes CONTROL
(0x02) with bit 3 set, which clears every entry of all sixteen tables to
priority 0, and an entry with priority 0 never hits. The clear takes 1,024
core cycles (10.24 us at 100 MHz), and STATUS (0x03) bit 2 is high meanwhile.
Commands that arrive during the clear are held and searched after it, but a
table write during the clear can be overwritten, so the host loads entries
only after STATUS bit 2 has fallen. The alternative is to write every bucket
of each table that commands will name. A core reset stops a clear, and
``rst_n`` keeps the table contents.

An entry is written with four SPI frames: TABLE_ADDR, TABLE_KEY, TABLE_HIGH,
then TABLE_CTRL with bit 0 set. With bit 2 also set, TABLE_ADDR steps to the
next bucket after each access, so after one TABLE_ADDR write a whole table
loads with three frames an entry (TABLE_KEY, TABLE_HIGH, TABLE_CTRL). For example, the clear is one write frame: ``spi_mosi`` gives 1, the
address 0000010 and then the data 0x0000_0008 over edges 1 to 40.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pad
     - rate
     - source
   * - ``clk``
     - 36, south
     - 100 MHz (120 MHz on revision 2.1), up to 25 MHz in scan shift
     - the board
   * - ``cmd_clk``
     - 14, west
     - 100 MHz (120 MHz on revision 2.1), up to 25 MHz in scan shift
     - forwarded by the host with the command bus, asynchronous to ``clk``
   * - ``spi_sclk``
     - 35, south
     - up to 25 MHz, idle low
     - the host's SPI master, mode 0
   * - ``rsp_clk``
     - 55, east
     - 100 MHz (120 MHz on revision 2.1)
     - output, ``clk`` forwarded with the response bus

``clk`` and ``cmd_clk`` each run at any frequency up to the rated one, in any
ratio, and ``spi_sclk`` runs at up to 25 MHz and at most a quarter of
``clk``'s frequency.

``cmd_clk`` and ``clk`` may come from separate oscillators. With the two at the
same frequency the command FIFO stays nearly empty and ``cmd_ready`` stays
high. If ``cmd_clk`` runs faster, for example by 100 ppm under sustained
traffic, the FIFO gains one beat every 10,000 cycles and ``cmd_ready`` falls
now and then.

Timing at the pins
------------------

The constraints time every input with a 1.0 ns transition and every output
into 10 pF. Delays are given at the chip's pins, so skew between a clock and
its data on the board comes out of the host's share.

.. list-table::
   :header-rows: 1

   * - pins
     - reference
     - requirement at the chip's pins
   * - ``cmd_valid``, ``cmd_first``, ``cmd_data[31:0]``
     - rising edge of ``cmd_clk``
     - the host launches on a rising edge, and the data settle at most
       4.5 ns after it and do not change before it. The chip samples at the
       next rising edge
   * - ``rsp_valid``, ``rsp_first``, ``rsp_data[15:0]``
     - rising edge of ``rsp_clk``
     - the chip launches on a rising edge, and the host samples on the next
       one. The chip meets an output delay of 4.0 ns (the host's setup time
       and board skew) and a hold of 0 ns, into 10 pF
   * - ``spi_cs_n``, ``spi_mosi``
     - rising edge of ``spi_sclk``
     - the data settle at most 16 ns after the edge that launches them
   * - ``spi_miso``
     - rising edge of ``spi_sclk``
     - launched on a rising edge and sampled by the host on the next, with
       an output delay of 16 ns
   * - ``cmd_ready``
     - none
     - an asynchronous level from one ``cmd_clk`` flop, at the pin within
       10 ns of that flop's clock (8.333 ns on revision 2.1). The host
       synchronizes it
   * - ``rst_n``
     - none
     - asynchronous, reaches its synchronizers within 10 ns (8.333 ns on
       revision 2.1)
   * - ``test_mode``, ``scan_en``, ``mbist_en``
     - none
     - static, low in functional use

``cmd_ready`` falls at the ``cmd_clk`` edge that writes the eighth beat into
the 16-beat command FIFO. Outside reset every beat is taken as long as the
host sends **at most 6 beats after it sees** ``cmd_ready`` **low at its pin**,
which must cover the latency of the host's own synchronizer. A beat that finds
the FIFO full is lost. The response bus has no flow control, so the host must
take a response beat in every cycle in which ``rsp_valid`` is high. After a
core reset the host discards a response beat 0 that is not followed by beat 1.

Memory self-test
----------------

In MBIST mode a March C- test runs on all nine memories at once at 100 MHz
(120 MHz on revision 2.1), and its result appears on two response pads and in a register.

#. With ``rst_n`` low, set ``mbist_en`` high and keep ``test_mode`` and
   ``scan_en`` low.
#. Run ``clk`` at 100 MHz (120 MHz on revision 2.1) and raise ``rst_n``.
#. ``rsp_data[0]`` (pad 46) rises when every memory is done, 10,250 core
   cycles after ``rst_n`` rises (102.5 us). ``rsp_data[1]`` (pad 47) is high
   if any memory failed, and is read once ``rsp_data[0]`` is high.
#. To find the failing memory, read MBIST_STATUS (0x0C) over SPI: bits 8:0 give
   fail and bits 24:16 done, one bit per memory.

.. list-table::
   :header-rows: 1

   * - bit
     - memory
   * - 0 to 3
     - tables of engines 0 to 3 (``u_table0`` to ``u_table3``)
   * - 4 to 7
     - gather banks of engines 0 to 3 (``u_gather0`` to ``u_gather3``)
   * - 8
     - context memory (``u_context``)

During the test ``rsp_valid``, ``rsp_first`` and ``rsp_data[15:2]`` are 0,
``cmd_ready`` stays low and no command is taken. The test runs once after
each rise of ``rst_n`` and leaves every memory holding zeros. Once every done
bit is set, the table registers write and read entries as in functional mode.
``mbist_en`` is static, so the return to functional mode is ``rst_n`` low,
``mbist_en`` low and ``rst_n`` high again. ``rst_n`` keeps the memory
contents, so the tables still hold the test's zeros, which never hit, unless
entries were written after the test.

Scan test
---------

Every flop of the logic is a scan flop, stitched into 8 chains. Each chain
runs on one clock, so no chain needs a lockup latch, and the chains share
their pins with the command and response buses.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - scan in
     - scan out
     - flops
   * - 0 to 5
     - ``clk`` (pad 36)
     - ``cmd_data[0]`` to ``cmd_data[5]`` (pads 26 to 21)
     - ``rsp_data[0]`` to ``rsp_data[5]`` (pads 46 to 51)
     - 765 or 766 each
   * - 6
     - ``cmd_clk`` (pad 14)
     - ``cmd_data[6]`` (pad 20)
     - ``rsp_data[6]`` (pad 52)
     - 585
   * - 7
     - ``spi_sclk`` (pad 35)
     - ``cmd_data[7]`` (pad 19)
     - ``rsp_data[7]`` (pad 53)
     - 120

The longest chain sets the shift length at 766 clocks, about 31 us at
25 MHz. The spare cells' flops are in no chain.

#. Hold ``test_mode`` high, ``mbist_en`` low and ``rst_n`` **high** for the
   whole test. In test mode every asynchronous reset follows ``rst_n``, so a
   low ``rst_n`` clears the chains.
#. Shift with ``scan_en`` high, at up to 25 MHz on each clock. ``scan_en``
   opens every clock gate, and the three clocks may shift together. A scan
   input settles within 16 ns of its clock's rising edge, and the tester
   strobes the scan outputs with 16 ns of output delay against the same
   clock.
#. Capture with ``scan_en`` low, pulsing one clock: one edge for a stuck-at
   pattern and two for a transition pattern, at the clock's functional rate.
#. Strobe the scan outputs only while shifting. The chain 6 output is timed
   at the shift rate alone.

The scan outputs pass a multiplexer on ``test_mode`` ahead of their pads, so
in functional mode the pads carry the response bits. The hand-off holds the
stuck-at and transition patterns of each revision as STIL files, with their
fault lists (doc/handoff.rst). Their tester cycles, the pins that each cycle
forces and strobes, and the fault classes are given in the scan document,
section Test program. Every pattern set is simulated from the pads on the
final netlist before it is handed off.

The north-east notch
--------------------

The core is an L. Its north-east corner, 30% of the core's width by 30% of its
height, is reserved for the next revision's bandgap reference and temperature
sensor. In die coordinates the notch runs from (1,683.84, 1,969.38) um to the
core's corner at (2,242.08, 2,649.78) um, 558.24 x 680.40 um. It holds no
rows, cells, memories, grid or routing, only the density fill of the final
GDS. A hard placement blockage covers it, and a routing blockage on Metal1 to
TopMetal2 reaches from it to just short of the pad rows.

We close the core ring around the notch as an L, with a VDD and a VSS strap
5 um inside its west and south edges, so that a block placed there in a later
revision finds both core supplies along those two edges. The pads that face
the notch are two I/O supply pairs (IOVDD and IOVSS at 68 and 67 on the north
side, 65 and 66 on the east) and I/O fillers. Because the grid cannot feed
the core from the notch, the floorplan's sizing estimate puts the worst static
drop in the east region under it.

Revision 1.1
------------

Revision 1.1 is a metal-only change of release 1.0 with the same pinout and
protocol. Software sees two differences, both in the registers:

.. list-table::
   :header-rows: 1

   * - register
     - release 1.0
     - revision 1.1
   * - ID (0x00)
     - 0x414D_5301
     - 0x414D_5302
   * - STATUS (0x03) bit 5
     - reads 0, writes ignored
     - lost: set when a command skips tags, cleared by writing 1 to it

We use the low byte of ID for the revision, so firmware reads ID once after
``rst_n`` and picks its way of watching for lost tags from it. On 1.1 it polls STATUS,
as it does for the drop and framing bits, and a set bit 5 says that tags have
been skipped, and so come back with status lost, since the bit was last
cleared. For example, firmware that reads STATUS as 0x0000_0020 writes
0x0000_0020 back to clear the bit, and may read LOST_COUNT (0x09) if it wants
the number. A skip in the same cycle as that write sets the bit again, so no
loss goes unseen. The bit is cleared by ``rst_n`` and kept through both soft
resets, like bits 0 and 1.

On 1.0 bit 5 never sets, so firmware for both revisions compares LOST_COUNT
with its last reading there instead. Firmware written for 1.0 runs on 1.1
unchanged, as long as it does not expect STATUS bit 5 to read 0: it never
cleared the bit, so bit 5 stays set from the first loss on.

Revision 2.0 (128 tags)
-----------------------

Revision 2.0 is the 128-tag part. It has the function of revision 1.1 with
twice the tags, the same 84 pads in the same order on each side, and the
same clocks, modes, timing at the pins and protocol. It is a new layout on a
larger die, so the board and the package need their own drawings, while
firmware only has to read the tag count. Everything in this document holds
for 2.0 unless this section says otherwise.

.. list-table::
   :header-rows: 1

   * - item
     - revision 1.1
     - revision 2.0
   * - ID (0x00)
     - 0x414D_5302
     - 0x414D_5303
   * - CONFIG (0x01)
     - 64
     - 128
   * - tags accepted in command beat 0
     - 0 to 63
     - 0 to 127
   * - tags in flight at most
     - 64
     - 128
   * - die with seal ring
     - 2,622.24 x 3,031.56 um
     - 2,922.72 x 3,152.52 um
   * - scan chains on ``clk``
     - 765 or 766 flops
     - 1,061 or 1,062 flops

Firmware reads ID once after ``rst_n``, as for 1.1, and then CONFIG, and
counts its tags modulo CONFIG's value. The skip window stays at 16 tags ahead
of the expected tag, and STATUS bit 5 and LOST_COUNT work as on 1.1. We ask
firmware never to assume 64. A host that wrapped at 64 on 2.0 would send tag
0 while the chip expects tag 64, so tag 0 lies 64 ahead, beyond the window,
and the chip drops it and every later command until the host resumes from
the expected tag in TAG_STATUS (0x04). A host may keep fewer than 128
commands in flight, but its tags still count modulo 128, and so do the tags
in responses (beat 0, bits 15:8).

Pad positions and pad numbers come from the Amasya-SCP pinout of revision
2.0, never from the release's pinout. Every pad sits at a new position,
because every side of the ring is longer. On the north side the command pads
stay in the west half of the die, and the core and I/O supply pads of that
side now stand east of them, so eight pads
change their number: ``cmd_data[31:26]`` move from pads 71 to 76 to pads 73
to 78, VSS 1 from pad 77 to 71 and VDD 1 from pad 78 to 72. The north-side
I/O supply pads keep 67 to 70, and every other pad keeps its number, so the
pad numbers given elsewhere in this document hold for 2.0, apart from the
north VDD and VSS pads in the section Supplies.

The bond pads are the kit's 70 x 70 um pads against the pad cells, as on
1.0, and the pinout gives their centres, 105 um from the die's edge. Each
opening is therefore 8.14 um from the pad cell's Activ, as on 1.0, and the
note on Pad.d1R in the section Known limits applies to 2.0 too. We have not
chosen a package. The cavity, the bond diagram and the lead frame of a
package drawn for 1.0 do not fit 2.0, whose die is 300.48 um wider and
120.96 um taller. The bound of 3.8 nH on each I/O supply bond
(the plan, section Switching outputs) holds for 2.0 as well, since the
response pads and their I/O supply pairs are the same.

The north-east notch of 2.0 runs from (1,894.08, 2,056.32) um to (2,542.56,
2,770.74) um in die coordinates, 648.48 x 714.42 um, and holds fill alone as
on 1.0. The scan test takes 1,062 shift clocks for a pattern load, 42.5 us at
25 MHz, and the chains keep the pins of the table in the section Scan test.
MBIST takes 10,250 core cycles as on 1.0.

The power, the static drop and the timing of 2.0 are those of its own
sign-off run in release 2.2 (commit c987da5): 164.9 mW at the sustained
workload of 128 tags, 5.98 mV of static drop at that power (7.48 mV at 1.25
times), setup +1.764 ns in functional mode and +0.890 ns in capture at the
slow corner, and hold +0.083 ns at the fast corner. The figures in the
section Figures below are those of revision 1.0 and are not to be taken for
2.0.

Revision 2.1 (120 MHz grade)
----------------------------

Revision 2.1 is the 120 MHz grade of revision 2.0. It fits a board and a
package made for 2.0: the same die, the same 84 pads at the same positions,
the same supplies and notch. Everything in this document and in the section
Revision 2.0 holds for 2.1 unless this section says otherwise.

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
     - up to 120 MHz (8.333 ns)
   * - ``rsp_clk``
     - 100 MHz, 16 mA output pad
     - up to 120 MHz, 30 mA output pad
   * - eight-table commands, sustained
     - 50 million a second
     - 60 million a second
   * - ``cmd_ready`` and ``rst_n`` bounds
     - 10 ns
     - 8.333 ns
   * - MBIST, 10,250 core cycles
     - 102.5 us at 100 MHz
     - 85.4 us at 120 MHz

The budgets at the pins are the same in ns: command beats settle at most
4.5 ns after ``cmd_clk`` rises, and the response bus meets an output delay of
4.0 ns and a hold of 0 ns against ``rsp_clk`` into 10 pF. At 120 MHz the host
therefore has 4.33 ns from a response beat's settling to the next ``rsp_clk``
edge, against 6.0 ns at 100 MHz, and its setup time and board skew must fit
in the 4.0 ns. SPI and scan shift stay at 25 MHz.

``rsp_clk`` leaves through the kit's 30 mA output pad of the same footprint,
because it toggles twice a period. Its 10-90% rise into 10 pF is about
2.44 ns at the slow corner, where the 16 mA pad of the data pins takes
3.75 ns, which at 120 MHz would not reach its high level within the half
period. The pad's power comes from the same I/O supply pairs. Its drive
current and edge rate are the only electrical difference at the pins, and
the board's clock trace should be terminated for that edge. The timing at
the pins is taken at the pads' 50% points, so a host whose input threshold
lies elsewhere must allow for the different edge rates of ``rsp_clk`` and
the data pins within its 4.0 ns.

Firmware reads ID after ``rst_n`` and may raise ``clk`` and ``cmd_clk`` to
120 MHz only when the low byte is 04. A 2.1 part on a 2.0 board at 100 MHz
behaves as 2.0 with another ID. Only 8.333 ns is signed off, and a longer
period adds setup margin alone, since no hold check depends on the period.
The pinout of revision 2.1 lists the pads. It differs from 2.0's in the
``rsp_clk`` pad's cell and in the bond pads: each stands 3.06 um further out,
its centre 101.94 um from the die's edge against 105.00 um, so that its
opening keeps the kit's recommended 11.2 um from the pad cells' Activ
(``Pad.d1R``). A bond diagram drawn for 2.0 takes the new centres with the
same wire order, and the note on Pad.d1R in the section Known limits does not
apply to 2.1.

Known limits
------------

The design is not signed off: the sign-off command's verdict on the final GDS
is SIGNOFF OPEN, with one item open.

* Sign-off's routing item ``top_layer`` counts the 64 signal pad nets as nets
  above Metal5. Each of them has its port on its bond pad's TopMetal2, where
  the bond wire lands, and none carries a wire above Metal5. The item stays on
  the pending list, and the floorplan check's routing-layer item, which finds
  no signal wire outside Metal1 to Metal5, stands in for it.
* Sign-off's mutation check counts 2 of its 30 mutants as not caught. Both
  are proved equivalent to the RTL by the model checks of ``make
  mutant-proofs``, as are the survivors of a second draw.
* The kit's own LVS, run for information, does not match on the final GDS,
  for differences between the kit's own cell views and layouts (the pads'
  substrate taps and two memory subcells). Sign-off's LVS passes.
* The kit's full DRC with its extra rules, last run on the 1.0 layout before
  release 2.2 (whose pad ring the present layout keeps), found 6,821
  markers, all in the kit's memory and bond pad cells or on recommended rules
  where the bond pads abut the pad cells. Sign-off's deck finds none. One of these rules
  (Pad.d1R) asks 11.2 um from a pad opening to Activ, and the pad cells' own
  Activ lies 8.14 um from it. For wire bonding this is a recommendation, and
  the assembly house should confirm it.
* The scan test patterns take every macro output as unknown, so the logic
  seen only at the macros' inputs is not tested by scan. MBIST tests the
  macros themselves.

Figures
-------

The figures below are those of revision 1.0 in the runs of release 2.2
(commit c987da5, ``make signoff-1.0 THREADS=8``), as its run record (Release
2.2) gives them.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - verdict
     - SIGNOFF OPEN, 28 groups passed, routing open
   * - setup, slow corner with OCV
     - +1.793 ns func and mbist, +1.073 ns capture, +3.887 ns shift
   * - hold, fast corner
     - +0.131 ns func, capture and mbist, +0.067 ns shift
   * - clocks
     - clock slew 64.9 ps, port skew at most 0.057 ns
   * - rate and latency
     - one response every 2.00 cycles, 15 cycles worst latency
   * - size
     - die 2,622.24 x 3,031.56 um, 31,277 placed cells
   * - power, typical corner, workload
     - 144.0 mW
   * - static drop at the workload's power
     - 5.11 mV on VDD, 4.43 mV on VSS
   * - static drop at 1.25 times that power
     - 6.39 mV on VDD, 5.54 mV on VSS (limit 24 mV)
   * - DRC, LVS, antennas
     - 0 markers, LVS clean, 0 antenna nets
   * - scan shift on the final netlist
     - 8 of 8 chains, 830 edges at 40 ns
   * - reset from X on the final netlist
     - 0 unknown control outputs in 400 core cycles after ``rst_n`` rose
   * - spare cells
     - 540 in 54 sets, 1.73% of the instances, farthest core point 245.5 um
   * - decap
     - 5.00% of the cell area over the core, at least 4% in every region
   * - coverage
     - 612 of 612 lines, 236 of 236 branches (the SPI interface's test_mode
       arm left out)
   * - mutants
     - 28 of 30 caught, 20 of 20 control
