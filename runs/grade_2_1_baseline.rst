Baseline of the 120 MHz grade on the 2.0 layout
================================================

Before laying out revision 2.1 we timed the routed layout of revision 2.0
(DEF 4d7fcf577fb5, rebuilt from the committed files) at 8.333 ns. The run is
``make rev2_1-baseline``: sign-off's timing groups of the 2.1 configuration
on the 2.0 layout (``signoff run signoff/amasya_2_1.toml --only timing -D
layout=...``, sign-off version 1.6d), then one timing session of our own for
each mode and corner (scripts/path_classes.tcl) on sign-off's own exported
layout and extracted parasitics. Each session reads the same libraries and
the mode's file in constraints/grade_2_1, times every endpoint and sorts it
into a path class by its start, end and clocks. The worst slack of every one
of the twelve sessions equals sign-off's to the last digit given (func
-0.22382 ns and capture -0.99002 ns at the slow corner, hold +0.08286 ns at
the fast one), so the lists below are the paths that sign-off judged.

Sign-off's verdict on the 2.0 layout at 120 MHz::

    PASS  parasitics   3 of 3 items passed
    PASS  electrical   37 of 37 items passed
    FAIL  slack        69 of 72 items passed
      fail output_setup/func/slow_1p08V_125C: -0.22382 ns, u_core.u_rsp_if.rsp_data[2]$_DFF_PN0_/Q
           to rsp_data[2]; 12 of 20 endpoints miss, by 1.311 ns in all
      fail output_setup/capture/slow_1p08V_125C: -0.99002 ns, u_core.u_scoreboard.done[28][5]$_DFFE_PN0P_/Q
           to rsp_data[2]; 16 of 19 endpoints miss, by 3.915 ns in all
      fail output_setup/mbist/slow_1p08V_125C: -0.22382 ns (as func)
    PASS  corners, clocks, exceptions, sdc, constrained
    figures: period_ns=8.333 setup_slack_ns=-0.99002 hold_slack_ns=0.082863 timed_endpoints=54315

Endpoints by class
------------------

Setup at the slow corner, func mode (mbist gives the same figures, with the
memory reads on the self-test's path; capture differs only in its scan-out
row). "Within 1 ns" counts endpoints with less than 1 ns of slack.

=============================  =======  ========  =======  =========  ===================================
Class                          Timed    Within    Failing  Worst, ns  What limits it
                                        1 ns
=============================  =======  ========  =======  =========  ===================================
Response output (func, mbist)  18       18        12       -0.224     16 mA pad into 10 pF (4.63 ns),
                                                                      a 0.81 ns hold delay cell, and the
                                                                      forwarded clock 2.2 ns ahead
Scan-out at a response pad     17       16        16       -0.990     the chain's last flop across the
(capture)                                                             core (0.72 ns into its wire, 0.36 ns
                                                                      buffer), then the same pad
Table read                     256      256       0        +0.299     7.75 ns clock to output, with the
                                                                      memory clocked 0.54 ns ahead
Other logic                    13,543   89        0        +0.342     scoreboard head to the retire
                                                                      compare, 24 cells
Context input                  141      1         0        +0.591     dispatcher pointer to A_MEN
Command capture                34       13        0        +0.830     4.5 ns input budget, pad and wire
Table input                    616      1         0        +0.984     queue pointer to A_ADDR
Gather read (2P 512x32)        128      0         0        +1.287     7.04 ns clock to output
Other input (scan_en bound)    7,847    0         0        +1.466     one core period from the pin
Crossings                      198      0         0        +2.135     SPI address to the held read data,
                                                                      one core period
Other output (cmd_ready)       2        0         0        +2.697     one core period
Context read                   64       0         0        +2.924     256x64 clock to output
Gather input                   396      0         0        +2.999
=============================  =======  ========  =======  =========  ===================================

Hold at the fast corner, func mode: no endpoint fails. The worst are the SPI
input (+0.083 ns, spi_mosi to the first shift flop), other logic (+0.114
ns), command capture (+0.156 ns), the memory inputs (+0.172 to +0.177 ns on
the BIST address pins) and the response outputs (+0.842 ns). The memory reads
keep more than 1.28 ns of hold. Shift mode has +0.094 ns (a scan path into a
queue flop) at the fast corner and +2.697 ns of setup at the slow one.

Worst paths
-----------

Response output, func, slow corner (clock tree levels left out)::

     0.000    0.000 ^ clk (in)
     0.140    0.140 ^ pad_clk/p2c (sg13g2_IOPadIn)
     0.080    3.171 ^ clkbuf_leaf_297__00578_/Y (sg13g2_inv_16)
     0.333    3.511 ^ u_core.u_rsp_if.rsp_data[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     0.167    3.679 ^ scan_out_mux_2/X (sg13g2_mux2_1)
     0.814    4.492 ^ hold13922/X (sg13g2_dlygate4sd3_1)
     4.627    9.119 ^ pad_rsp_data_2/pad (sg13g2_IOPadOut16mA)
                       rsp_clk: clkbuf_leaf_0 at 8.950, rsp_clk_driver 9.081,
     4.058   13.138 ^ pad_rsp_clk/pad (sg13g2_IOPadOut16mA)
    -0.300, +0.057 CRPR, -4.000 output delay     8.896 required, -0.224 slack

Scan-out at rsp_data[2], capture, slow corner::

     0.722    3.921 ^ u_core.u_scoreboard.done[28][5]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
     0.361    4.282 ^ scan_out_buffer_2/X (sg13g2_buf_4)
     0.163    4.445 ^ scan_out_mux_2/X (sg13g2_mux2_1)
     0.814    5.258 ^ hold13922/X (sg13g2_dlygate4sd3_1)
     4.627    9.886 ^ pad_rsp_data_2/pad (sg13g2_IOPadOut16mA)
                                                 8.896 required, -0.990 slack

Table read, func, slow corner::

     0.161    2.302 ^ clkbuf_leaf_7__00578_/X (sg13g2_buf_8)
     7.754   10.059 ^ u_core.u_table3.u_sram/A_DOUT[4] (RM_IHPSG13_1P_1024x64_c2_bm_bist)
     0.151   10.211 ^ max_cap14514/X (sg13g2_buf_8)
     0.122   10.333 ^ max_cap12677/X (sg13g2_buf_8)
              capture flop clock 11.176, -0.300, +0.077 CRPR, -0.319 setup
                                                10.633 required, +0.299 slack

Gather read, func, slow corner::

     0.175    2.292 ^ clkbuf_leaf_9__00578_/X (sg13g2_buf_4)
     7.035    9.329 ^ u_core.u_gather2.gen_sram.u_sram/B_DOUT[31] (RM_IHPSG13_2P_512x32_c2_bm_bist)
              capture flop clock 11.195              10.623 required, +1.287 slack

What it decides
---------------

No register-to-register path fails at 120 MHz, so revision 2.1 needs no RTL
change: the logic classes keep +0.34 ns (other logic), +0.30 ns (table read)
and +1.29 ns (gather read), and the crossings and asynchronous ports keep
more than 2 ns under the one-period bound. Every miss is at the response
pads, and both classes are layout:

- The response outputs lose 0.22 ns because the forwarded clock taps the
  tree about 2.2 ns ahead of the response registers at the slow corner. That
  lead was set for 100 MHz to keep hold at the host, and the fast corner has
  0.84 ns of that hold left. A smaller tap lead moves both together, with the
  hold delay cells on the outputs as the other half of the window.
- The scan-out paths in capture lose another 0.77 ns in the wire from a
  chain's last flop across the core to the scan-out multiplexer. Ending each
  chain at the flop of its clock nearest its pad removes that wire.

The table read passes with 0.30 ns, and its clock to output is the memory's
own. More memory clock lead on the tables moves that margin to the table
inputs, which have 0.98 ns of setup at the slow corner and hold of more than
2 ns at the read-data flops at the fast one.

The clock reaches its registers 3.2 ns after the pin at the slow corner
(0.14 ns in the pad, then 22 buffer levels). The depth comes from the lead
that the tree builds for the memories and for the forwarded clock, since it
builds latency as skew. It costs the response outputs only through the tap's
lead, and the command inputs are captured on cmd_clk, whose own tree is
1.1 ns deep.

Not checked here
----------------

The memory views time the read data from A_CLK alone (A_DOUT has no arc from
A_BIST_CLK), so the MBIST reads are timed as functional reads, while the
BIST clock pins carry only the setup and hold checks of the BIST inputs. The
self-test's gate-level run at 120 MHz covers the rest. Synthesis's own
estimate of the event counters (-2.27 ns on u_response_count without wires)
did not hold on the layout, where they are inside "other logic".
