Amasya-SCP design review
========================

The plan was reviewed twice against the statement of work. The first review
(R1 to R12) worked concrete cases through the plan before any design work, and
the plan was fixed as stated. The second (S1 to S6) came from reading the plan
and the requirements again, with nothing run. The model check of the tag ring
(doc/tag_ring.rst) found three more (M1 to M3). Revision 1.1 and its ECO plan
were reviewed the same way on the first ECO layout (E1 to E9). The production
test program (the scan document, section Test program) was reviewed from the
requirements and that section alone, before the ATPG ran (T1 to T8). Each row
names the test or run that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - critical
     - Mask 0x1111 puts tables 0, 4, 8 and 12 on engine 0 in slots 0 to 3. A
       merge that read slots 0 and 1 lost a hit in table 8 or 12, and a slot
       left from an earlier use of the tag could win. Reading all four slots
       gave beat 0 at cycle 18.
     - Each engine keeps a running best over one command's lookups and writes
       it at every lookup; the merge reads slot expected minus 1 of each bank
       with a non-zero expected count. Four tables on one engine give cycle 15.
     - bench runs ``test=latency`` (mask 0x1111, hit only in table 12) and
       ``test=search`` (tag reuse with a smaller mask as soon as beat 0 appears);
       scoreboard pipeline model
   * - R2
     - major
     - After reset every tag has expected = done = 0, so the head saw tag 0
       complete and sent responses nobody asked for. The same gap lay between
       the parser's accept and the dispatcher's count write.
     - A pending bit per tag, written with the expected counts and cleared at
       retire; complete means pending and every count equal.
     - bench run ``test=pin_reset`` (1,500 idle cycles on random SRAMs with no
       output); scoreboard pipeline model
   * - R3
     - major
     - With uneven masks engines 0 and 2 fall out of step. If each read its
       key from the single-port context memory, that memory needed three
       accesses every two cycles, and the rate fell to one command in three
       cycles.
     - Each queue entry carries the 40-bit key; the context memory sees the
       parser's write and a dispatcher read only when a command waits.
     - bench run ``test=workload`` with the uneven mask pairs mixed in
   * - R4
     - major
     - With an 8-beat FIFO, about 5 beats in free flow plus about 5 more after
       ``cmd_ready`` falls left no threshold that both kept the rate and
       avoided overflow.
     - 16-beat FIFO; ``cmd_ready`` from one ``cmd_clk`` flop, low in any reset
       and at 8 or more beats; the interface states the 6 beats the host may
       still send.
     - bench runs ``test=command_reset``, ``test=core_reset`` and
       ``test=fast_cmd`` (``cmd_clk`` 5% fast, six beats after each fall)
   * - R5
     - minor
     - At 128 tags the 2P_512x32 read is 6.6 ns, not 5.3, and macro area is
       1.75 mm2.
     - 128-tag figures stated; gather read data registered at the bank pins.
     - slow-corner timing at the chosen ``TAGS``
   * - R6
     - major
     - A command-port reset discards tags in the FIFO; every later tag is then
       out of sequence and dropped, and the chip stops until a core reset.
     - A tag up to 8 ahead of the expected tag (16 since M1) is accepted and
       the skipped tags retire as lost; other tags are dropped, counted and flagged, and
       the expected tag is readable over SPI.
     - bench runs ``test=tags`` (skips of 1 to 16, drops beyond, in-flight
       limit) and ``test=command_reset``; tag ring model
   * - R7
     - major
     - The core soft reset cleared the FIFO's read pointer but not its write
       pointer, so old beats were read again and tags answered twice.
     - The core reset includes the command-port reset; both halves reset
       together, the write side is released last and ``cmd_ready`` stays low.
     - bench run ``test=core_reset``, with a command in the first cycle that
       ``cmd_ready`` is high
   * - R8
     - major
     - After ``rst_n`` the SPI domain's reset synchronizer released only on the
       second ``spi_sclk`` edge, so the first frame lost two bits.
     - The SPI frame logic is reset by ``spi_cs_n`` high or ``rst_n`` low; the
       toggles and held data are on ``rst_n`` alone.
     - bench run ``test=spi``: a write in the first frame after ``rst_n``,
       aborted, long and extra-edge frames
   * - R9
     - critical
     - Below the notch line the east side has 19 pad slots at a 2.1 mm square
       core, and the plan put 19 response pads and a core supply pair there.
     - Exactly the 19 response pads face the core on the east, with an I/O
       supply pair at each end; core supply pads move south, west and
       north-west. A side short of slots makes the core taller at 52%.
     - pad-side check in the floorplan check script
   * - R10
     - critical
     - ``spi_miso`` launched on the falling edge must reach the pin 4 ns later
       for a 16 ns output delay; pad and path take about 5.5 ns at the slow
       corner.
     - ``spi_miso`` is launched on the rising edge for the host's next rising
       edge, a 24 ns window.
     - SPI port timing in sign-off at every corner; bench run ``test=spi``
       read-back
   * - R11
     - major
     - Two rows of tables and their channel need 1,648 um plus the channel,
       above the 1,471 um below the notch line.
     - A west-centre column of four flat tables in two facing pairs, reaching
       into the north arm west of the notch.
     - floorplan script and placement run
   * - R12
     - major
     - Turned 90 degrees, the tables' Metal4 supply stripes run parallel to
       Metal5, so Metal5 straps could not pick them up.
     - Every macro stays flat; horizontal Metal5 straps cross the vertical
       Metal4 stripes, the VDD! stripes next to the pin edge included.
     - macro orientation in the floorplan check script; grid and IR runs
   * - S1
     - major
     - The parser holds beat 0 of tag 20 when a command-port reset clears the
       FIFO. After the reset the host's next beat 1 completes tag 20 with
       another command's key bits 31:0, and tag 20 gets a result for a key
       nobody sent.
     - The command-port reset also clears the parser's held beat 0 and keeps
       the expected tag; a beat 1 without its beat 0 is a framing error, and
       tag 20 comes back lost once a later tag is accepted.
     - bench run ``test=command_reset`` (a reset between beat 0 and beat 1
       comes back lost); tag ring model, seeded fault
   * - S2
     - major
     - Nothing said how many beats the host may send after ``cmd_ready``
       falls. With ``cmd_clk`` 100 ppm fast under sustained traffic the FIFO
       fills, and either beats are lost or the host repeats accepted ones.
     - The interface states that 6 beats after the fall at the pin are all
       accepted outside reset, and ``cmd_ready`` falls with 8 places left.
     - bench run ``test=fast_cmd`` (47 falls of ``cmd_ready``, 1,980 commands,
       none lost)
   * - S3
     - major
     - The plan said an unloaded bucket never hits, but SRAMs power up random;
       a key that reaches an unwritten bucket can hit its random contents.
     - The interface requires the host to clear the tables (CONTROL bit 3,
       1,024 cycles) or write every bucket before use.
     - every bench run clears the tables first; ``test=pin_reset`` runs on
       random SRAM contents; sign-off's gate-level runs start from random
       states
   * - S4
     - major
     - With the dispatcher behind, a command-port reset removes tags 20 to 22
       and tag 23 is accepted. The dispatcher reads the old context of tag
       20 and searches it, and the host gets a hit for the wrong packet.
     - A status per tag (normal, error, lost) in flops, set for all skipped
       tags in the cycle that accepts the later tag; the dispatcher and merge
       never use a lost tag's context word.
     - bench run ``test=command_reset`` (mid-traffic resets with masks
       0x1111 backing up engine 0); tag ring model, seeded fault
   * - S5
     - major
     - Between T1's and T2's pinless edges, and below T0, core points lie more
       than 250 um from any cell, so no spare set can reach them.
     - Powered placement rows outside the halos between T1 and T2 and below
       T0, with spare sets along them, counted in the column height.
     - spare rows in the floorplan; scripts/spare_check.py on the routed
       layout (farthest point 245.5 um)
   * - S6
     - major
     - The plan offered three spare latency cycles from the two-table case;
       with two transport registers mask 0x1111 takes 17 cycles, and a
       latency run with an ordinary mask would not show it.
     - One transport cycle at most on the whole path; the latency run measures
       mask 0x1111 and an eight-table mask and reports the larger.
     - bench run ``test=latency`` (15 cycles for 0x1111, 13 for eight
       tables)
   * - M1
     - major
     - A command-port reset with a beat 0 held in the parser and the FIFO
       full removes more commands than the FIFO holds: the held command, the
       FIFO's 16 beats, the input register, the beats the host may still send
       and an orphaned beat 1, up to 13 commands. With a window of 8 the host's
       next tag was dropped and the ring stalled, as with R6.
     - The skip window is 16.
     - tag ring model (a port larger than twice the window fails); bench run
       ``test=fast_cmd`` (command-port resets with the FIFO near full)
   * - M2
     - major
     - Two command-port resets with no accept between them add their losses
       and can pass any fixed window.
     - The host requests a second command-port reset only after a command
       sent after the first has been answered (interface, Tags).
     - tag ring model
   * - M3
     - minor
     - A host that goes quiet after a command-port reset never receives the
       lost responses of the removed commands, since lost status is given only
       when a later tag is accepted.
     - The host sends at least one more command after a command-port reset
       (interface, Tags).
     - tag ring model (liveness)
   * - E1
     - major
     - The first 1.1 layout adds a load to three nets that already drive
       eight, the library's fanout limit: ``rebuffer1707`` and
       ``rebuffer1713`` (terms of the read data bits) and the reset buffer
       ``rebuffer4127`` (RESET_B of the new flop). Sign-off's fanout items
       fail in every mode and corner.
     - The ECO script gives a net a new load only while it has room, and
       chooses among the nets of equal function.
     - ``signoff run signoff/amasya_1_1.toml --only electrical`` (37 of 37);
       runs/eco_1_1.rst
   * - E2
     - major
     - The interface specification gives ID 0x414D_5301 and STATUS bits 0 to
       4 alone, so nothing states when bit 5 sets, how it clears, what wins
       when a skip meets its clear, or what resets it.
     - ID and STATUS rows for both revisions, the rules of bit 5 and the
       meeting of a skip and a clear in the interface specification.
     - bench runs of 1.1 that check bit 5 (runs/revision_1_1_bench.rst)
   * - E3
     - major
     - With the 1.0 bench the 1.1 RTL fails ``test=spi`` on the ID read, and
       the other runs mask STATUS to bits 4:0, so setting, clearing, the
       same-cycle case, the resets and the soft resets of ``lost`` go
       untested.
     - Reference model, cases and bench take the revision; the 1.1 cases
       check bit 5 in each of those cases.
     - 1.1 bench, coverage and mutants (12 of 12 runs, 616 lines, 237
       branches, 28 of 30); CI step ``eco-bench``
   * - E4
     - major
     - On the first 1.1 layout the floorplan check fails on a spare flop in
       chain 2, and the spare check counts 21 rewired cells as spares with
       pins not tied off.
     - Both checks tell a taken spare from a free one by its connections; the
       floorplan check wants a taken flop in exactly one chain, and the spare
       check measures share and reach on the free cells.
     - ``make eco-own-checks`` (floorplan 91 of 91, spares pass) and
       ``eco-own-checks-bad``
   * - E5
     - minor
     - The new flop joins chain 2 (766 flops), so the longest chain and the
       shift grow to 767 cycles, while chains 1 and 4 hold 765.
     - The flop joins a chain shorter than the longest: chain 1, 766 flops.
     - floorplan check (chains within two flops); scan shift simulation, 8 of
       8 chains
   * - E6
     - minor
     - The patch cells were placed one by one on the nearest free cell to
       what was placed before, so one term ran from ``spare_50`` to
       ``spare_05`` and back, 480 um of wire on ``eco_patch_07_``.
     - Each cell is chosen for the least wire to everything it joins, and
       chosen again until none moves.
     - runs/eco_1_1.rst (routed wire per version)
   * - E7
     - minor
     - Around the register block the free spares thin out: within 250 um of
       its centre one NAND2, one NOR2, one inverter and no A21OI remain, and
       three A21OI serve as NOR2. The next layout then missed the 250 um reach
       by up to 136 um.
     - A cell is taken only where every master keeps its 250 um reach, and a
       stand-in master counts 80 um farther.
     - ``make eco-spare-check`` (519 free, 1.63%, 245.5 um for every master)
   * - E8
     - minor
     - The pending row of the ``top_layer`` item names ``amasya`` only, so a
       whole 1.1 run ends FAIL instead of OPEN on that item.
     - A ``tool:`` row for ``amasya_1_1`` with the same reason.
     - whole 1.1 sign-off (routing OPEN)
   * - E9
     - minor
     - A shift hold figure of the first layout was read from a folder that a
       later ECO run had overwritten, so it did not belong to the layout it
       named.
     - Records name the commit and the sign-off run that made each figure,
       and the final figures come from the release run.
     - runs/eco_1_1.rst, runs/release_1_1.rst
   * - T1
     - major
     - A slow-to-rise fault at a site that the load sets to 0 and the launch
       edge drives to 1 was written as a stuck-at fault at the final value
       (1) in the second frame. The good value is also 1, so no transition
       would be targeted.
     - The load sets the initial value, and the fault is a stuck-at fault at
       the initial value in the second frame.
     - transition cases of the ATPG's test netlist ``gated``
       (``make test-atpg``); transition sets of both revisions simulated from
       the pads (runs/release_1_2.rst)
   * - T2
     - major
     - ``RESET_B`` stuck at 1 met DT (reset pattern), TI (``rst_n`` held in
       capture) and RE at once, so test coverage counted it in the numerator
       and took it out of the denominator. Faults behind a macro or a held pin
       also met the RE definition, and a testable fault that no pattern
       detects had no class.
     - Exclusive classes in a fixed order, TI only for tie cells and for
       ``test_mode`` and ``mbist_en``, RE with the held pins and macro outputs
       free, and a class ND for faults left undetected.
     - the ATPG's test netlists (``make test-atpg``); class counts in
       runs/release_1_2.rst
   * - T3
     - minor
     - ``spi_sclk`` runs at 40 ns in every mode, so a transition pair 10 ns
       apart would fail good parts on SPI paths longer than 10 ns.
     - The capture cycle takes its clock's period: 40 ns for ``spi_sclk``.
     - STIL capture tables; ``spi_sclk`` transition patterns simulated
       (runs/release_1_2.rst)
   * - T4
     - minor
     - The reset pattern's load and cycles were not given. A 0 loaded into a
       flop hides its ``RESET_B`` stuck at 1.
     - The reset pattern loads all ones and uses a reset cycle of its own.
     - reset pattern in both pattern sets; planted faults on ``RESET_B``
   * - T5
     - minor
     - ``rsp_clk`` was strobed but not among the pattern's outputs, and the tap
       flop on the ``rsp_clk`` leaf net was counted as a free spare although
       its clock pin is connected.
     - ``rsp_clk`` is strobed at fixed values in every shift and pre cycle,
       and the tap flop is in the fault list.
     - pattern simulation from the STIL files (runs/release_1_2.rst)
   * - T6
     - minor
     - The scan-out multiplexers' select was not named, and the two tables
       disagreed on when ``rsp_data[7:0]`` are strobed before capture.
     - The select is ``test_mode``, and the outputs are strobed before
       capture in stuck-at patterns only.
     - scan document, section Test program
   * - T7
     - minor
     - The section gave no clock for each chain, so a chain could seem to pass
       a bit between domains at a shift edge.
     - The section points to the chain table: each chain runs on one clock.
     - floorplan check (one clock per chain)
   * - T8
     - minor
     - The capture of the last pattern was never unloaded, and a flipped
       expected bit that is masked would leave the simulation passing.
     - A last unload follows each set, and the flipped bit is a strobed one.
     - ``make pattern-sim-bad-1.0`` and ``pattern-sim-bad-1.1``
       (runs/release_1_2.rst)

Revision 2.0 was reviewed the same way (D1 to D18), by one reviewer who had
only the requirements and the plan's section Revision 2.0 (128 tags), with
figures looked up in the kit's views: the memories' LEF sizes and slow
Liberty, the scan flop's setup and area, the site, the sheet resistance of
TopMetal1 and TopMetal2, the pad and corner cells and the pad rules. The
review recomputed the fit of the L, the gather read budget, the pad pitch of
every segment, the pad sides, the supply paths to the east strip, the spare
reach, the scan shift and the tag wrap, and worked the resets with 128 tags in
flight. Sign-off, the IR check and the kit's decks had not run on a 2.0
layout when the plan was fixed, so the rows that name them are settled by the
release run of 2.0.

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - D1
     - none
     - No failing case. The core of 2,162.40 x 2,388.96 um (5,165,887 um2)
       less the notch of 648.48 x 714.42 um (463,287 um2) leaves an L of
       4,702,600 um2, and (692,618 + 1,751,566) / 4,702,600 = 51.98%. The
       memory areas agree with the LEF, no macro reaches the notch and G3's
       halo ends 4.83 um under it. The east strip has about 0.67 mm2 of rows
       for about 3,030 scoreboard flops (about 193,000 um2).
     - The plan holds.
     - floorplan check on the 2.0 layout (utilization over the L); sign-off's
       placement group
   * - D2
     - minor
     - The plan gave 51.9% after placement, under the 51.98% estimate,
       although placement adds decap (about 27,700 um2, 0.59 points), 688
       spare cells, ties and repair buffers, about 52.7% in all. Where the 4%
       decap lies, and whether every region has it, was not said.
     - Utilization is the specification's (cells after scan replacement,
       before buffering, tree and fill, decap counted as fill), so the placed
       figure is taken before decap. The plan says so and gives decap per
       region: 5.0% in every region and 5.00% over the core in the trial
       layout run.
     - ``make tags128-decap-check``, an own check of the 2.0 sign-off
   * - D3
     - minor
     - The notch is 29.99% x 29.90% of the core. At 30% x 30% it would be
       648.72 x 716.69 um, so it is 0.24 um narrow and 2.27 um short, and the
       strip from 1,672.27 to 1,674.54 um lies outside it. The review
       proposed the notch line at row 442 (1,670.76 um) and a core one site
       wider, for 30.00% x 30.06%.
     - Kept. The notch's edges lie on the site and row grids, rounded into
       the notch as in 1.0, and 29.99% x 29.90% is within the floorplan
       check's 0.5 points. The rows stop 14.4 um short of the notch, since
       routing cells along its edge have no tracks, so the strip holds no
       cells.
     - floorplan check (notch size)
   * - D4
     - minor
     - The 2P_512x32 clock to output is 6.603 ns rise and 6.490 ns fall, 6.933
       ns with the 5% derate, and the flop's setup 0.332 ns, which leaves
       10 - 0.3 - 6.933 - 0.332 = 2.435 ns for wire and skew. The table read
       (1.67 ns), the 256x32 read (3.80 ns) and the context read (3.91 ns)
       agree. The early derate on the read flop's clock path, about 0.1 ns,
       was not itemized.
     - The budget holds. The plan adds that the clock path's derate is part
       of the skew share.
     - sign-off's slack group on 2.0 (gather read paths)
   * - D5
     - minor
     - West side 2,512.52 um for 26 pads (gap 14.91 um), north west of the
       notch 1,574.08 um for 16 (14.36 um), east below the notch line
       1,736.32 um for 19 (10.82 um, pitch 90.82 um), south 2,282.72 um for
       19 (32.14 um), 84 pads. Bond pads 20.8 um apart (``Pad.bR`` 8.4 um) and
       30.5 um from the seal ring (``Pad.dR`` 25 um) pass. But the east
       segment facing the notch ended at 2,306.32 um on a side that runs to
       2,832.52 um, no minimum gap was stated, and the I/O supply pairs at
       both ends of the response group were not shown.
     - The floorplan document (section Pad ring of 2.0) gives the gap rule
       (equal gaps in a segment, 10 um more beside a supply pad, the
       floorplan stage's ``place_pad_group`` stopping when a segment does not
       fit) and the whole east side: the response group below the notch
       line, its I/O supply pair above it, and filler to the corner.
     - pinout check of 2.0
   * - D6
     - major
     - The specification puts the command pads on the west half of the north
       side. With the die's middle at 1,461.36 um and 16 pads spread up to
       the notch, ``cmd_data[29]`` straddled the middle and
       ``cmd_data[31:30]`` lay east of it. The west half of the north side,
       1,141 um, takes at most 14 abutted pads, not 16.
     - Fixed in the layout. ``cmd_data[31:20]`` keep to the west half (333
       to 1,367 um, pitch 94 um), and the row's VDD and VSS pair and I/O
       supply pair stand between the middle and the notch (1,477 to
       1,797 um), in the routed DEF of the run with the moved row. The ring
       plan of 2.0 gives the new row. Releases 1.0 and 1.1 keep their ring,
       where ``cmd_data[29]`` also reaches across the middle and
       ``cmd_data[31:30]`` lie east of it, and this is listed as a difference
       that stays in the released parts.
     - pinout check of 2.0 against the ring plan of 2.0 (passes on the
       moved ring). The floorplan check's pad-side item holds the command
       pads west of the notch only, not of the die's middle.
   * - D7
     - critical
     - No core VDD or VSS pad faces the east side or the notch. The worst
       point is the top of the east strip under the notch line, about
       (2,160, 1,670) um in the core, some 2,110 um of ring from VDD 5 and
       VSS 5, 2,360 um from VDD 1 and VSS 1 round the notch and 2,650 um from
       VDD 0 and VSS 0. The strip is 442 um wide (124 um at 64 tags) and
       holds about 87% of the 3,485 scoreboard flops, and its straps end at
       the notch line. A 10 um TopMetal2 strap 1,736 um long is 2.5 ohm, so
       24 mV allows about 10 mA lumped, or 19 mA spread, per strap. The plan
       gave no IR figure for 2.0.
     - The north VDD and VSS pads now stand between the die's middle and the
       notch (D6), and the strip under the notch is fed from the ring's south
       side through the TopMetal straps. The drop is measured on the 2.0
       layout. Figures in the release 2.0 record.
     - sign-off's ir group at the workload's power; the IR check at 1.25
       times that power on the 2.0 layout
   * - D8
     - major
     - The 250 um reach holds (farthest point 242.3 um), and 86 x 8 = 688
       cells are 1.59% of about 43,300 instances. The denser rule does not:
       172 of about 420 points of the 20 um grid over the register block's
       box of 390 x 401 um lie beyond 125 um of any place that a set can
       take, so "gets sets within 125 um" was false. Whether the notch is
       core for the 250 um rule, and what the 1.5% counts, was not said.
     - The rule is restated: every point of the box that a set can reach
       (rows, not macros or halos) has a set within 125 um. In the trial
       layout run the 172 points lie under macros or their halos, and all
       the others are within 125 um. The notch is not core for the 250 um
       rule, and the 1.5% counts spare cells against the logic instances
       (standard cells other than fill, decap and antenna diodes).
     - ``make tags128-spare-check``; the spares stage's report (points of
       the box beyond 125 um of any place)
   * - D9
     - minor
     - 7,073 - 585 - 120 = 6,368 flops of ``clk`` in chains of 4 x 1,061 and
       2 x 1,062, so a load takes 1,062 x 40 ns = 42.48 us and a pattern
       about 1,063 cycles, 42.5 us (766 cycles and 30.64 us at 64 tags).
       Whether the spare flops are stitched, the pattern count and the test
       time were not given, and the shift hold of +0.025 ns is the flow's
       figure, not sign-off's.
     - The plan says that the free spare flops are not stitched (the
       floorplan check lists them apart), gives the shift time per pattern
       (1,062 cycles at 40 ns, 42.5 us) and leaves the pattern count and
       tester time to the ATPG record of 2.0. Shift hold is judged by
       sign-off with OCV.
     - scan shift check; sign-off's slack group (shift mode)
   * - D10
     - major
     - Across the wrap the window works only if ``d = (tag - E) mod 128`` is
       taken after the check for tags of 128 and above (``E`` = 120 and tag 8
       give ``d`` = 16). The plan stated neither the modular compare nor the
       order of the checks, nor what a skip into tags still in flight does
       (``E`` = 120, ``F`` = 127, tag 8 would overwrite tag 8 in flight), nor
       the field widths for ``TAGS`` = 128 and ``F`` = 128.
     - The rule is the interface specification's: a tag of ``TAGS`` or more
       is dropped first, and a tag at ``d = (tag - E) mod TAGS``,
       1 <= ``d`` <= 16, is accepted only if ``F + d + 1 <= TAGS``, so the
       case with ``F`` = 127 is dropped. The plan states it with the example
       ``E`` = 120, tag 8, ``d`` = 16, and gives the field widths (CONFIG 8:0
       holds 128, TAG_STATUS has ``F`` in 23:16).
     - bench run ``test=tags`` at revision 2.0 (a 16-tag skip across the wrap
       that fills the ring to 128 in flight); reference model
   * - D11
     - major
     - The plan said only that the resets are 1.1's. With 128 tags in flight
       a core reset clears ``E``, the head, ``F`` and the scoreboard but not
       the gather and context memories. If the command FIFO kept its beats,
       queued commands would reach ``E`` = 0 as skips, and a two-beat
       response could be cut after beat 0. A command-port reset alone keeps
       up to 128 in flight and loses a half-received command, and after
       ``rst_n`` the tables' state was not given.
     - The interface specification's reset table (what each reset clears and
       keeps, ``cmd_ready``, the host's steps) holds for 2.0 unchanged, and
       the plan points to it. The core reset includes a command-port reset,
       which empties both halves of the FIFO, and after ``rst_n`` the tables
       must be cleared or loaded.
     - bench runs ``test=pin_reset``, ``test=core_reset`` and
       ``test=command_reset`` at revision 2.0, each in mid-traffic with an
       access in the first cycle after it
   * - D12
     - minor
     - The func setup slack at the slow corner was given as +2.20 ns in one
       place and +2.113 ns in another.
     - Each figure names its path: +2.20 ns is the worst path of the ``clk``
       group, and +2.113 ns the worst in func and mbist mode, on a response
       output against ``rsp_clk``.
     - sign-off's slack group on 2.0
   * - D13
     - minor
     - A sentence on the response outputs' delay cells read as cut off
       ("... back to its register in").
     - The sentence is written again so that it reads whole.
     - plan, section Layout of 2.0
   * - D14
     - minor
     - The text gave merge channels of 60 um around 464.96 and 1,379.72 um
       where the table has 63.73 um around 463.32 and 1,378.08 um, and
       engine channels of 140 um that are 143.60 um. A 63.73 um channel is
       narrower than two 40 um halos, so the pin edges must have smaller
       halos, which was not said.
     - The channel figures come from the table, and the plan says that halos
       are 40 um on pinless edges and 5 um on pin edges (53.73 um of rows in
       a merge channel).
     - floorplan check (no cell within 40 um of a pinless edge, merge
       channels level with the engine channels)
   * - D15
     - major
     - The plan said that the 64-tag ring misses the kit's 11.2 um
       (``Pad.d1R``) by 3.06 um while 1.0 and 1.1 stay unchanged, which
       conflicts with clean DRC without waivers.
     - 1.0 and 1.1 stay as released. Sign-off's DRC of 1.0 and 1.1 passes,
       since it does not count the markers where a kit bond pad meets its
       pad cell. The kit's own deck finds 136 ``Pad.d1R`` markers on each, as
       the records of the kit's decks on 1.0 and 1.1 show. Revision 2.0 keeps
       the kit's bond pads too: a bond pad cell of the flow's own, 3.06 um
       longer on the pad cell's side, made sign-off's DRC count the kit bond
       pad's own geometry inside it, so the move stays open.
     - the kit's decks on the 2.0 GDS (``Pad.d1R`` count), in the release
       2.0 record
   * - D16
     - minor
     - The ``rsp_clk`` tap was asked 2.5 ns ahead and reached 2.18 ns, and
       the plan gave only the hold at the host (+0.517 ns), not the setup at
       the slow corner.
     - The plan gives the response port's setup at the slow corner beside
       the hold: +2.067 ns at the host on extracted wires, in the run with the
       moved north row.
     - sign-off's slack group on 2.0 (response outputs)
   * - D17
     - minor
     - 10,250 MBIST cycles hold only if the macros are tested in parallel:
       March C- on a 1,024-word table takes 10 x 1,024 = 10,240 cycles, with
       10 to spare.
     - The plan states that MBIST tests the nine macros in parallel, so the
       tables set its length, and that the self-test ends 10,250 core cycles
       after reset, 102.5 us at 100 MHz.
     - bench runs ``test=mbist`` and ``test=mbist_fault`` at revision 2.0
   * - D18
     - none
     - No failing case. The kit has no 64-bit memory between 64 and 256
       words, so half of the 256x64 context memory stays unused, as the plan
       says.
     - The plan holds.
     - no test needed (the kit's SRAM library)

Revision 2.1 was reviewed the same way (F1 to F19), by one reviewer who had
only the requirements and the plan's section Revision 2.1 (120 MHz grade),
working the cases with the figures that the section gives. The section then
gave the baseline on the 2.0 layout and the first 2.1 layout's overall
slacks, so several rows ask for the 2.1 figures of a class. They are settled
by the timing of the final 2.1 layout (routed DEF bf85cabfba73, sign-off's
timing groups and our path-class and clock-tree sessions on them, in the run
record Layout of revision 2.1), which the whole sign-off run of 2.1
repeats.

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - minor
     - The plan gave the 2.0 memory lead as 0.54 ns in the budget table and
       as 1.0 ns in the changes, and no 2.1 slack for the table and gather
       reads. With a 0.54 ns lead the table read keeps 0.52 ns for wire and
       setup.
     - 1.0 ns is the lead asked of the tree, 0.54 ns what the 2.0 tree gave
       the table that limits. On 2.1 the tables' clock pins are 1.35 ns ahead
       of the register mean at the slow corner (1.3 asked), the gather banks
       and the context memory 1.05 to 1.17 ns (1.0 asked). The table read
       keeps +1.138 ns and the gather read +1.563 ns.
     - path-class and clock-tree sessions on the final 2.1 layout
   * - F2
     - minor
     - More lead moves the table read's margin to the table inputs (+0.984
       ns on 2.0), and the corner at which a lead is given was not stated.
     - A lead is asked at the slow corner, where the tree is built. On 2.1
       the table inputs keep +0.641 ns of setup at the slow corner, the
       context inputs +1.015 ns, and hold at the read-data flops +1.906 ns
       (table) and +1.765 ns (gather) at the fast corner.
     - path-class sessions, slow setup and fast hold
   * - F3
     - major
     - The memories' Liberty times A_DOUT from A_CLK alone, so an MBIST read
       launched by A_BIST_CLK through a collar's clock gate is timed on the
       other branch. A skew between the branches larger than the table read's
       slack would fail MBIST at 120 MHz unseen.
     - The lead is given on both pins of each memory, so the tree balances
       them as one. On 2.1 each memory's BIST clock pins arrive within
       0.048 ns of its functional ones at the slow corner (tables -0.005 to
       +0.039 ns, context +0.048 ns, gather banks -0.011 to +0.008 ns),
       against +1.138 ns of table read slack. The self-test runs at
       8.333 ns on the final netlist in sign-off's gate-level runs (zero
       delay).
     - clock-tree session of 2.1 (memory clock pins); sign-off's gatesim
       group, runs ``test=mbist`` and ``test=mbist_fault``
   * - F4
     - minor
     - "Never settles" overstates the 16 mA pad: an RC edge with a 3.75 ns
       10-90% rise still swings from 8% to 92% in a 4.17 ns half period. The
       fall times and the duty cycle at the pin were not given.
     - The plan states the point as an edge that does not reach the rail in
       a half period, and keeps the 30 mA pad (2.44 ns rise into 10 pF at
       the slow corner). The duty cycle at the host is left to the board's
       simulation with the pad's IBIS-like data, which the kit does not
       give.
     - pad Liberty tables in the plan; open for the board
   * - F5
     - major
     - The response window on the 2.0 layout was 0.616 ns in all (-0.224 ns
       setup at slow, +0.84 ns hold at fast), and the 1.6 ns tap could leave
       hold at the host negative at the fast corner.
     - The tap and the delay cells were set as one window and measured on
       the layout: on 2.1 the response outputs have +0.274 ns of setup at
       the slow corner and +0.419 ns of hold at the fast corner, with 23
       delay cells on the 18 outputs (18 on 2.0). The forwarded clock leaves
       the tree 1.35 ns ahead of the response registers at the slow corner
       and 0.60 ns at the fast one.
     - sign-off's output_setup and output_hold items; per-pad slacks in the
       path-class sessions; ``scripts/output_delay_cells.py``
   * - F6
     - major
     - The clock leaves through the 30 mA pad and the data through the
       16 mA pad, which costs 0.16 ns of setup at the slow corner, and a
       16 mA data edge of 3.75 ns leaves a settled eye of 3.64 ns against the
       host's 4.0 ns.
     - Kept as planned. The pad delays, the 0.16 ns among them, are in the
       timing, whose 4.0 ns output delay is the host's setup and board skew
       at the pad's 50% point, and the outputs meet it with +0.274 ns. A data
       pin changes once a period, so its edge rate sets no swing limit as
       the clock's does. A threshold other than 50% at the host is the
       board's concern and is noted in the integration notes.
     - sign-off's output_setup items at slow and fast
   * - F7
     - note
     - Command capture keeps +0.830 ns of setup and +0.156 ns of hold on 2.0,
       and the 2.1 figure was not given.
     - On 2.1 the command inputs have +0.609 ns of setup at the slow corner
       and +0.216 ns of hold at the fast corner.
     - path-class sessions (command capture)
   * - F8
     - major
     - The fix named chains 0 to 5 only, while 17 endpoints end at response
       pads in capture, and -0.224 - 1.1 does not give the -0.990 quoted.
     - The 1.1 ns was the scan-out path's extra delay before the hold cell,
       and part of it overlapped the functional path's own, so the two
       figures do not add; the plan gives the wire's share as 0.77 ns. On 2.1
       all 17 scan-out endpoints in capture pass, worst +0.074 ns at
       ``rsp_data[0]`` from chain 0's last flop, 174 um from its pad.
       ``rsp_data[6]`` (cmd_clk) has its setup false path in capture with
       its reason, and ``rsp_data[7]`` (spi_clk) is timed against spi_clk.
     - sign-off's output_setup/capture item; path-class sessions
   * - F9
     - minor
     - The macros' minimum cycle and pulse width and the collar
       clock-gate enables at 8.333 ns were not quoted, and MBIST at 100 MHz
       is left to argument.
     - Sign-off's pulse-width and clock items check every clock pin against
       the memories' Liberty in each mode, and the clock gates' enables are
       timed as setup checks (other logic). MBIST at 10 ns is covered by the
       2.1 layout's timing at 10 ns below (F14).
     - sign-off's slack (pulse_width) and clocks groups in mbist mode
   * - F10
     - minor
     - Reset recovery and removal at 8.333 ns, the synchronizers' resolution
       time and a faster ``cmd_clk`` were not addressed.
     - Recovery and removal are items of sign-off's slack group in every
       mode. The synchronizers are two flops, as on 2.0, and keep a whole
       period less their flops' delays. A faster ``cmd_clk`` throttles
       through ``cmd_ready`` as the interface specification gives, and the
       bench's ``test=fast_cmd`` runs it at 2.1's period.
     - sign-off's slack and crossings groups; bench run ``test=fast_cmd``
   * - F11
     - minor
     - With latency at 15 of 16, one stage fits, and the plan named no
       fallback for the retire compare or the table read.
     - No stage was needed: the retire compare keeps +0.669 ns (other logic
       at its worst) and the table read +1.138 ns on 2.1. Latency stays 15.
     - bench run ``test=latency``; sign-off's slack group
   * - F12
     - note
     - IR at 1.25 times the 120 MHz workload was estimated at 8.3 mV.
     - Measured by sign-off's ir group at the 2.1 workload's own activity
       and by our IR check at 1.25 times.
     - sign-off's power and ir groups; ``make ir-check``
   * - F13
     - minor
     - The plan did not say which netlist the 52.0% starting utilization
       uses.
     - It is 2.1's own netlist, synthesized at 8.333 ns, counted by the
       floorplan check on the placed design: 51.46% against 52% (the given
       core may hold less, never more than 53%).
     - floorplan check item "utilization over the given L"
   * - F14
     - minor
     - A 2.1 part on a 2.0 board at 100 MHz is covered by argument only, and
       its hold at the host is not 2.0's.
     - The final 2.1 layout was timed with 2.0's 100 MHz constraints, and
       all 72 slack items pass. The host's hold margin at the fast corner is
       +0.419 ns on 2.1 against +0.842 ns on 2.0, both above the 0 ns of the
       budget.
     - sign-off's timing groups of the 2.0 configuration on a 2.1 layout
   * - F15
     - minor
     - The locked limits were taken for 100 MHz.
     - No change: ``signoff/amasya_2_1.limits.toml`` sets ``clk``,
       ``cmd_clk`` and ``rsp_clk`` at 8.333 ns in func, capture and mbist,
       and the crossing bound at 8.333 ns.
     - sign-off's sdc and clocks groups
   * - F16
     - note
     - The plan says every register holds unchanged, yet ID changes.
     - The interface specification gives the ID of each revision and says
       that the revisions differ in ID, CONFIG and STATUS bit 5 alone.
     - bench run ``test=spi`` at revision 2.1 (reads ID)
   * - F17
     - minor
     - The 30 mA pad's current on the east side's I/O supply and its
       switching with 16 data pins were not given.
     - The east side keeps 2.0's I/O supply pairs, and the pad swap adds one
       driver's current. The bound of 3.8 nH per I/O supply bond holds. A
       switching-noise figure needs package and board models and is left
       open.
     - open (package and board)
   * - F18
     - minor
     - The constraints' move into mode files changes the source of the
       released constraints.
     - The 2.0 layout rebuilt with the new files gives its released routed
       DEF, and its hand-off SDC of each mode, its Liberty and LEF equal the
       committed views byte for byte.
     - 2.0 rebuild and hand-off views against views/rev2_0
   * - F19
     - minor
     - Only two overall slacks of 2.1 were quoted, with no class figures.
     - The run record Layout of revision 2.1 gives every class, the port
       budgets, IR and utilization of 2.1.
     - the run record Layout of revision 2.1
