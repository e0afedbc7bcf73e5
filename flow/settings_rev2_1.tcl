# Layout settings of revision 2.1 (the 120 MHz grade of the 128-tag part)
# over those of revision 2.0

source [file join [file dirname [info script]] settings_tags128.tcl]

# Floorplan: core
# Pin-compatible with 2.0: its core box, and with it its die, notch and pad
# positions, rather than a box derived again from 2.1's cell area
set given_core_um {2162.40 2388.96}

# Scan
# At 120 MHz the scan-out path in capture, from a chain's last flop across
# the core to the response pad, missed by 0.99 ns on 2.0's layout.
set scan_out_nearest_flop 1

# Clock tree
# The table reads, with 0.30 ns left at 120 MHz on 2.0's layout, take more
# lead. Setup at the table inputs had 0.98 ns, and hold at the read-data
# flops at the fast corner more than 1 ns.
set memory_clock_leads {*u_table* 1.3}
# With 2.0's tap the response outputs missed setup by 0.22 ns at the slow
# corner, with 0.84 ns of hold left at the fast one.
set forwarded_clock_lead_ns 1.6

# Floorplan: bond pads set out from their pad cells for Pad.d1R's 11.2 um
set bond_pad_gap_um 3.06
