Transition redundancy in two frames and planted transition faults
=================================================================

Release 1.2 proved 0 of 20 sampled transition RE faults in each revision
(:doc:`release_1_2`), because its proof was a stuck-at proof in one frame
from any state. A fault that is redundant only because its site can't switch
between the launch and capture edges always showed a difference there. We
now prove each sampled transition fault in the two frames of launch on
capture, and we plant detected transition faults in netlist copies the way
the stuck-at faults were planted. The checks are described in the scan
document (Test program, Checks of the patterns).

Proof model
-----------

``scripts/redundancy_proof.py`` cuts the fault's pin in a copy of the
netlist, so that Yosys writes one combinational AIG in which the site's value
is an output and the value that the site takes is an input. The script then
builds the two frames from that AIG for each clock alone:

- frame 1 takes the loaded state of every chain flop as free, frame 2 takes
  the next states of frame 1, and the flops of the other two domains hold,
- the forced inputs are one value for both edges, with scan_en 0, test_mode
  1, mbist_en 0 and rst_n 1,
- each clock gate passes an edge on its enable in the frame before the edge,
- the macro outputs, the flops outside the chains and any undriven net are
  new free values in each frame,
- a slow-to-rise fault is detected if the site is 0 in frame 1, 1 in frame 2,
  and the stuck-at-0 in frame 2 changes the next state of a flop (slow to
  fall the reverse). The capture strobes no output in a transition pattern,
  so only flops observe.

ABC decides each domain's miter (iprove, then dsat). A fault is proved only if
no domain shows a difference. A counterexample is simulated again on the
miter, and once more with the free values of each frame unknown, which tells
a test from a difference that needs the macro outputs free. A sampled fault
that isn't proved becomes AB, the class that the test program gives a failed
proof, and ``redundancy_changes.txt`` lists it. The hand-off now takes the
fault lists and the ATPG report through ``scripts/proof_classes.py``, which
applies those changes and recounts each section's classes and coverages.

Before any figure, ten transition faults that the ATPG detects in the
release 1.2 set of 1.0 (four in
``clk``, three in each other domain) were given to the proof as RE. All ten
showed a difference in the domain of their pattern, each a test with the
macro outputs unknown.

Test chip
---------

The small chip of ``make test-redundancy-proof`` gained a second ``clk``
chain and a ``cmd_clk`` chain with these transition cases. The bad target
gives a wrong stuck-at and a wrong transition verdict, and both are reported.

.. list-table::
   :header-rows: 1

   * - fault
     - why
     - verdict
   * - 19, slow to rise at ``sticky_buffer``
     - ``flop_4`` loads ``q4 & q5``, so it can fall but never rise
     - proved (one frame finds a difference)
   * - 20, slow to fall there
     - the fall is launched and seen at ``flop_5``
     - different, ``clk``
   * - 21, slow to rise at ``cross_buffer``
     - launched only by ``cmd_clk``, captured only by ``clk``
     - proved
   * - 22, slow to rise at ``toggle_inverter``
     - ``flop_7`` toggles in a ``cmd_clk`` capture
     - different, ``cmd_clk`` only
   * - 23, slow to rise at ``load.B``
     - ``flop_2`` switches only if its gate opens at the launch
     - different, ``clk``
   * - 24, slow to rise at ``mix.B``
     - a memory output, free in each frame
     - different, only with the macro outputs free
   * - 25, slow to rise at ``input_buffer``
     - a forced input holds across both edges
     - proved

Planted transition faults
-------------------------

``make pattern-faults-transition-1.0`` draws 30 detected transition faults
by seed 1, three slow to rise and three slow to fall in each domain and the
rest spread over the cell types (18 in ``clk``, 6 in each other domain). Each copy of the netlist drives the site from its
good value, except between the launch and capture edges of the fault's
domain, where the site keeps its value from before the launch if the good
value made the fault's transition. The value is latched while the clock is
low, so the launch edge's own changes are never sampled. The delay arms only
on an edge with scan_en low that follows a shift edge, so the shift, pre and
post cycles and the unload see no delay. Each copy runs from the load of the
ATPG's pattern to its unload, and a first mismatch after that pattern counts
as not caught. ``pattern-faults-transition-bad-1.0`` plants the first fault
without its delay, and the check reports it as not caught.

Figures
-------

The final 1.0 set is the ATPG's regeneration of build/atpg/rev1_0 (report of
14:37, transition test coverage 85.86%, 3,806 patterns, 14,196 RE). The
release 1.2 column is a copy of that release's 1.0 set taken before the
regeneration. Commands with ``-o`` on the routed netlist, the chain list and
the ATPG report, ``REDUNDANCY_THREADS=3`` and ``THREADS=3``.

.. list-table::
   :header-rows: 1

   * - check
     - 1.0, final set
     - 1.0, release 1.2 set
   * - stuck-at RE, seed 1, capture and shift frames
     - 20 of 20 proved
     - 20 of 20 proved
   * - transition RE, seed 1, two frames
     - 20 of 20 proved
     - 18 of 20 proved, 2 AB
   * - transition RE, seed 2, two frames
     - 20 of 20 proved
     - not run
   * - both samples of seed 1 (``make redundancy-proof-1.0``)
     - 5.7 minutes, 24.6 s a fault on average, 46 s at most
     - 5.2 minutes
   * - 30 planted transition faults (``make pattern-faults-transition-1.0``)
     - 30 of 30 caught at the ATPG's pattern, 19 cell types, 1.3 minutes
     - 30 of 30 caught, 1.0 minute
   * - a detected stuck-at and a detected ``cmd_clk`` transition fault given
       as RE (``make redundancy-proof-bad``)
     - both not proved, each with its difference, 55 s
     - both not proved
   * - a planted fault without its delay
     - not caught, as it must be, 54 s
     - not caught

Of the 20 transition faults of seed 1 on the final set, 16 needed ABC in the
``clk`` domain and 4 were proved without it: their sites are fixed across the
edges of two domains, and in the third no flop of that domain differs in
the miter as built. On the release 1.2 set the two AB faults are read-data flops of the
tables fed from a macro output (826, slow to fall at ``max_cap11599.A``
before ``u_table2.rdata[12]``, and 901, slow to rise at
``u_table3.rdata[39].D``). The difference needs the macro outputs free, so by
the test program these sites are UX, not RE. The ATPG's current transition
model takes a macro output as a new unknown in each frame, and its final set
no longer has such a fault in the sample. The final 1.0 set has no class
changes, so its hand-off lists keep the ATPG's classes.

On a trial set of the ATPG with the same classes as the final one
(build/atpg/try1_1_0), seeds 1 and 2 proved 40 of 40 transition RE faults and
30 of 30 planted transition faults were caught.

Not run
-------

Revision 1.1 was not checked: its transition set was not regenerated with the
current ATPG, and build/atpg/rev1_1 holds no transition set. Its release 1.2
figures (one-frame proof) are in :doc:`release_1_2`.

The proof ties scan_en and rst_n at their capture values, so it shows that no
test exists under the capture constraints. It does not tell RE from UH, whose
search frees the held pins. A sample of 20 among 14,196 RE faults bounds
nothing about the rest. The planted faults check the patterns only against
the fault model above in a zero-delay simulation, with no timing.
