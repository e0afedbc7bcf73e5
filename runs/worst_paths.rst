.. Written by scripts/worst_paths.py; edit the script, not this file.

Worst paths
===========

These are the worst paths of the release 1.0 run (:doc:`release_1_0`), make
signoff THREADS=8 from a clean checkout of commit 6eef1d9, read from its
sign-off folder ``build/signoff/amasya`` (verdict SIGNOFF OPEN, routed layout
sha256 4c806e5511bb). Slack is in ns with 5% OCV and the extracted parasitics
of the run. Setup is read at the slow corner and hold at the fast one, from
the timing reports that sign-off wrote for each mode. Each worst path is
checked against sign-off's slack figure for its mode, so a report without its
worst path stops the record. Clock tree stages are cut from the excerpts.

Setup at the slow corner
------------------------

func
~~~~

From ``u_core.u_rsp_if.rsp_data[14]$_DFF_PN0_`` to ``rsp_data[14]`` (group
rsp_clk): slack +1.8280 ns. The launching clock arrives at 2.607 ns, and the
data path takes 6.145 ns, 4.625 ns of it in ``pad_rsp_data_14/pad``
(sg13g2_IOPadOut16mA).

The output pad into the 10 pF board load takes most of the path, and the
forwarded rsp_clk, which leaves through the same pad type, gains most of it
back on the capture side. What is left is the register's clock-to-output and
the hold delay cells that repair put on the response outputs for the host's
hold at the fast corner. A later tap of rsp_clk on the tree, or fewer of those
cells, would move it at the cost of hold at the host, and a stronger pad would
not (the plan, section Output pads).

::

    Startpoint: u_core.u_rsp_if.rsp_data[14]$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: rsp_data[14] (output port clocked by rsp_clk)
    Path Group: rsp_clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
        ...
         3   25.8442    0.0563    0.0862    2.6069 ^ clkbuf_leaf_244__00586_/Y (sg13g2_inv_4)
                        0.0563    0.0006    2.6075 ^ u_core.u_rsp_if.rsp_data[14]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         2   14.0245    0.1152    0.3800    2.9875 ^ u_core.u_rsp_if.rsp_data[14]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         1    2.2511    0.0369    0.3315    3.3190 ^ hold10925/X (sg13g2_dlygate4sd2_1)
         1   45.1919    0.3032    0.8084    4.1274 ^ hold10926/X (sg13g2_dlygate4sd3_1)
         2 10000.0000    3.7487    4.6247    8.7521 ^ pad_rsp_data_14/pad (sg13g2_IOPadOut16mA)
                        2.8115    0.0000    8.7521 ^ rsp_data[14] (out)
                                            8.7521   data arrival time

                                 10.0000   10.0000   clock rsp_clk (rise edge)
        ...
         2 10000.0000    3.7482    4.0684   14.8297 ^ pad_rsp_clk/pad (sg13g2_IOPadOut16mA)
                        2.8112    0.0000   14.8297 ^ rsp_clk (out)
                                 -0.3000   14.5297   clock uncertainty
                                  0.0505   14.5802   clock reconvergence pessimism
                                 -4.0000   10.5802   output external delay
                                           10.5802   data required time
    -------------------------------------------------------------------------------------
                                           10.5802   data required time
                                           -8.7521   data arrival time
    -------------------------------------------------------------------------------------
                                            1.8280   slack (MET)

capture
~~~~~~~

From ``u_core.u_rsp_if.rsp_data[12]$_DFF_PN0_`` to ``rsp_data[3]`` (group
rsp_clk): slack +0.8563 ns. The launching clock arrives at 2.637 ns, and the
data path takes 7.087 ns, 4.628 ns of it in ``pad_rsp_data_3/pad``
(sg13g2_IOPadOut16mA).

In capture mode rsp_data[7:0] carry the scan outputs, so the path runs from
the last flop of a chain through its scan-out multiplexer to the output pad.
The flop drives the multiplexer over a long, rebuffered wire, on top of what
the functional output path has. Ending each chain at a flop next to its own
scan-out pad would give most of that stage back.

::

    Startpoint: u_core.u_rsp_if.rsp_data[12]$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: rsp_data[3] (output port clocked by rsp_clk)
    Path Group: rsp_clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
        ...
         7   29.6823    0.0659    0.0953    2.6349 ^ clkbuf_leaf_241__00586_/Y (sg13g2_inv_4)
                        0.0660    0.0020    2.6369 ^ u_core.u_rsp_if.rsp_data[12]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
         2    4.6340    0.0640    0.3672    3.0041 ^ u_core.u_rsp_if.rsp_data[12]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
         1  138.1148    0.8714    0.7154    3.7195 ^ rebuffer5993/X (sg13g2_buf_1)
         1    3.4173    0.0731    0.4622    4.1817 ^ scan_out_mux_3/X (sg13g2_mux2_2)
         1    1.7900    0.0294    0.1122    4.2939 ^ hold11854/X (sg13g2_buf_1)
         1   45.2765    0.3028    0.8019    5.0958 ^ hold10945/X (sg13g2_dlygate4sd3_1)
         2 10000.0000    3.7487    4.6281    9.7239 ^ pad_rsp_data_3/pad (sg13g2_IOPadOut16mA)
                        2.8115    0.0000    9.7239 ^ rsp_data[3] (out)
                                            9.7239   data arrival time

                                 10.0000   10.0000   clock rsp_clk (rise edge)
        ...
         2 10000.0000    3.7482    4.0684   14.8297 ^ pad_rsp_clk/pad (sg13g2_IOPadOut16mA)
                        2.8112    0.0000   14.8297 ^ rsp_clk (out)
                                 -0.3000   14.5297   clock uncertainty
                                  0.0505   14.5802   clock reconvergence pessimism
                                 -4.0000   10.5802   output external delay
                                           10.5802   data required time
    -------------------------------------------------------------------------------------
                                           10.5802   data required time
                                           -9.7239   data arrival time
    -------------------------------------------------------------------------------------
                                            0.8563   slack (MET)

shift
~~~~~

From ``u_core.u_cmd_if.cmd_ready$_DFF_PN0_`` to ``cmd_ready`` (group path
delay): slack +4.0513 ns. The launching clock arrives at 0.000 ns, and the
data path takes 5.949 ns, 4.822 ns of it in ``pad_cmd_ready/pad``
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
                        0.0502    0.0000    0.0000 ^ u_core.u_cmd_if.cmd_ready$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         2   46.9057    0.3069    0.5350    0.5350 ^ u_core.u_cmd_if.cmd_ready$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         1   87.7571    0.5589    0.5912    1.1262 ^ rebuffer5303/X (sg13g2_buf_1)
         2 10000.0000    3.7487    4.8225    5.9487 ^ pad_cmd_ready/pad (sg13g2_IOPadOut16mA)
                        2.8115    0.0000    5.9487 ^ cmd_ready (out)
                                            5.9487   data arrival time

                                 10.0000   10.0000   max_delay
                                  0.0000   10.0000   output external delay
                                           10.0000   data required time
    -------------------------------------------------------------------------------------
                                           10.0000   data required time
                                           -5.9487   data arrival time
    -------------------------------------------------------------------------------------
                                            4.0513   slack (MET)

mbist
~~~~~

The same path as in func mode, with the same slack (+1.8280 ns).

Hold at the fast corner
-----------------------

func
~~~~

From ``u_core.u_engine0.read_key[29]$_DFF_PN0_`` to
``u_core.u_engine0.compare_key[29]$_DFF_PN0_`` (group clk): slack +0.1364 ns.
The launching clock arrives at 1.067 ns, and the data path takes 0.131 ns,
0.131 ns of it in ``u_core.u_engine0.read_key[29]$_DFF_PN0_/Q``
(sg13g2_sdfrbpq_1).

Two flops joined by a wire with no logic between, the capturing one on a later
leaf of the same gated clock. The launching flop's clock-to-output covers that
skew and the hold time with the margin shown. A hold buffer, or both flops on
one leaf, would move it.

::

    Startpoint: u_core.u_engine0.read_key[29]$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_core.u_engine0.compare_key[29]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
        ...
         8   40.7321    0.0209    0.0273    1.0639 ^ clkbuf_leaf_11__00589_/Y (sg13g2_inv_8)
                        0.0218    0.0031    1.0670 ^ u_core.u_engine0.read_key[29]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         2    7.8577    0.0288    0.1310    1.1980 v u_core.u_engine0.read_key[29]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
                        0.0288    0.0002    1.1982 v u_core.u_engine0.compare_key[29]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                            1.1982   data arrival time

                                  0.0000    0.0000   clock clk (rise edge)
        ...
         8   46.2374    0.0239    0.0331    1.2045 ^ clkbuf_leaf_18__00589_/Y (sg13g2_inv_8)
                        0.0250    0.0041    1.2086 ^ u_core.u_engine0.compare_key[29]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    1.2586   clock uncertainty
                                 -0.1005    1.1581   clock reconvergence pessimism
                                 -0.0963    1.0618   library hold time
                                            1.0618   data required time
    -------------------------------------------------------------------------------------
                                            1.0618   data required time
                                           -1.1982   data arrival time
    -------------------------------------------------------------------------------------
                                            0.1364   slack (MET)

capture
~~~~~~~

The same path as in func mode, with the same slack (+0.1364 ns).

shift
~~~~~

From ``u_core.u_engine0.read_key[37]$_DFF_PN0_`` to
``u_core.u_engine1.compare_key[35]$_DFF_PN0_`` (group clk): slack +0.0882 ns.
The launching clock arrives at 1.091 ns, and the data path takes 0.141 ns,
0.141 ns of it in ``u_core.u_engine0.read_key[37]$_DFF_PN0_/Q``
(sg13g2_sdfrbpq_1).

A scan hop from one flop's output straight into the next flop's scan input,
with no cell between, and the capturing flop on a later clock leaf, on another
gated branch of the tree. The launching flop's clock-to-output alone covers
that skew and the hold time. A hold buffer on the hop, or a chain order that
keeps neighbours on one branch, would move it.

::

    Startpoint: u_core.u_engine0.read_key[37]$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_core.u_engine1.compare_key[35]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
        ...
         8   41.6211    0.0348    0.0374    1.0879 ^ clkbuf_leaf_23__00589_/Y (sg13g2_inv_4)
                        0.0351    0.0026    1.0905 ^ u_core.u_engine0.read_key[37]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         2   10.6699    0.0344    0.1408    1.2313 v u_core.u_engine0.read_key[37]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
                        0.0345    0.0006    1.2319 v u_core.u_engine1.compare_key[35]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
                                            1.2319   data arrival time

                                  0.0000    0.0000   clock clk (rise edge)
        ...
         8   35.0469    0.0333    0.0480    1.2159 ^ clkbuf_leaf_35__00590_/Y (sg13g2_inv_4)
                        0.0336    0.0023    1.2182 ^ u_core.u_engine1.compare_key[35]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    1.2682   clock uncertainty
                                 -0.0310    1.2373   clock reconvergence pessimism
                                 -0.0935    1.1437   library hold time
                                            1.1437   data required time
    -------------------------------------------------------------------------------------
                                            1.1437   data required time
                                           -1.2319   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0882   slack (MET)

mbist
~~~~~

The same path as in func mode, with the same slack (+0.1364 ns).

Table read
----------

Sign-off's reports keep only the worst few paths of each group, and no table
read is among them, so this path comes from a timing session of its own
(scripts/table_read_path.tcl): the routed database and the slow-corner SPEF of
the sign-off folder, the func constraints and the libraries that sign-off
reads at that corner. The session's worst setup slack, +1.8280 ns, is
sign-off's own.

.. list-table::
   :header-rows: 1

   * - table
     - worst endpoint
     - slack (ns)
   * - ``u_table0``
     - ``u_core.u_table0.rdata[30]$_DFF_PN0_/D``
     - +2.2875
   * - ``u_table1``
     - ``u_core.u_table1.rdata[29]$_DFF_PN0_/D``
     - +2.3308
   * - ``u_table2``
     - ``u_core.u_table2.rdata[12]$_DFF_PN0_/D``
     - +2.0419
   * - ``u_table3``
     - ``u_core.u_table3.rdata[57]$_DFF_PN0_/D``
     - +2.4909

From ``u_core.u_table2.u_sram`` to ``u_core.u_table2.rdata[12]$_DFF_PN0_``
(group clk): slack +2.0419 ns. The launching clock arrives at 1.566 ns, and
the data path takes 8.242 ns, 7.738 ns of it in
``u_core.u_table2.u_sram/A_DOUT[12]`` (RM_IHPSG13_1P_1024x64_c2_bm_bist).

The table memory's clock-to-output, about 7.7 ns with the late derate, takes
most of the period, and the buffers that its small output capacitance limit
brings between pin and flop add the rest. The memory clock is built about 1 ns
ahead of the read-data registers, which gives the read that time back. More
memory clock lead would move it, bounded by hold at the memory's inputs at the
fast corner.

::

    Startpoint: u_core.u_table2.u_sram
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_core.u_table2.rdata[12]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
        ...
         1    0.0112    0.0305    0.1070    1.5646 ^ clkbuf_leaf_8__00586_/X (sg13g2_buf_8)
                        0.0407    0.0009    1.5656 ^ u_core.u_table2.u_sram/A_CLK (RM_IHPSG13_1P_1024x64_c2_bm_bist)
         1    0.0325    0.1076    7.7383    9.3039 ^ u_core.u_table2.u_sram/A_DOUT[12] (RM_IHPSG13_1P_1024x64_c2_bm_bist)
                        0.0807    0.0022    9.3061 ^ max_cap11599/A (sg13g2_buf_1)
         1    0.0333    0.2188    0.2629    9.5690 ^ max_cap11599/X (sg13g2_buf_1)
                        0.2189    0.0044    9.5734 ^ rebuffer5299/A (sg13g2_buf_1)
         1    0.0150    0.1101    0.2329    9.8063 ^ rebuffer5299/X (sg13g2_buf_1)
                        0.1102    0.0013    9.8076 ^ u_core.u_table2.rdata[12]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                            9.8076   data arrival time

                                 10.0000   10.0000   clock clk (rise edge)
        ...
         8    0.0746    0.0495    0.0589   12.4209 ^ clkbuf_leaf_32__00586_/Y (sg13g2_inv_16)
                        0.0513    0.0067   12.4277 ^ u_core.u_table2.rdata[12]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                 -0.3000   12.1277   clock uncertainty
                                  0.0648   12.1925   clock reconvergence pessimism
                                 -0.3430   11.8495   library setup time
                                           11.8495   data required time
    -------------------------------------------------------------------------------------
                                           11.8495   data required time
                                           -9.8076   data arrival time
    -------------------------------------------------------------------------------------
                                            2.0419   slack (MET)

Not read
--------

The typical corner, hold at the slow corner and setup at the fast one are not
read here, nor any path but the worst of each mode. The table read is timed in
func mode at the slow corner alone.
