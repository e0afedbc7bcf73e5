# Layout settings of revision 2.0 (128 tags) over the 64-tag ones

# Floorplan: core
# A spare set beside the notch's west edge overflowed global routing, since
# the notch's blockage leaves the routing cells along it without tracks.
set notch_keepout_um 14.4

# Floorplan: north pads
# On the wider die, 16 pads spread up to the notch put cmd_data[31:29] east
# of the die's middle, where the specification has no command pads. The
# command pads keep to the west half, and the supply pads of that row go
# between the middle and the notch.
set pads_north {}
for {set bit 20} {$bit < 32} {incr bit} { lappend pads_north pad_cmd_data_$bit }
set pads_north_middle {pad_vdd_1 pad_vss_1 pad_iovdd_0 pad_iovss_0}

# Scan
# With a buf_1 from repair, the scan-out path of a chain whose last flop lies
# far from its pad was the worst capture path of the 64-tag layout.
set scan_out_buffer sg13g2_buf_4

# Spare sets
# Revision 1.1 took most of its cells from sets 400 to 650 um from the
# register block, so the register block gets sets within half the reach.
set spare_dense_modules {u_core.u_regs}

# Clock tree
# rsp_clk taps the tree as early as it allows (about 2.1 ns of the 2.5 asked,
# at the slow corner), which leaves the response outputs the most hold margin
# at the host before repair adds delay cells.
set forwarded_clock_lead_ns 2.5

