Layout of revision 2.1
======================

Revision 2.1 is laid out by the flow of 2.0 with the settings of
``flow/settings_rev2_1.tcl`` over 2.0's and the constraints of
``constraints/grade_2_1`` (``make rev2_1-TARGET``, in ``build/rev2_1``, eight
threads). The baseline on the 2.0 layout (the run record Baseline of the 120
MHz grade on the 2.0 layout) left two failing classes, both at the response
pads, so every run below changed layout settings alone. We judged each at
sign-off's timing groups (``signoff run signoff/amasya_2_1.toml --only
timing -D layout=...``, version 1.6d) and at our path-class sessions on the
same layout and parasitics (``make path-classes``).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - setup, slow corner
     - hold, fast corner
     - result
   * - a, DEF 85b55b1ccd71
     - given core box of 2.0, rsp_clk tap lead 1.6 ns (2.5 on 2.0), tables
       1.3 ns early, chains end at the flop nearest their scan-out pad
     - +0.287 ns (table read and logic); response outputs and scan-out
       pass
     - +0.079 ns
     - timing met; the floorplan check failed one item of 92, the six
       ``clk`` chains at 1,056 to 1,063 flops (a flop taken from another
       chain shortened it)
   * - b, DEF 2c878e792bf9
     - the receiving chain gives the chain a flop taken from it back, near
       its old place
     - +0.212 ns (capture, scan-out at ``rsp_data[0]``), +0.465 ns func
     - +0.035 ns (shift)
     - timing met; floorplan check 92 of 92
   * - final, DEF bf85cabfba73
     - bond pads 3.06 um further out, joined by pin shapes (the run record
       Bond pads set out from their pad cells on revision 2.1)
     - +0.074 ns (capture, scan-out at ``rsp_data[0]``), +0.274 ns func
       (response outputs), +0.609 ns at registers
     - +0.088 ns (shift)
     - timing met; floorplan check 92 of 92; the whole sign-off run below

The bond pads moved only pads and their joins, yet the final layout is a
new placement rather than b's (b was built under a scratch variant name that
only zeroed the bond pad gap). Its margins differ from b's by up to 0.2 ns
in both directions, and we took it as it came: every class passes, and a
further round would trade the thin capture margin against others without a
cause to fix. The next section traces the placer's input that moved.

The final placement, traced
---------------------------

Run b and the final layout read the same synthesized netlist (bc945b1fa8f6),
and the floorplan is the first stage whose files differ. We wrote both
floorplan and grid databases as text (``scripts/layout_dump.tcl``: die,
core, 1,113 rows, blockages, ports with their pins, 33,305 instances in
database order, every net with its connections) and compared them. They
differ only in the 84 bond pads, which stand 3.06 um further out, and in
the pins of the 68 ports, whose TopMetal2 box follows the bond pad and gains
the join boxes. Both placement logs print the same overflow and wire length
up to iteration 60 and first differ at iteration 80, just after the first
timing-driven reweighting (3.897280e+06 um on b, 3.891163e+06 um on the
final).

``make placement-trace`` (flow/placement_trace.mk, 4 threads) then builds
b's floorplan and grid again from the flow's scripts with one more settings
file that sets ``bond_pad_gap_um`` to 0, gives each grid the other's bond
pads, port pins or both (``scripts/layout_transplant.tcl``), and runs the
placement stage of ``flow/place.tcl`` on each. At commit 1ba0b1b, in 98 s:

.. list-table::
   :header-rows: 1

   * - grid of the placement stage
     - placed DEF
     - placement
   * - b's, built again with a gap of 0
     - e136da467da1
     - b's
   * - the final's
     - 23c29cae792e
     - the final's
   * - b's with the final's bond pads and pins
     - 23c29cae792e
     - the final's
   * - the final's with b's bond pads and pins
     - e136da467da1
     - b's
   * - b's with the final's port pins
     - f7e39488fd34
     - the final's: all 39,726 instances in place, netlist 3362421b4164
   * - b's with the final's bond pads
     - e9a280521ec0
     - neither: 42,660 of 43,122 instances elsewhere than on b

The gap of 0 rebuilt b's placement byte for byte at 4 threads, though b was
placed at 8 threads under another variant name, so neither the name nor the
thread count plays a part. The final's port pins alone move b's placement
onto the final's. The ports' terminals, 3.06 um further out, are therefore
the input that moved the placer. They act through its timing-driven weights:
without ``-timing_driven`` (``scripts/placement_plain.tcl``) the first
global placement puts all 33,221 cells in the same places on both grids,
and its wire length is 195.84 um longer on the final's grid (64 signal ports
at 3.06 um each). A change to any port pin can therefore give a new
placement and new margins. We did not trace how the timing-driven step reads
the terminals, nor why the final's bond pads with b's pins give a third
placement.

Final layout by path class
--------------------------

Setup at the slow corner and hold at the fast corner, 8.333 ns, from the
sessions on sign-off's timing run of the final layout. mbist mode gives the
func figures with the reads under MBIST, and capture differs in its scan-out
row.

.. list-table::
   :header-rows: 1

   * - class
     - 2.0 layout at 8.333 ns
     - 2.1
   * - response output (func, mbist), setup
     - -0.224 ns, 12 of 18 fail
     - +0.274 ns (``rsp_valid``)
   * - scan-out at a response pad (capture), setup
     - -0.990 ns, 16 of 17 fail
     - +0.074 ns (``rsp_data[0]``)
   * - command capture, setup
     - +0.830 ns
     - +0.609 ns
   * - table input, setup
     - +0.984 ns
     - +0.641 ns
   * - other logic, setup
     - +0.342 ns
     - +0.669 ns
   * - context input, setup
     - +0.591 ns
     - +1.015 ns
   * - table read (and MBIST read), setup
     - +0.299 ns
     - +1.138 ns
   * - gather read, setup
     - +1.287 ns
     - +1.563 ns
   * - crossings, setup
     - +2.135 ns
     - +1.588 ns
   * - context read, setup
     - +2.924 ns
     - +3.208 ns
   * - hold at the fast corner
     - +0.083 ns (SPI input)
     - +0.088 ns (shift, a chain link into a collar), +0.133 ns in func
   * - response outputs, hold at the host
     - +0.842 ns
     - +0.419 ns (``rsp_data[15]``)

Table read, func, slow corner (the tables' clock is 1.35 ns ahead of the
read-data flop's)::

     0.167    1.505 ^ clkbuf_leaf_5__00578_/X (sg13g2_buf_4)
     7.755    9.262 ^ u_core.u_table2.u_sram/A_DOUT[8] (RM_IHPSG13_1P_1024x64_c2_bm_bist)
     0.004    9.266 ^ u_core.u_table2.rdata[8]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
              capture flop clock 10.990, -0.300, +0.043 CRPR, -0.330 setup
                                                10.404 required, +1.138 slack

Gather read, func, slow corner::

     0.001    1.807 ^ u_core.u_gather0.gen_sram.u_sram/B_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
     6.969    8.776 ^ u_core.u_gather0.gen_sram.u_sram/B_DOUT[30] (RM_IHPSG13_2P_512x32_c2_bm_bist)
              capture flop clock 10.925, -0.300, -0.326 setup
                                                10.342 required, +1.563 slack

Response output, func, slow corner::

     0.390    3.192 ^ u_core.u_rsp_if.rsp_valid$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
     0.318    3.554 v hold15162/X (sg13g2_dlygate4sd2_1)
     0.638    4.192 v hold15163/X (sg13g2_dlygate4sd3_1)
     4.544    8.910 ^ pad_rsp_valid/pad (sg13g2_IOPadOut16mA)
                       rsp_clk: rsp_clk_driver 9.496
     3.907   13.402 ^ pad_rsp_clk/pad (sg13g2_IOPadOut30mA), transition 2.439 ns
    -4.000 output delay                          9.184 required, +0.274 slack

Scan-out at ``rsp_data[0]``, capture, slow corner (chain 0 ends at the
response register of ``rsp_data[1]``, 174 um from the pad)::

     0.368    3.174 ^ u_core.u_rsp_if.rsp_data[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
     0.150    3.582 ^ scan_out_mux_0/X (sg13g2_mux2_1)
     0.802    4.476 ^ hold15180/X (sg13g2_dlygate4sd3_1)
     4.634    9.110 ^ pad_rsp_data_0/pad (sg13g2_IOPadOut16mA)
                                                9.184 required, +0.074 slack

The response window
-------------------

The forwarded clock leaves the tree 1.35 ns ahead of the response registers
at the slow corner and 0.60 ns at the fast corner (``forwarded_clock`` in the
route log), against 2.0 and 0.94 ns on 2.0. Hold repair then put 23 delay
cells on the 18 response outputs (18 on 2.0, ``scripts/output_delay_cells.py``
on each routed netlist), one or two on each. With them the outputs keep
+0.274 ns of setup at the slow corner and +0.419 ns of hold at the host at
the fast corner, so the window has 0.69 ns in all, against 0.62 ns on 2.0 at
8.333 ns. The 30 mA pad drives ``rsp_clk`` into 10 pF with a 2.439 ns
transition at the slow corner (10-90%, sign-off's timing), about 3.05 ns for
a full swing within the 4.17 ns half period; the 16 mA data pads show
3.749 ns.

Clock trees
-----------

``clk`` reaches its registers 2.738 to 3.039 ns after the pin at the slow
corner (mean 2.861 ns, 3.206 ns on 2.0), ``cmd_clk`` at 1.346 ns and
``spi_clk`` at 0.964 ns; the run record Clock trees of the 2.0 layout gives
every corner and the memory pins of both revisions.

At 100 MHz
----------

The final 2.1 layout timed with 2.0's constraints (``signoff run
signoff/amasya_tags128.toml --only timing -D layout=...``) passes all 72
slack items with setup +1.741 ns and hold +0.088 ns, so a 2.1 part at
100 MHz meets 2.0's budgets.

Whole sign-off of the final layout
----------------------------------

``signoff run signoff/amasya_2_1.toml --out build/signoff/amasya_2_1
--record -j 8`` on the final layout and its filled GDS, 39 min::

    SIGNOFF OPEN amasya_2_1 (not signed off): 28 passed; open: routing, goals;
    not applicable: frozen, levels, faults, record
    OPEN  routing   fail top_layer: 64 nets above Metal5: clk on TopMetal2 at 1451.000 138.470 um, ...
    OPEN  goals     fail bench_retire_cycles: 2.0002 (at most 2) [open: bench: the testbench's clock runs at 8.334 ns ...]
    PASS  drc 3 of 3, lvs 27 of 27 (178,659 instances, 43,504 nets, 68 ports), antenna 1 of 1
    PASS  slack 72 of 72, clocks 44 of 44, gatesim 24 of 24, power 5 of 5, ir 2 of 2
    figures: synth_cells=32948 cell_area_um2=7.8755e+05 wire_length_um=2.9798e+06 power_mw=199.7
             setup_slack_ns=0.074185 hold_slack_ns=0.087717

Both open items stand on the pending list: ``top_layer`` on its ``tool:``
row, the cause of 1.0 to 2.0 with the ports now on the bond pad joins'
TopMetal2, and the retire figure on a row that gives the testbench's clock
rounding (the chip retires a command every 2 of the 8.334 ns cycles that the
bench applies). Every other group passed, among them the gate-level runs of
all twelve cases at 8.333 ns on the synthesized and the final netlist (MBIST
and its fault case among them, zero delay) and the mutants (28 of 30, control
20 of 20).

.. list-table::
   :header-rows: 1

   * - figure
     - 2.1
     - 2.0 (release run)
   * - power at the workload, typical corner
     - 199.7 mW
     - 163.1 mW
   * - static drop at the workload, VDD and VSS
     - 5.88 and 6.77 mV
     - 5.56 mV (VSS)
   * - static drop at 1.25 times (our IR check, at most 24 mV)
     - 7.35 mV VDD, 8.46 mV VSS, worst at (2058, 1773) um below the notch
     - 6.01 mV VDD, 6.95 mV VSS
   * - placed cells (sign-off's count), synthesized cells
     - 42,833, 32,948 (42,817 logic instances by the spare map)
     - 42,962, 32,975 (42,946 by the spare map)
   * - utilization over the L, placed
     - 51.9% (floorplan stage), 51.46% by the floorplan check
     - 51.9%
   * - wire
     - 2,979,800 um
     - 3,072,587 um
   * - own checks on the final netlist and layout
     - scan shift 8 of 8 chains (1,126 edges each way at 40 ns), 0 reset
       unknowns in 400 cycles, floorplan 92 of 92, decap 5.00% (at least 4%
       in every region), spares 0 faults (86 sets, 688 cells, 1.61%,
       every point within 243.2 um), IR as above
     - the same checks, all passed

The power grows with the clock, 199.7 / 163.1 = 1.22 against a clock ratio
of 1.20, as the workload's activity per cycle is the same.

With the testbench at the exact 8.333 ns (:doc:`bench_clock`), the release
2.1.1 run (:doc:`release_2_1_1`) gave the same layout a verdict open on
``top_layer`` alone (28 passed, goals among them), retire 2.0000, power
199.850 mW and our IR check at 7.36 mV (VDD) and 8.47 mV (VSS) at 1.25
times. The testbench's four-state runs of 2.1, which build now that the
bench has a 30 mA pad model, passed 12 of 12 on the RTL in that run
(``make rev2_1-bench-sim``, inside ``make signoff-2.1``). On the netlists,
2.1 has the four-state runs that the other revisions have, the reset check
on the final netlist (0 unknowns) and the pattern sets from the pads (0
mismatches), and both passed in that run as above. The gate-level runs of
the bench are two-state on every revision, and passed 24 of 24.

Scan patterns and hand-off of the final layout
----------------------------------------------

The ATPG ran again on the final layout's netlist (the run record Scan test
patterns of revision 2.1, section On the final layout): stuck-at 97.70% test
coverage with 4,657 patterns, transition 89.29% with 7,987 patterns at the
8.333 ns capture clock. ``make rev2_1-handoff`` wrote the views with these
sets, and ``make rev2_1-handoff-check`` read them back against this run's
sign-off report: 48 of 50 items passed and 2 failed::

    FAIL  GDS as sign-off judged it: build/rev2_1/handoff/amasya_chip.gds differs from the
          build/rev2_1/final/amasya_chip.gds of build/signoff/amasya_2_1/report.json
    FAIL  GDS port labels: IOVDD: 4 of 28 shapes without a label; ... clk: 1 of 7 shapes without a
          label; cmd_clk: 1 of 7 shapes without a label; ...

The first is ours: the final GDS was made again after the sign-off run (the
routed DEF came out the same, bf85cabfba73), and the new file is not the one
that sign-off judged. The two files came from the same routed DEF, the
first with the fill at 8 threads and the second at 4, and we did not trace
whether the thread count or something else in the merge or the fill makes
them differ.
The second is the bond pad joins of 2.1: each is a pin shape of its pad's
net, and the GDS merge writes no label on it, so every pad net has one shape
without a label. Both stay open for the release run: the joins need labels
(or to be drawn as plain metal once extraction allows it), and the hand-off
must take the GDS that sign-off judged.

``make atpg-checks-2.1 THREADS=6 REDUNDANCY_THREADS=3`` on the final sets
ended with a failure. What its files show: both whole sets simulated from
the pads with 0 mismatches (4,657 stuck-at patterns, 35,980,056 strobes;
7,987 transition patterns, 60,677,197 strobes) and 30 of 30 planted
stuck-at faults caught, but the redundancy proofs left all 40 sampled
faults undecided (``REDUNDANCY PROOF FAIL: 40 of 40 sampled faults not
proved (0 with a difference, 40 undecided)``), where the first layout's sets
had 40 of 40 proved. The proofs ran beside the ATPG, the kit's DRC and the
pattern simulations on a loaded machine, and we did not trace whether that
or the new netlist left them undecided. The run's own log was lost, so the
results of the planted transition faults and the bad inputs are not known
for the final sets. This stays open, with the proofs to run again alone.

Both hand-off items and the proofs, traced
------------------------------------------

At commit 749d8ec we traced the three misses above on this machine.

The GDS that sign-off judged. The GDS writer put the time of writing into
the library and cell headers of the merged and of the final GDS (``BGNLIB``
read 2026-12-24 03:33:14 on the rebuilt file), so no two builds of the
final GDS could be equal, whatever the thread count. The merge and the fill
now write no time stamps (commit bdde6d9). From the routed DEF
bf85cabfba73, two merges gave the same file (sha256 7bd0acb1cd6c), and the
fill of it at 4 and at 8 threads the same final GDS (2c800f0f6b92); ``make
rev2_1-final THREADS=8`` then wrote that same file again in 118 s.

The labels. The DEF reader writes one label for each port on each layer.
On 2.1 a port has two TopMetal2 shapes, the bond pad and the join to its pad
cell, and the join had none. The merge now gives each pin shape without a
label the label of the pin shape that it touches, and stops on a shape that
touches no label or two. It added 84 labels on 2.1 and none on 2.0 (routed
DEF 4d7fcf577fb5). ``scripts/handoff_check.py --only gds`` on the new 2.1
GDS passed ``GDS port labels: 622 labels on 68 pins, each in a pin shape``;
its item ``GDS as sign-off judged it`` failed against this run's report, as
it must, since sign-off had judged the earlier file. The release 2.1 run
judges the new file (runs/release_2_1.rst).

The redundancy proofs. Each undecided fault's model log reads ``ERROR: File
`.../redundancy/frame_cells.v' not found``: the proof's work folder lost its
shared cell file while the faults ran. The proof clears its work folder
when it starts, so a second start of the proof in the same folder does
this, and the file was there again afterwards. Run alone (``make
redundancy-proof-2.1 THREADS=2``, three threads for the proofs), the same
sampled faults of the final sets were all proved: ``REDUNDANCY PROOF PASS:
40 of 40 sampled faults proved redundant`` (20 stuck-at, 20 transition in
the launch and capture frames), 34.0 s a fault on average, 485 s in all.
The planted transition faults and the bad inputs of the final sets run in
the release run.
