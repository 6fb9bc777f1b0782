# the outline fixed at the RTL freeze, 66.0% utilization placed, 1.3 times as tall as wide
[[goal]]
figure = "die_width_um"
min = 159.67
max = 159.69

[[goal]]
figure = "die_height_um"
min = 206.81
max = 206.83

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# crossings between clk_core and the four receive clocks
# north input registers on an early branch of the clock tree (flow/port_clock_taps.tcl)
[[timing.offset]]
name = ["u_config_unit.in_data*", "u_config_unit.in_valid*", "u_config_unit.in_last*", "u_config_unit.cfg_out_valid*"]
reason = "the configuration inputs count from the mean arrival with a minimum delay of 0, and at FF the pin and its buffer reach these registers before a clock at the mean arrival has passed their hold time; they are clocked 70 ps ahead of the register mean at SS instead of taking hold buffers, which cost the 350 ps north budget about twice their gain at FF"

[[crossing]]
scheme = "synchroniser"
from = ["gen_phy[*].u_deskew_buffer.write_gray", "gen_phy[*].u_deskew_buffer.read_gray", "gen_phy[*].u_deskew_buffer.round_gray"]
reason = "Gray row pointers of each deskew macro and the Gray round counter, each stepping by at most one a clock of its own domain, through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["gen_phy[*].u_deskew_buffer.mark_written"]
reason = "mark toggle of each deskew buffer, flipping once an overhead frame a receive cycle before the mark's row pointer steps, through a two-flop synchronizer beside the pointers; the reader holds its clock of the newest mark at zero for the cycles in which the two may resolve in either order, so no decision rests on their order"

[[crossing]]
scheme = "synchroniser"
from = ["gen_phy[*].u_rx_unit.calendar_in_use"]
reason = "calendar in use of each receive unit, a level that changes once per switch, through a two-flop synchronizer so that the mapper's commit sees a switch without the status handshake's delay"

[[crossing]]
scheme = "synchroniser"
from = ["gen_phy[*].u_deskew_buffer.write_overflow"]
reason = "overflow level of each deskew buffer, held until the next mark that fits, through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["gen_phy[*].u_deskew_buffer.gen_row[*].row_tags"]
reason = "sync header and mark store, read by the core only in rows that the synchronized write pointer shows as written"

[[crossing]]
scheme = "synchroniser"
from = ["gen_phy[*].u_settings_sync.request", "gen_phy[*].u_settings_sync.acknowledge", "gen_phy[*].u_status_sync.request", "gen_phy[*].u_status_sync.acknowledge"]
reason = "request and acknowledge toggles of the settings and status handshakes, through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["gen_phy[*].u_settings_sync.held_data", "gen_phy[*].u_status_sync.held_data"]
reason = "handshake data, held by the source from the request toggle until the acknowledge returns, and captured on the synchronized toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync_core.stage2", "gen_phy[*].u_reset_sync.stage2"]
reason = "reset level of each domain, through a two-flop synchronizer reset by the receiving domain"

# asynchronous reset inputs
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_rx0_n", "rst_rx1_n", "rst_rx2_n", "rst_rx3_n"]
modes = ["func"]
reason = "asynchronous assertion and synchronous release through the reset synchronizer of each domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_rx0_n", "rst_rx1_n", "rst_rx2_n", "rst_rx3_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds every reset still during shift"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement, so the scan ports are driven only in the layout"
