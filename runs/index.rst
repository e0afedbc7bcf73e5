Runs
====

One row for each run that decided something. Times are slow-corner slack in
ns with 5% OCV and 0.3 ns setup uncertainty; before the clock tree, clocks are
ideal. Cell counts are placed standard cells, pads, fillers and macros apart.
Each run has a record of its own in this folder. ``signoff.csv`` holds the
figures of the last whole sign-off run with ``--record``; the sign-off command
writes it, and it is committed as written.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cells
     - cell area (um2)
   * - :doc:`synth_first`
     - synthesis
     - -0.04 (estimate)
     -
     -
     -
     -
     - 23,571
     - 426,366
   * - :doc:`place_first`
     - global and detailed placement
     - +0.34
     - 0.00
     -
     - 0.0995
     -
     - 28,952
     - 504,131 (before repair)
   * - :doc:`tags_trial`
     - placement at 128 tags; floorplan at 32 tags
     - +0.42 (128)
     - 0.00 (128)
     -
     - 0.0992 (128)
     -
     - 39,629 (128)
     - 689,185 (128)
   * - :doc:`signoff_placed`
     - placement: sign-off groups that need no routing, own checks
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`own_checks_cts`
     - clock tree: own checks
     -
     -
     -
     -
     -
     - 30,258
     -
   * - :doc:`rail_gaps`
     - placement and clock tree: rows without a rail
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`cts_first`
     - clock tree and repair in all four modes
     - +0.541 (func)
     - 0.00 (func)
     - +0.101 (func, fast)
     -
     -
     - 31,096
     - 580,532
   * - :doc:`test_modes`
     - routed; repair in the test modes
     - -9.29 (shift)
     -
     - -0.048 (shift, fast)
     -
     -
     - 31,537
     - 584,785
   * - :doc:`route_first`
     - detailed route, antennas and fill
     - +0.007 (func, sign-off)
     - 0.00 (func)
     - +0.091 (func, fast, sign-off)
     - 0
     - 476 (supply pad links), 0 (sign-off)
     - 31,537
     - 584,785
   * - :doc:`signoff_routed`
     - routing: sign-off groups but the decks, own checks
     - +0.007 (func); -9.29 (shift)
     -
     - +0.091 (func); -0.048 (shift)
     -
     - 0 router markers
     - 31,544
     - 584,823
   * - :doc:`pad_links`
     - detailed route; supply pad links
     - +0.040 (func)
     - 0.00 (func)
     - +0.105 (func, fast)
     - 0
     - 0 (router)
     - 31,537
     - 584,785
   * - :doc:`notch_row`
     - detailed route; row along the notch line cut
     - +0.127 (func)
     - 0.00 (func)
     - +0.107 (func, fast)
     - 0
     - 0 (router)
     - 31,545
     - 584,516
   * - :doc:`pad_ports`
     - routed: ports of the pad nets
     -
     -
     -
     -
     - 0 (router); top_layer fails on 64 nets
     -
     -
   * - :doc:`chain_trace`
     - placed and routed: floorplan check
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`test_constraints`
     - routed; constraints of the test modes, test-mode repair on estimated wires
     - +2.079 (func, sign-off); +1.378 (capture output)
     - 0.00
     - +0.102 (shift, fast, sign-off)
     - 0
     - 476 (supply pad links)
     - 31,383
     - 582,762
   * - :doc:`final_first`
     - routed from a clean build, supply pad links in strips; final GDS with fill
     - +1.952 (func, extracted)
     - 0.00
     - +0.078 (shift, fast, extracted)
     - 0
     - 0 (router)
     - 31,807
     - 585,434
   * - :doc:`signoff_full`
     - whole sign-off of the final GDS, all modes and corners; own checks
     - +1.828 (func); +0.856 (capture)
     - 0.00
     - +0.088 (shift, fast)
     -
     - 0 (sign-off deck); top_layer open on 64 ports
     - 31,816
     - 585,483
   * - :doc:`mutant_survivors`
     - bench and model checks: the eight surviving mutants of two draws proved equivalent
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`worst_paths`
     - worst path of each mode and the table read, from the whole sign-off
     - +1.828 (func); +0.856 (capture); +2.042 (table read)
     -
     - +0.088 (shift, fast)
     -
     -
     -
     -
   * - :doc:`exception_checks`
     - routed: assertions for the exceptions inside one clock, coverage
       exclusion
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`handoff_first`
     - hand-off views of the routed layout of :doc:`signoff_full`, read back
     - +1.828 (func, views)
     -
     - +0.088 (shift, fast, views)
     -
     -
     -
     -
   * - :doc:`kit_decks`
     - final GDS: the kit's DRC markers by place, the kit's LVS by cell
     -
     -
     -
     -
     - 6,821 (kit's full deck: kit cells, recommended pad rules)
     -
     -
   * - :doc:`release_1_0`
     - release 1.0: clean checkout to final GDS, views, whole sign-off, own
       checks, hand-off check
     - +1.828 (func); +0.856 (capture)
     - 0.00
     - +0.088 (shift, fast)
     -
     - 0 (sign-off deck); top_layer open on 64 ports
     - 31,816
     - 585,483
   * - :doc:`eco_gds_trial`
     - revision 1.1 final GDS and mask list on stand-ins of the 1.1 layout
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`revision_1_1_bench`
     - revision 1.1 RTL: bench, coverage and mutants of both revisions, the
       bench in the simulator
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`eco_own_checks_first`
     - revision 1.1 layout of the ECO patch (21 spare cells taken): own
       checks, pinout, views; spare reach 385.7 um
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`eco_1_1`
     - revision 1.1 ECO: four versions of the spare choice on the routed 1.0
       layout, the last to sign-off
     - +0.845 (capture)
     - 0.00
     - +0.068 (shift, fast)
     -
     - 0 router violations
     - 31,816
     - 585,483
   * - :doc:`release_1_1`
     - release 1.1: clean checkout, release 1.0 rebuilt and revision 1.1 by
       ECO, both whole sign-offs, own checks, hand-off checks, mask list
     - +0.845 (capture)
     - 0.00
     - +0.068 (shift, fast)
     -
     - 0 (sign-off deck); top_layer open on 64 ports
     - 31,816
     - 585,483
   * - :doc:`kit_decks_1_1`
     - revision 1.1 final GDS: the kit's DRC markers and LVS circuits against
       1.0's
     -
     -
     -
     -
     - 6,821 (kit's full deck), the same markers as 1.0; none new
     -
     -
   * - :doc:`atpg_first`
     - release 1.0 routed netlist: first stuck-at and transition pattern
       sets (96.78% and 73.79% test coverage), simulated from the pads with 0
       mismatches, 30 planted faults caught, 40 redundant faults proved
     -
     -
     -
     -
     -
     - 31,816
     -
   * - :doc:`release_1_2`
     - release 1.2: clean checkout, 1.0 and 1.1 rebuilt as released with
       their sign-offs, own checks and hand-off checks, and the stuck-at and
       transition pattern sets of both, simulated from the pads and checked
     - +0.845 (capture, 1.1)
     - 0.00
     - +0.068 (shift, fast, 1.1)
     -
     - 0 (sign-off deck); top_layer open on 64 ports
     - 31,816
     - 585,483
   * - :doc:`bench_tags128`
     - revision 2.0 RTL at 128 tags: bench, coverage and mutants (retire
       2.0 cycles, latency 15, lines and branches 100%, mutants 28 of 30
       and 20 of 20), the bench in the four-state simulator
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`layout_2_0_first`
     - revision 2.0 at 128 tags: synthesis to filled GDS with the 64-tag
       flow, the macro grid of the north-facing banks, rows short of the
       notch, the north row in the die's west half, the rsp_clk tap, the
       scan-out buffer, denser spare sets, and the extended bond pad given
       up for sign-off's DRC
     - +0.944 (capture, extracted)
     - 0.00
     - +0.087 (shift, fast)
     - 2 tracks
     - 0 (router)
     - 42,962
     - 792,241
   * - :doc:`handoff_2_0`
     - revision 2.0 hand-off views of the layouts at 50e60dd and f4be5b8,
       each read back against a slack run of its layout (37 of 39 items),
       then f4be5b8 with its patterns against the whole 2.0 sign-off run
       (50 of 50), pinout 18 of 18 against the ring plan of 2.0, spare-cell
       map of 86 sets (f4be5b8)
     - +0.677 (capture, f4be5b8, sign-off slack run)
     - 0.00
     - +0.083 (func, capture, mbist, fast)
     -
     -
     -
     -
   * - :doc:`atpg_transition`
     - transition ATPG of 1.0: macro outputs a new unknown in each frame,
       the RE rule, a search that reaches every fault, and three attempts
       at the 85% aim (85.86% test coverage, 3,806 patterns, 65 aborted)
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`atpg_proofs_two_frame`
     - transition redundancy proved in the launch and capture frames (1.0:
       20 of 20 and 20 of 20 by two seeds, release 1.2's set 18 of 20) and 30
       planted transition faults caught; 1.1 not checked
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`atpg_2_0`
     - revision 2.0 scan patterns on the layout of f4be5b8: stuck-at 97.66%
       and transition 89.17% test coverage (4,536 and 7,866 patterns, 528 ms
       at 25 MHz), both sets simulated from the pads with 0 mismatches, 30
       and 30 planted faults caught, 40 of 40 redundant faults proved
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`release_2_0`
     - release 2.0: clean clones of 160f884, each revision its own target;
       1.0, 1.1 and 2.0 rebuilt to the same routed DEFs, signed off (each
       SIGNOFF OPEN on routing's top_layer alone), every own, hand-off and
       pattern check passed; transition 85.86%, 85.87%, 89.17%
     - +0.677 (capture, 2.0)
     - 0.00
     - +0.083 (2.0)
     -
     - 0 (sign-off deck); top_layer open on 64 ports
     - 42,962
     - 792,241
   * - :doc:`kit_decks_2_0`
     - revision 2.0 final GDS: the kit's DRC markers against 1.0's, with the
       bond pads 3.06 um further out (50e60dd, Pad.d1R 0) and with the
       kit's bond pads (f4be5b8, Pad.d1R 99); the kit's LVS on f4be5b8
       (84 match, 17 no match, 12 skipped, the top not compared); the 2.0
       memories and pads alone on the release run's GDS (none matches; the
       512x32 memory fails on the dummy delay cell alone)
     -
     -
     -
     -
     - 6,685 (50e60dd), 6,784 (f4be5b8), kit's full deck
     -
     -
   * - :doc:`power_1_1_repeat`
     - revision 1.1's power on the routed 1.1 layout, the sign-off's power
       group alone, with today's testbench and with that of 8398101: the
       sixth digit follows the bench's idle command data (144.016635 against
       144.016181 mW)
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`clock_trees`
     - revision 2.0's routed layout at 100 MHz: insertion delay and skew of
       every clock (clk 3.137 to 3.387 ns at the slow corner)
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`grade_2_1_baseline`
     - revision 2.0's routed layout timed at 8.333 ns, every endpoint by path
       class
     - -0.990 (capture), -0.224 (func)
     - -3.915 (capture)
     - +0.083
     -
     -
     - 42,962
     - 792,241
   * - :doc:`atpg_2_1`
     - scan test patterns of the first complete 2.1 layout, transition at the
       8.333 ns capture clock, and their checks
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`pad_d1r_2_1`
     - revision 2.1 with the kit's bond pads 3.06 um out, to the final GDS:
       sign-off's drc, lvs and routing groups, the kit's deck on the ring
       (Pad.d1R 0 against 99)
     -
     -
     -
     -
     - 0 (sign-off deck); 84 Max Width in the router's check
     -
     -
   * - :doc:`layout_2_1`
     - revision 2.1: three layouts judged at sign-off's timing, then the
       whole sign-off of the final one (SIGNOFF OPEN, routing and goals open)
     - +0.074
     - 0.00
     - +0.088
     -
     - 0 (sign-off deck)
     - 42,833
     - 787,546
   * - :doc:`kit_decks_2_1`
     - revision 2.1 final GDS (2c800f0f6b92): the kit's DRC to its end,
       6,700 markers (2.0: 6,784), every one in a kit cell or where the pad
       cells meet our joins, Pad.d1R 0; the kit's LVS fails on kit cells as
       on 2.0, with the 30 mA pad's two clamps more
     -
     -
     -
     -
     - 0 (sign-off deck)
     -
     -
   * - :doc:`release_2_1`
     - release 2.1: clean clones of bdde6d9, each revision its own target;
       1.0, 1.1, 2.0 and 2.1 rebuilt to the same routed DEFs and 2.1's GDS,
       signed off (routing's top_layer open on each, 2.1's goals on the
       bench's retire figure), every own, hand-off and pattern check passed
     - +0.074 (capture, 2.1)
     - 0.00
     - +0.068 (shift, 1.1)
     -
     - 0 (sign-off deck); top_layer open on 64 ports
     - 42,833 (2.1)
     - 787,546 (2.1)
   * - :doc:`bench_clock`
     - the testbench's clocks at the exact period: 2.1 retires 2.0000 at
       8.333 ns (was 2.0002 at the applied 8.334 ns); 1.0, 1.1 and 2.0 repeat
       at 10 ns; 2.1's four-state runs pass 12 of 12
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`power_by_group`
     - power by group for 2.0 and 2.1 from our own session on the release
       2.1 sign-off folders: 162.448 and 199.088 mW against sign-off's
       163.098 and 199.699 (-0.40%, -0.31%); ranked recovery candidates,
       first the scoreboard's ungated rows (16.86 mW at 120 MHz)
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`release_2_1_1`
     - release 2.1.1: clean clones, each revision its own target; every
       routed DEF and 2.1's GDS as released; 2.1 retires 2.0000 and is open
       on routing's top_layer alone; every own, hand-off and pattern check
       passed
     - +0.074 (capture, 2.1)
     - 0.00
     - +0.068 (shift, 1.1)
     -
     - 0 (sign-off deck); top_layer open on 64 ports
     - 42,833 (2.1)
     - 787,546 (2.1)
   * - :doc:`release_2_2`
     - release 2.2: the TAG_STATUS mend; new layouts of 1.0, 2.0 and 2.1
       and 1.1's ECO on the new 1.0, each signed off (routing's top_layer
       open on each); every own and hand-off check passed, and two pattern
       checks failed (a planted transition fault on 2.0, two undecided
       redundancy proofs on 2.1)
     - +0.087 (capture, 2.1)
     - 0.00
     - +0.066 (shift, 1.1)
     -
     - 0 (sign-off deck); top_layer open on 64 ports
     - 42,775 (2.1)
     - 786,515 (2.1)
