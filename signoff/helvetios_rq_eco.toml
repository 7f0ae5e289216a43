include = "signoff/helvetios_rq.limits.toml"
design = "design.json"
# 110,000 placed cells on 5.8 mm2: every tool gets four times its usual time
patience = 4

[vars]
base_run = "build/helvetios_rq"
eco_run = "build/helvetios_rq_eco"

[files]
synth = "$base_run/synth.v"                # the RTL does not change
odb = "$eco_run/final.odb"
gds = "$eco_run/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_eco.sdc"]

# FROZEN BASE
[frozen]
start = "$base_run/final.odb"
keep = ["ports", "logic", "clock_tree", "outline", "pins", "pin_order"]
except = ["axi_*"]
reason = "the AXI ports move from the north edge to the northern two thirds of the east edge, in the order of eco/axi_pins.txt, so their pin shapes, edge and order change"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# PORTS
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# scan chains, south edge; chain 7 is clocked by ring_clk, and the others shift at 40 ns only in shift mode
[[timing.port]]
name = ["scan_in[7]", "scan_out[7]"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 1.7]
output_ns = [0.0, 1.7]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# revised budgets of the late I/O change; the locked entries above bind first, so the SDC carries these
[[timing.port]]
name = ["axi_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]

[[timing.port]]
name = ["out_*"]
modes = ["func", "shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.macro_pin]]
name = ["*/A_DOUT*"]
reason = "the platform's Liberty of the 512x64 and 256x64 macros limits A_DOUT to 6.4e-14 pF, a unit slip for the PDK's 0.064 pF, which the SDC sets instead"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and enters its domains through the D input of a reset_synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode passes the raw resets to the flops, and both are held inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["*_crossing.request", "*_crossing.acknowledge"]
reason = "the handshake toggles of the write and count crossings, each into a bit_synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*_crossing.held_data"]
reason = "the source register held_data, which drives destination_data, holds the word until the acknowledge returns, and the other domain loads it on the synchronized request"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, take scan_en as their enable, and are stitched into chains by placement"

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["axi_arsize", "axi_arburst", "axi_awsize", "axi_awburst", "axi_wstrb"]
reason = "every burst is INCR with 16-byte beats and full write strobes"

[[allow]]
what = "constant_output"
names = ["axi_arid[3]", "axi_awid[3]", "axi_awid[2]"]
reason = "read IDs start with 0 and write IDs with 1, 0"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]"]
reason = "bursts start on 16-byte beats"

[[allow]]
what = "constant_output"
names = ["axi_awaddr[4]", "axi_awaddr[5]"]
reason = "every write burst starts at the first line of a macroblock's column in the error frame, on a 64-byte boundary"

[[allow]]
what = "constant_output"
names = ["axi_araddr[4]"]
reason = "every window read starts on an even field line of a column, or at a 4 KB boundary, so on a 32-byte boundary"

[[allow]]
what = "constant_output"
names = ["axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]"]
reason = "bursts have at most 24 beats"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["axi_bid", "axi_rid[3]"]
reason = "write responses are only counted, since every outstanding write is waited for alike, and every read ID has a top bit of 0"

# COVERAGE
[[coverage.exclude]]
module = "error_coefficient_store"
text = ["2'd0 : queue_tail + 2'd1", "2'd0 : queue_head + 2'd1"]
reason = "the inverse DCT builds the store with QUEUE_DEPTH 1, so both queue pointers stay at 0 and the increment arm of their wrap is never taken"

[[coverage.exclude]]
module = "error_writeback"
text = ["if (burst_second) begin", "end else if (split) begin", "end else if (split && !burst_second) begin"]
reason = "every write part starts on a multiple of its own length in beats (8 or 4 in a frame picture, 16 or 8 in a field picture, whose height level_input requires to be even), so no part reaches a 4 KB boundary and split is never set"

[[coverage.exclude]]
module = "motion_compensation"
text = ["default: write_target_busy = 1'b0;"]
reason = "window_write_macro is {RID[1], RID[0] and not RID[1]} of a read beat, so it is never 3"

[[coverage.exclude]]
module = "reset_synchronizer"
text = ["scan_mode ? reset_n_in : second_stage"]
reason = "scan_mode is held low in functional operation, so the raw reset is selected only in scan test, which the scan shift simulation of the netlist drives"

[[coverage.exclude]]
module = "ring_node"
text = ["end else if (byte_index != PAST_FRAME) begin"]
reason = "byte_index reaches PAST_FRAME only on a fifth valid byte in a row, and the ring protocol puts an idle cycle after every four-byte frame"

[[coverage.exclude]]
module = "transform_engine"
text = ["default: magnitude = 0;"]
reason = "basis is called only with frequencies 0 to 7 and an odd index factor 2k + 1, so the folded angle is never 8 and a listed case item always matches"

[[coverage.exclude]]
module = "transform_engine"
text = [
  "(step * MULTIPLIERS + lane) / 4 == step * MULTIPLIERS / 4 + offset",
  "(step * MULTIPLIERS / 4 + offset) * 4 + 3 <= step_last(step)",
  "if (offset == 0 && group_from_carry) begin",
  "if (offset > 0 && group_done[offset - 1]) begin",
]
reason = "with TRANSFORM_MULTIPLIERS at 4 the products of each step form exactly one whole group, so no group is carried between steps and no two groups complete in one cycle, which only 3, 5 and 6 multipliers need"

[[coverage.exclude]]
module = "transform_engine"
text = ["always_ff @(posedge carry_clk) begin"]
reason = "carry_clk is gated by carry_load, which is never set with TRANSFORM_MULTIPLIERS at 4, and by scan_en, which is held low in functional operation"

[[coverage.exclude]]
module = "window_fill"
text = ["end else if (release_counted && skipped_releases != 3'd0) begin"]
reason = "the first record of a picture reaches compensation only when write-back is idle, which needs the residuals and therefore the window releases of every earlier macroblock, so skipped_releases is always loaded with 0"

[[coverage.exclude]]
module = "window_fill"
text = ["if (fetch_skip) begin", "end else if (fetch_skip) begin"]
reason = "compensation starts a macroblock only after window_ready shows every column up to window_high answered, and the next head's window_low is at most window_high + 1, so the fetch is never behind the window and fetch_skip is never asserted"

# DECKS
# The main rules only, as a release run takes them at this size; the extra rules would take over an hour on 5.8 mm2.
[decks]
extra_rules = false

# GOALS
# Cells added, resized or moved by the change, as a share of the placed cells; a resized cell that also moved counts twice
[[goal]]
figure = "eco_changed_cells_pct"
value = "100.0 * (cells_added + cells_resized + cells_moved) / placed_cells"
max = 6
