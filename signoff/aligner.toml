# Sign-off configuration of the aligner, a flat block.
include = "signoff/aligner.limits.toml"
design = "design.json"
patience = 4

# The build folder, which make passes as -D build=$(BUILD)
[vars]
build = "build/aligner"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# Corners
# Sign-off reads the kit's installed standard-cell Liberty, as the flow does.
# Left to itself it reads an older copy whose pins have no capacitance
# ranges, and on run 9's final database it then read setup 0.21 ns better
# than the flow's own extraction of the same layout (-1.629 against -1.842 ns).
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# Memories
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Ports the specification's limits leave out
# Clocks and resets come from the chip's clock and reset buffers.
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_2"

# In functional mode the scan ports sit beside the stream ports on the west
# edge, so they take the stream budgets.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 20

# During shift the functional ports keep their functional budgets.
[[timing.port]]
name = "w_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "n_pulse_start"
modes = ["shift"]
input_ns = [0.0, 4.3]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "n_reg_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "e_*"
modes = ["shift"]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 10

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones at the floorplan and the chains are stitched after placement, so the RTL ties scan_out low"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "each raw reset is released through its own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers during scan, so the raw resets drive the flops directly"

[[crossing]]
scheme = "synchroniser"
from = ["request_reg", "done_reg", "done_sequence_reg"]
reason = "the request and done levels of the four-phase register handshake, and the sequence bit that the core returns beside done, each into its own two-flop synchronizer; the core changes the sequence bit only while done is low, never in a cycle where done changes"

[[crossing]]
scheme = "qualified"
from = ["held_write_reg", "held_address*", "held_write_data*", "access_sequence_reg"]
reason = "address, write flag, data and sequence bit stay in clk_reg flops while the request is high, and the core copies them only after the synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["read_data*"]
reason = "the core loads its read data only at a read, which it performs once the synchronized request has risen and the register side has seen done low, and never in the first 16 clk_core cycles after a core reset ends, later than the two clk_reg cycles for which the done synchronizer can still hold a done from before the reset; reg_port loads it only when the synchronized done, with a matching sequence bit, raises n_reg_ack, so the data has been still for at least the done synchronizer's two clk_reg cycles"

[power]
mode = "func"

# Power on the bench workload at 8.5 ns (typical corner, functional mode), at
# least 15% below release 1.0's 77.79 mW
[[goal]]
figure = "power_mw"
max = 66.0
