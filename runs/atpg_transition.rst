Transition patterns with a launch model for the macros
=======================================================

``make atpg-1.0`` ran at commit b6faa24 with ``ATPG_THREADS=8`` and seed 1 on
the routed netlist of release 1.2 (the same sha256, ab040a484213, as the
release build), with ``-o`` on the netlist and chain list so that the layout
was not started again. The release 1.2 sets are kept for comparison in
``build/atpg/rev1_0_r12`` and ``rev1_1_r12``, copied from the release build.
The run took 34.8 minutes (7.5 for stuck-at) on a machine with a load average
of about 20 from other jobs. Its stuck-at pattern file, fault list and STIL
file are byte for byte those of release 1.2.

Cause and fix
-------------

The release 1.2 record found three read-data flops of the memories
(``u_context.rdata[37]``, ``u_table2.rdata[8]`` and ``rdata[4]``, slow to rise
at D) called RE although the launch edge can clock the macro and change its
output, and the two-frame redundancy proof then found ``u_table3.rdata[39]``
and a buffer on a read-data net the same way. The simulator and the SAT frames
already gave each frame its own unknown at a macro output. The cause was the
structural rule ahead of the search: a transition site was RE when no flop of
the pulsed domain was in its fanin, so a site fed from a macro alone was taken
to hold still across the launch, like one fed from a forced input. In 1.0
that made 896 faults RE, 874 of them D pins of read-data flops. The launch
masks now count every macro output as a launch source of every domain, and
these faults are UX. The ``launch`` case of ``make atpg-test`` holds such a
flop beside logic fed by a forced input only, a ``cmd_clk`` to ``clk`` path
and a flop reset from another domain outside test mode, 15 classes in all.
With the old rule its read-data D faults come out RE and the case fails.
``make test-atpg`` passes 56 of 56 and the wrong-class copy still fails.

The masks also take the held pins at their capture values into account. A
site that no launch source reaches with them at those values goes straight to
the search with the held pins free, which tells UH from RE. RE without a search still needs the site to be unreachable with only the tie
cells and the clocks known, so UH keeps its place ahead of RE.

Abort causes
------------

In release 1.2 the search left 20,027 transition faults of 1.0 AB. 19,988 of
them were never searched, because the budget of 12,000 faults was spent, and
39 stopped at an instance's conflict, propagation or size limit (that run did
not tell these apart). ``python -m atpg.compare_classes`` on the two fault
lists shows what the full search makes of them:

.. list-table::
   :header-rows: 1

   * - release 1.2 AB, now
     - faults
     - cause of the abort
   * - DT
     - 7,402
     - search limit only
   * - UX
     - 4,099
     - a macro output that is unknown: the test needs a read-data flop to
       load a known value at the launch
   * - RE
     - 8,285
     - no launch that reaches a capturing flop: cross-domain reads such as the
       command buffer's ``cmd_clk`` words read by ``clk``, and read
       multiplexers whose select cannot change while the capture is enabled
   * - UH
     - 177
     - a held pin: the launch passes the functional side of a reset
       multiplexer
   * - AB
     - 64
     - search limit

No AB fault of release 1.2 had forced inputs alone behind it. Those sites were
RE by the structure already, and they still are.

The report now counts AB by cause. For the new 1.0 set::

    class AB: 65
      AB, SAT budget reached before its search: 0
      AB, conflict or propagation limit: 47
      AB, instance over the node limit: 18
      AB, test not confirmed by fault simulation: 0
      AB launched from a flop of the pulsed domain: 47
      AB launched only through a macro output: 0
      AB with no launch at the held pins' capture values: 18

Attempts
--------

The largest cause was the budget, and a transition instance cost about a
second of Python, most of it in building the whole two-frame cone and in a
fresh solver for every call. Each attempt below is a transition-only run of
1.0 at 8 threads. The first one met the aim, and the other two brought the
pattern count down.

.. list-table::
   :header-rows: 1

   * - attempt
     - reason
     - test coverage
     - patterns
     - transition time
   * - release 1.2
     - budget of 12,000 faults
     - 72.89%
     - 2,874
     - 18.7 min
   * - 1: reduced instances, one solver per fault, budget of 48,000 faults
     - the budget left 19,988 faults unsearched
     - 85.86%
     - 4,866
     - 19.4 min
   * - 2: the cubes of a batch merged first-fit
     - each task of 32 faults compacted only its own tests
     - 85.86%
     - 4,580
     - 19.9 min
   * - 3: faults interleaved across tasks, cubes traced back from the test
     - neighbours need opposite values of the same flops, and a cube held
       about 1,600 of 5,335 controls
     - 85.86%
     - 3,806
     - 25.0 min

The reduced instance drops what the held pins, scan_en, the clocks and the tie
cells fix. Known nodes are constants, buffers, inverters and decided
multiplexers share their input's variables, a flop of another domain keeps its
Q, and both frames share the inputs. On 40 sampled release 1.2 AB faults the
first searches took 7.5 s instead of 48 s and gave the same classes. One
solver per fault answers the search with the macro outputs unknown, the
merges into open patterns and the UX proof, through one assumed literal.
Without the clause that no node is both 0 and 1, xnor trees hit the conflict
limit. A traced cube holds about 180 controls. Attempt 3's runs repeat
exactly, and ``make atpg-1.0`` wrote the same transition file as the trial.

Before and after
----------------

Transition, launch on capture, 112,790 collapsed faults in 1.0.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0, release 1.2
     - 1.0, this run
   * - DT, TI, UM, UH, UX, RE, AB
     - 77,207, 54, 2,642, 68, 5,984, 6,808, 20,027
     - 84,609, 54, 2,642, 245, 10,979, 14,196, 65
   * - fault coverage, test coverage (aim 85%)
     - 68.45%, 72.89%
     - 75.01%, 85.86%
   * - patterns: ``clk``, ``cmd_clk``, ``spi_sclk``
     - 2,874: 2,504, 304, 66
     - 3,806: 3,439, 301, 66
   * - tester time at 25 MHz
     - 88.4 ms
     - 117.0 ms

About 7 points of the gain are new detections and about 6 come from the
larger RE count, which leaves the denominator. With release 1.2's RE count
the new DT would give 79.87%. The stuck-at set stays at 96.81% test coverage
with 3,015 patterns.

Revision 1.1 was not run with this code, because the release run was due.
Its figures are still release 1.2's (73.46% transition test coverage with
2,949 patterns).

Checks
------

The two-frame redundancy proof (``scripts/redundancy_proof.py``) proved 18 of
20 sampled RE faults of release 1.2's 1.0 set. The other two were read-data
flops fed from a macro output, which this fix makes UX. On attempt 1's set,
whose classes equal the final ones but for one UX fault that is now AB, it
proved 40 of 40 (seeds 1 and 2). The proof holds scan_en and rst_n at their
capture values, so it does not tell RE from UH.

``make pattern-sim-1.0 THREADS=6`` simulated both 1.0 sets from the pads. The
stuck-at set passed: 3,015 patterns, 17,079,038 strobes, 0 mismatches. The
transition set passed: 3,806 patterns, 21,145,083 strobes, 0 mismatches. Both
took 25.6 minutes together.

Not run or still open
---------------------

- ``make atpg-1.1`` with this code, and so the 1.1 transition set, its
  simulation and its figures.
- The planted transition faults and the redundancy proof were not run on the
  final 1.0 set.
- ``make atpg-check-1.0`` was not run again, since the stuck-at file did not
  change.
- 65 faults stay AB at the conflict or size limit.
- A UH search still takes the loaded state of a flop behind an asserted reset
  as its value after the launch, a looser model than the silicon's. It can
  only make a fault UH that would be RE.
