include = "signoff/ddc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/ddc.v"
def = "build/flow/ddc/7_eco.def"
gds = "build/flow/ddc/7_eco.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ddc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddc_shift.sdc"]

# Port drive and load at the integrator's edge
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Scan and test ports in functional mode: 40% of the clock that times them, as constraints
# give the other ports (376 ps of clk_dsp; chain 7 has 4 ns of pclk)
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.376]

# Shift mode: the tester runs both clocks at 100 MHz and gives the scan ports 40% of that
# period, 4 ns. The other ports keep their functional budgets.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[macro]]
name = "fakeram_256x64"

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

# Planted faults

# One release per strobe cannot carry the rate
[[fault]]
patch = "tests/cases/fault_single_release.patch"
fails = "bench:run/test=workload"

# The throughput figure could not fail
[[fault]]
patch = "tests/cases/fault_slow_port.patch"
fails = "bench:run/test=workload"

# The release latency did not fit 5 cycles
[[fault]]
patch = "tests/cases/fault_late_first_beat.patch"
fails = "bench:run/test=release"

# A reset of one side broke the bridge's toggle pair
[[fault]]
patch = "tests/cases/fault_reset_answer_okay.patch"
fails = "bench:run/test=resets"

# Disabling a carrier in mid-slot cut the slot short
[[fault]]
patch = "tests/cases/fault_disable_cuts_slot.patch"
fails = "bench:run/test=enable"

# The APB slave could complete a transfer while its own reset was being released
[[fault]]
patch = "tests/cases/fault_apb_setup_only.patch"
fails = "bench:run/test=resets"

# A clk_dsp reset that clears the request synchronizer replays a held write
[[fault]]
patch = "tests/cases/fault_request_sync_reset.patch"
fails = "bench:run/test=resets"

# RELEASE_OFFSET above SLOT_PERIOD + 2 doubles a slot
[[fault]]
patch = "tests/cases/fault_offset_above_period.patch"
fails = "bench:run/test=registers"

# A re-enable while the old slot is still being read
[[fault]]
patch = "tests/cases/fault_enable_bank_reset.patch"
fails = "bench:run/test=enable"

# Partly overlapping resets replay the held write
[[fault]]
patch = "tests/cases/fault_overlap_replay.patch"
fails = "bench:run/test=resets"

# Whole-slot arbitration makes a short period LATE
[[fault]]
patch = "tests/cases/fault_short_period.patch"
fails = "bench:run/test=registers"

# Offsets 0 and 1 need a release before the strobe reaches the carrier
[[fault]]
patch = "tests/cases/fault_small_offset.patch"
fails = "bench:run/test=registers"

# A strobe between the RELEASE_OFFSET and SLOT_PERIOD writes takes a mixed pair
[[fault]]
patch = "tests/cases/fault_offset_not_held.patch"
fails = "bench:run/test=release"

# A carrier enabled long before its first strobe sends old samples
[[fault]]
patch = "tests/cases/fault_early_samples.patch"
fails = "bench:run/test=enable"
