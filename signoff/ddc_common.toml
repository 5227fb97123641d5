# Port budgets, scan, crossings and power of the block, shared by the base design's two speed
# grades (ddc.toml, ddc_fast.toml) and the wide-memory derivative (ddc_wide.toml), which name
# their own modes, files and SRAM
patience = 3

# Port drive and load at the integrator's edge
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Scan and test ports in functional mode: 40% of the clock that times them, as constraints
# give the other ports (376.4 ps of clk_dsp at 941 ps, 325.5 ps at 813.8 ps; chain 7 has 4 ns of
# pclk). Stated as a share, so that one entry serves both grades.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_pct = [0, 40]

# Shift mode: the tester runs both clocks at 100 MHz and gives the scan ports 40% of that
# period, 4 ns. The other ports keep their functional shares of the shift period, at least 40%.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["dsp_rst_n", "presetn"]
reason = "asynchronous reset pins, each through its own synchronizer in both domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_bridge.acknowledge"]
reason = "toggle request and acknowledge of the register bridge"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_address", "u_bridge.held_write_data", "u_bridge.held_write", "u_bridge.held_read_data", "u_bridge.held_error"]
reason = "held words, stable from before the request toggles until the acknowledge returns"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "held at 0 in func and 1 in shift by the tester; the RTL needs no test logic beyond scan_en"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave takes an access from PSEL in SETUP or ACCESS, so PENABLE carries no information it needs"

[power]
mode = "func"
workload = "test=workload"
