First clock tree
================

The clock tree stage (``make cts``, 8 threads) on the placement of the
netlist with 5,299 scan flops. It places the spare sets, builds the trees of
``clk``, ``cmd_clk`` and ``spi_clk`` with at most 8 sinks a leaf, hands
``rsp_clk`` its own tap, reads the constraints again behind the tree and
repairs timing in all four modes at the slow and the fast corner. The stage
takes about 30 s.

Memory clocks
-------------

The first tree, built by the stock builder with every sink balanced, clocked
the memories with their registers. The memories' hold times at the slow
corner are 0.85 to 1.2 ns (``hold_rising`` on A_ADDR, A_DIN and the controls,
RM_IHPSG13_1P_1024x64_c2_bm_bist, slow_1p08V_125C), and their setup times are
negative by about as much, so every input missed hold::

    reg to macro  min worst  -0.702  u_core.u_gather1.gen_sram.u_sram/A_DIN[2]   (slow)
    reg to macro  min worst  -0.284  u_core.u_gather3.gen_sram.u_sram/A_DIN[0]   (fast)

Repair would have put about 1 ns of delay on some 600 memory inputs. Instead
every memory clock pin, the BIST pins behind the collars' clock gates too,
gets a latency of -1.0 ns that the tree builds as skew. The table reads gain
the same 1 ns.

The placement had also buffered all 320 read-data pins of the single-port
memories, because the platform's copies of their Liberty state the pins'
capacitance limit as 6.4e-14 pF. The flow now reads the kit's own views,
which state 0.064 pF, and the read-data registers sit on the pins unbuffered.

Forwarded clock
---------------

The builder hangs the ``rsp_clk`` pad on a leaf beside the registers, which
balances it with the response registers and left hold at the host at
-0.43 ns at the fast corner: the 16 mA pad rises 0.6 ns slower into 10 pF
than a data pad falls. The builder heeds no latency on a pad pin, so the
spare flop nearest the pad (``spare_46_4``, 215 um away) takes a latency of
-1.9 ns, and after the tree a buffer beside it drives the pad from its net.
Each corner is then judged in a session of its own::

    forwarded_clock: slow, rsp_clk 1.577 ns ahead of the 18 response registers, output setup 1.651 ns, hold at the host 2.035 ns
    forwarded_clock: fast, rsp_clk 0.734 ns ahead of the 18 response registers, output setup 3.914 ns, hold at the host 0.640 ns

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - stock tree
     - this stage
   * - ``clk`` register latency, slow
     - 2.37 to 2.47 ns
     - 2.46 to 2.55 ns, mean 2.50
   * - ``clk`` register latency, fast
     - 
     - 1.15 to 1.33 ns, mean 1.24
   * - ``cmd_clk``, ``spi_clk`` latency, slow
     - 1.22, 1.14 ns
     - 1.02 to 1.05, 1.14 to 1.15 ns
   * - memory clock pins, slow
     - with the registers
     - 1.49 to 1.62 ns
   * - hold into the memories, slow / fast
     - -0.70 / -0.28 ns
     - met, after repair
   * - hold at the host, fast
     - -0.43 ns
     - +0.64 ns
   * - func setup / hold, slow
     - +1.30 / -0.96 ns, worst of both corners, before repair
     - +0.541 / +0.295 ns
   * - func setup / hold, fast
     - 
     - +2.970 / +0.101 ns
   * - shift setup / hold, slow
     - 
     - -9.360 / -0.793 ns
   * - capture setup, slow
     - 
     - -3.671 ns
   * - standard cells, area
     - 
     - 31,096, 580,532 um2

TNS in the functional modes is 0. The ``scan_en`` net keeps the buffer tree
of placement: 1,025 buffers, at most 8 loads a net. The 56 spare sets of 9
cells are 1.73% of the instances when placed (1.60% after routing), and no
point of the core is farther than 245.5 um from a set.

Open
----

The test modes miss for reasons in their constraints, recorded in
:doc:`test_modes`. The register spread of ``clk`` at the fast corner, 183 ps,
is larger than at the slow one and was not looked into; sign-off's port skew
is 39 ps at most.
