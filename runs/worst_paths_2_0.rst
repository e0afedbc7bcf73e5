.. Written by scripts/worst_paths.py; edit the script, not this file.

Worst paths of revision 2.0
===========================

These are the worst paths of the whole sign-off run of revision 2.0 on the
layout of commit f4be5b8, before the release run (without --record), read from
its sign-off folder ``build/signoff/t128_pre`` (verdict SIGNOFF FAIL, routed
layout sha256 4d7fcf577fb5). Slack is in ns with 5% OCV and the extracted
parasitics of the run. Setup is read at the slow corner and hold at the fast
one, from the timing reports that sign-off wrote for each mode. Each worst
path is checked against sign-off's slack figure for its mode, so a report
without its worst path stops the record. Clock tree stages are cut from the
excerpts.

Setup at the slow corner
------------------------

func
~~~~

From ``u_core.u_rsp_if.rsp_data[2]$_DFF_PN0_`` to ``rsp_data[2]`` (group
rsp_clk): slack +1.4432 ns. The launching clock arrives at 3.178 ns, and the
data path takes 5.942 ns, 4.627 ns of it in ``pad_rsp_data_2/pad``
(sg13g2_IOPadOut16mA).

The output pad into the 10 pF board load takes most of the path, and the
forwarded rsp_clk, which leaves through the same pad type, gains most of it
back on the capture side. What is left is the register's clock-to-output and
the hold delay cells that repair put on the response outputs for the host's
hold at the fast corner. A later tap of rsp_clk on the tree, or fewer of those
cells, would move it at the cost of hold at the host, and a stronger pad would
not (the plan, section Output pads).

::

    Startpoint: u_core.u_rsp_if.rsp_data[2]$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: rsp_data[2] (output port clocked by rsp_clk)
    Path Group: rsp_clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
        ...
         8   68.6024    0.0462    0.0796    3.1707 ^ clkbuf_leaf_297__00578_/Y (sg13g2_inv_16)
                        0.0479    0.0070    3.1776 ^ u_core.u_rsp_if.rsp_data[2]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         2    6.4829    0.0718    0.3334    3.5111 ^ u_core.u_rsp_if.rsp_data[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         1    3.3807    0.0492    0.1674    3.6785 ^ scan_out_mux_2/X (sg13g2_mux2_1)
         1   45.1314    0.3019    0.8136    4.4921 ^ hold13922/X (sg13g2_dlygate4sd3_1)
         2 10000.0000    3.7487    4.6274    9.1194 ^ pad_rsp_data_2/pad (sg13g2_IOPadOut16mA)
                        2.8115    0.0000    9.1194 ^ rsp_data[2] (out)
                                            9.1194   data arrival time

                                 10.0000   10.0000   clock rsp_clk (rise edge)
        ...
         2 10000.0000    3.7482    4.0576   14.8052 ^ pad_rsp_clk/pad (sg13g2_IOPadOut16mA)
                        2.8112    0.0000   14.8052 ^ rsp_clk (out)
                                 -0.3000   14.5052   clock uncertainty
                                  0.0574   14.5626   clock reconvergence pessimism
                                 -4.0000   10.5626   output external delay
                                           10.5626   data required time
    -------------------------------------------------------------------------------------
                                           10.5626   data required time
                                           -9.1194   data arrival time
    -------------------------------------------------------------------------------------
                                            1.4432   slack (MET)

capture
~~~~~~~

From ``u_core.u_scoreboard.done[28][5]$_DFFE_PN0P_`` to ``rsp_data[2]`` (group
rsp_clk): slack +0.6770 ns. The launching clock arrives at 3.198 ns, and the
data path takes 6.687 ns, 4.627 ns of it in ``pad_rsp_data_2/pad``
(sg13g2_IOPadOut16mA).

In capture mode rsp_data[7:0] carry the scan outputs, so the path runs from
the last flop of a chain through its scan-out multiplexer to the output pad.
The flop drives the multiplexer over a long, rebuffered wire, on top of what
the functional output path has. Ending each chain at a flop next to its own
scan-out pad would give most of that stage back.

::

    Startpoint: u_core.u_scoreboard.done[28][5]$_DFFE_PN0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: rsp_data[2] (output port clocked by rsp_clk)
    Path Group: rsp_clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
        ...
         8   32.4716    0.0648    0.0835    3.1959 ^ clkbuf_leaf_572__00578_/Y (sg13g2_inv_4)
                        0.0649    0.0024    3.1983 ^ u_core.u_scoreboard.done[28][5]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
         3   87.7648    0.5604    0.7225    3.9207 ^ u_core.u_scoreboard.done[28][5]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
         1    3.6420    0.0627    0.3613    4.2820 ^ scan_out_buffer_2/X (sg13g2_buf_4)
         1    3.3807    0.0492    0.1627    4.4447 ^ scan_out_mux_2/X (sg13g2_mux2_1)
         1   45.1314    0.3019    0.8136    5.2583 ^ hold13922/X (sg13g2_dlygate4sd3_1)
         2 10000.0000    3.7487    4.6274    9.8856 ^ pad_rsp_data_2/pad (sg13g2_IOPadOut16mA)
                        2.8115    0.0000    9.8856 ^ rsp_data[2] (out)
                                            9.8856   data arrival time

                                 10.0000   10.0000   clock rsp_clk (rise edge)
        ...
         2 10000.0000    3.7482    4.0576   14.8052 ^ pad_rsp_clk/pad (sg13g2_IOPadOut16mA)
                        2.8112    0.0000   14.8052 ^ rsp_clk (out)
                                 -0.3000   14.5052   clock uncertainty
                                  0.0574   14.5626   clock reconvergence pessimism
                                 -4.0000   10.5626   output external delay
                                           10.5626   data required time
    -------------------------------------------------------------------------------------
                                           10.5626   data required time
                                           -9.8856   data arrival time
    -------------------------------------------------------------------------------------
                                            0.6770   slack (MET)

shift
~~~~~

From ``u_core.u_cmd_if.cmd_ready$_DFF_PN0_`` to ``cmd_ready`` (group path
delay): slack +4.3636 ns. The launching clock arrives at 0.000 ns, and the
data path takes 5.636 ns, 4.647 ns of it in ``pad_cmd_ready/pad``
(sg13g2_IOPadOut16mA).

cmd_ready is an asynchronous level, bounded at 10 ns from its cmd_clk flop to
the pin with clock latency ignored, and most of the bound goes to the output
pad into 10 pF. The bound is the same in every mode and is the worst path only
in shift, whose clocks run at 40 ns. A flop nearer the pad would give back the
rebuffered wire, and nothing else in the core would move it.

::

    Startpoint: u_core.u_cmd_if.cmd_ready$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by cmd_clk)
    Endpoint: cmd_ready (output port)
    Path Group: path delay
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                        0.0448    0.0000    0.0000 ^ u_core.u_cmd_if.cmd_ready$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         2   50.9445    0.3316    0.5490    0.5490 ^ u_core.u_cmd_if.cmd_ready$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         1   91.2895    0.2986    0.4400    0.9890 ^ rebuffer7621/X (sg13g2_buf_2)
         2 10000.0000    3.7487    4.6474    5.6364 ^ pad_cmd_ready/pad (sg13g2_IOPadOut16mA)
                        2.8115    0.0000    5.6364 ^ cmd_ready (out)
                                            5.6364   data arrival time

                                 10.0000   10.0000   max_delay
                                  0.0000   10.0000   output external delay
                                           10.0000   data required time
    -------------------------------------------------------------------------------------
                                           10.0000   data required time
                                           -5.6364   data arrival time
    -------------------------------------------------------------------------------------
                                            4.3636   slack (MET)

mbist
~~~~~

The same path as in func mode, with the same slack (+1.4432 ns).

Hold at the fast corner
-----------------------

func
~~~~

From ``spi_mosi`` to ``u_core.u_spi_if.shift_in[0]$_DFF_PP0_`` (group
spi_clk): slack +0.0829 ns. The launching clock arrives at 0.000 ns, and the
data path takes 0.408 ns, 0.330 ns of it in ``hold13930/X``
(sg13g2_dlygate4sd3_1).

spi_mosi has no minimum input delay against the spi_sclk pin, while the SPI
flops' clock arrives through the spi_clk tree, so the input pad and one hold
delay cell that repair put before the shift register's first flop must cover
the tree's insertion delay at the fast corner. A shallower spi_clk tree would
need less of it.

::

    Startpoint: spi_mosi (input port clocked by spi_clk)
    Endpoint: u_core.u_spi_if.shift_in[0]$_DFF_PP0_
              (rising edge-triggered flip-flop clocked by spi_clk)
    Path Group: spi_clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock spi_clk (rise edge)
        ...
                                  0.0000    0.0000 ^ input external delay
         2  196.2620    1.0000    0.0000    0.0000 ^ spi_mosi (in)
         3  122.1197    0.1687    0.0781    0.0781 ^ pad_spi_mosi/p2c (sg13g2_IOPadIn)
         1    3.4619    0.0239    0.3297    0.4078 ^ hold13930/X (sg13g2_dlygate4sd3_1)
                        0.0239    0.0001    0.4079 ^ u_core.u_spi_if.shift_in[0]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                                            0.4079   data arrival time

                                  0.0000    0.0000   clock spi_clk (rise edge)
        ...
         8   33.5621    0.0155    0.0541    0.3752 ^ clkbuf_leaf_11__00626_/X (sg13g2_buf_16)
                        0.0155    0.0014    0.3766 ^ u_core.u_spi_if.shift_in[0]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    0.4266   clock uncertainty
                                  0.0000    0.4266   clock reconvergence pessimism
                                 -0.1016    0.3250   library hold time
                                            0.3250   data required time
    -------------------------------------------------------------------------------------
                                            0.3250   data required time
                                           -0.4079   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0829   slack (MET)

capture
~~~~~~~

The same path as in func mode, with the same slack (+0.0829 ns).

shift
~~~~~

From ``u_core.u_engine2.compare_key[38]$_DFF_PN0_`` to
``u_core.u_engine0.u_queue.storage[2][31]$_DFFE_PN0P_`` (group clk): slack
+0.0940 ns. The launching clock arrives at 1.397 ns, and the data path takes
0.142 ns, 0.141 ns of it in ``u_core.u_engine2.compare_key[38]$_DFF_PN0_/Q``
(sg13g2_sdfrbpq_1).

A scan hop from one flop's output straight into the next flop's scan input,
with no cell between, and the capturing flop on a later clock leaf, on another
gated branch of the tree. The launching flop's clock-to-output alone covers
that skew and the hold time. A hold buffer on the hop, or a chain order that
keeps neighbours on one branch, would move it.

::

    Startpoint: u_core.u_engine2.compare_key[38]$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_core.u_engine0.u_queue.storage[2][31]$_DFFE_PN0P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
        ...
         7   31.8388    0.0294    0.0362    1.3957 ^ clkbuf_leaf_25__00621_/Y (sg13g2_inv_4)
                        0.0295    0.0017    1.3974 ^ u_core.u_engine2.compare_key[38]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         2   11.8245    0.0369    0.1408    1.5382 v u_core.u_engine2.compare_key[38]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
                        0.0369    0.0008    1.5390 v u_core.u_engine0.u_queue.storage[2][31]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)
                                            1.5390   data arrival time

                                  0.0000    0.0000   clock clk (rise edge)
        ...
         6   31.2900    0.0302    0.0444    1.5655 ^ clkbuf_leaf_37__00623_/Y (sg13g2_inv_4)
                        0.0304    0.0022    1.5677 ^ u_core.u_engine0.u_queue.storage[2][31]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    1.6177   clock uncertainty
                                 -0.0782    1.5395   clock reconvergence pessimism
                                 -0.0945    1.4450   library hold time
                                            1.4450   data required time
    -------------------------------------------------------------------------------------
                                            1.4450   data required time
                                           -1.5390   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0940   slack (MET)

mbist
~~~~~

The same path as in func mode, with the same slack (+0.0829 ns).

Table read
----------

Sign-off's reports keep only the worst few paths of each group, and no table
read is among them, so this path comes from a timing session of its own
(scripts/table_read_path.tcl): the routed database and the slow-corner SPEF of
the sign-off folder, the func constraints and the libraries that sign-off
reads at that corner. The session's worst setup slack, +1.4432 ns, is
sign-off's own.

.. list-table::
   :header-rows: 1

   * - table
     - worst endpoint
     - slack (ns)
   * - ``u_table0``
     - ``u_core.u_table0.rdata[41]$_DFF_PN0_/D``
     - +2.2762
   * - ``u_table1``
     - ``u_core.u_table1.rdata[2]$_DFF_PN0_/D``
     - +2.4388
   * - ``u_table2``
     - ``u_core.u_table2.rdata[15]$_DFF_PN0_/D``
     - +2.2761
   * - ``u_table3``
     - ``u_core.u_table3.rdata[4]$_DFF_PN0_/D``
     - +1.9655

From ``u_core.u_table3.u_sram`` to ``u_core.u_table3.rdata[4]$_DFF_PN0_``
(group clk): slack +1.9655 ns. The launching clock arrives at 2.305 ns, and
the data path takes 8.030 ns, 7.754 ns of it in
``u_core.u_table3.u_sram/A_DOUT[4]`` (RM_IHPSG13_1P_1024x64_c2_bm_bist).

The table memory's clock-to-output, about 7.7 ns with the late derate, takes
most of the period, and the buffers that its small output capacitance limit
brings between pin and flop add the rest. The memory clock is built about 1 ns
ahead of the read-data registers, which gives the read that time back. More
memory clock lead would move it, bounded by hold at the memory's inputs at the
fast corner.

::

    Startpoint: u_core.u_table3.u_sram
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_core.u_table3.rdata[4]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
        ...
         2    0.0295    0.0444    0.1432    2.3024 ^ clkbuf_leaf_7__00578_/X (sg13g2_buf_8)
                        0.0593    0.0028    2.3052 ^ u_core.u_table3.u_sram/A_CLK (RM_IHPSG13_1P_1024x64_c2_bm_bist)
         1    0.0383    0.1211    7.7542   10.0593 ^ u_core.u_table3.u_sram/A_DOUT[4] (RM_IHPSG13_1P_1024x64_c2_bm_bist)
                        0.0908    0.0029   10.0622 ^ max_cap14514/A (sg13g2_buf_8)
         1    0.0307    0.0454    0.1483   10.2105 ^ max_cap14514/X (sg13g2_buf_8)
                        0.0459    0.0052   10.2157 ^ max_cap12677/A (sg13g2_buf_8)
         1    0.0222    0.0383    0.1169   10.3327 ^ max_cap12677/X (sg13g2_buf_8)
                        0.0384    0.0022   10.3349 ^ u_core.u_table3.rdata[4]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                           10.3349   data arrival time

                                 10.0000   10.0000   clock clk (rise edge)
        ...
         8    0.0701    0.0469    0.0566   12.8375 ^ clkbuf_leaf_91__00578_/Y (sg13g2_inv_16)
                        0.0480    0.0052   12.8427 ^ u_core.u_table3.rdata[4]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                 -0.3000   12.5427   clock uncertainty
                                  0.0768   12.6194   clock reconvergence pessimism
                                 -0.3190   12.3004   library setup time
                                           12.3004   data required time
    -------------------------------------------------------------------------------------
                                           12.3004   data required time
                                          -10.3349   data arrival time
    -------------------------------------------------------------------------------------
                                            1.9655   slack (MET)

Not read
--------

The typical corner, hold at the slow corner and setup at the fast one are not
read here, nor any path but the worst of each mode. The table read is timed in
func mode at the slow corner alone.
