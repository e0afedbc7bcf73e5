# Corners, views, crossings and scan of amasya_chip, shared by the
# configurations of release 1.0 (amasya), revision 1.1 (amasya_1_1),
# revision 2.0 (amasya_tags128) and revision 2.1 (amasya_2_1). The modes
# are the grade's: amasya_modes.toml and amasya_modes_2_1.toml.

# Pad views beside the cells at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Board load on the output pads
[[timing.macro_pin]]
name = ["pad_cmd_ready/pad", "pad_rsp_*/pad", "pad_spi_miso/pad"]
reason = "the 10 pF board load lies above the output pad's Liberty limit (2.1 pF slow, 4.2 pF typical, 6.5 pF fast) but inside its timing tables, which reach 15 pF"

# Crossings. Entries for the test modes come first in those modes.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_if.*"]
reason = "spi_sclk runs only inside frames, so the SPI logic is reset by rst_n alone and released with no clock edge: the host raises rst_n while spi_cs_n is high"

[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["rst_n", "u_core.u_reset_ctrl.cmd_rd_rst_n_reg"]
reason = "chip reset into clk and the command read-side reset into cmd_clk, each asserted at once and released through a reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_cmd_if.write_gray", "u_core.u_cmd_if.read_gray", "u_core.u_spi_if.spi_request", "u_core.u_regs.request_seen"]
reason = "command FIFO Gray pointers and the SPI request and acknowledge toggles, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_cmd_if.storage"]
reason = "FIFO words are read only once the Gray write pointer that covers them has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_if.spi_write", "u_core.u_spi_if.spi_address", "u_core.u_spi_if.spi_wdata"]
reason = "held with the request toggle, and taken only when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.spi_rdata"]
reason = "held read data, loaded by the frame only after the acknowledge toggle has passed its synchronizer"

[[crossing]]
scheme = "static"
from = ["mbist_en", "scan_en"]
reason = "test pins that are set before rst_n rises and then held; both are low in functional use"

# Scan, which the layout adds
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched into eight chains after the first global placement; with test_mode low the scan-out muxes pass the functional rsp_data[7:0]"

# Coverage
[[coverage.exclude]]
module = "amasya_spi_if"
text = ["frame_rst_n = test_mode ? rst_n"]
reason = "test_mode is static and low in functional and MBIST use (interface specification, Test modes), so no specified stimulus of the RTL raises it; this arm serves scan test alone, where the shift simulation of the netlist shifts chain 7 through 77 frame flops with spi_cs_n high"
