# ============================================================================
# fold_resolver_compact.toml: sign-off of release 1.7
# ============================================================================

include  = "signoff/fold_resolver_compact.limits.toml"
design   = "design_compact.json"
patience = 3

# Sources and bench are release 1.5's with the port mends of release 1.7.
# The layout is built whole on the compact outline, with spare groups set by
# a trial placement.
[files]
synth = "build/fold_resolver_compact/synth/fold_resolver.v"
def   = "build/fold_resolver_compact/pnr/final.def"
gds   = "build/fold_resolver_compact/pnr/fold_resolver.gds"

# ----------------------------------------------------------------------------
# Interface of the slot
# ----------------------------------------------------------------------------

# The compact slot is smaller, so the outline and the pin places are new,
# while every port keeps its edge and its neighbours along the edge.
[frozen]
start  = "build/fold_resolver_100mhz_spare/pnr/final.def"
keep   = ["ports", "pin_order"]
reason = "the compact slot serves the same SoC interface in a smaller slot, so the ports, their edges and their order along each edge are release 1.4's"

# Compact slot targets (Fold Resolver Specification, section 15)
[[goal]]
figure = "period_core_clk_ns"
max    = 10.0

[[goal]]
figure = "power_mw"
max    = 75.0

# ----------------------------------------------------------------------------
# Corners on the approved cell list
# ----------------------------------------------------------------------------

[[corner]]
name = "ss_100C_1v60"
lib  = "build/kit/sky130_fd_sc_hd__ss_100C_1v60.lib"

[[corner]]
name = "tt_025C_1v80"
lib  = "build/kit/sky130_fd_sc_hd__tt_025C_1v80.lib"

[[corner]]
name = "ff_n40C_1v95"
lib  = "build/kit/sky130_fd_sc_hd__ff_n40C_1v95.lib"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func_100mhz.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The LEF copies add the antenna gate area that the kit's abstracts leave out.
[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the typical-only SRAM view limits address and mask slew to 0.04 ns, which no cell of the library drives; the SDC's own limit holds there"

# ----------------------------------------------------------------------------
# Ports outside the specification's modes
# ----------------------------------------------------------------------------

# The stream and register ports keep their functional budgets in shift. The
# scan pins are static in func, where case analysis holds scan_en low, and a
# short budget keeps them timed there.
[[timing.port]]
name      = "s_det_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 6.25]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = "m_res_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 6.25]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = "cfg_*"
modes     = ["shift"]
input_ns  = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = "test_mode"
input_ns  = [0.0, 18.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

# Resets are asynchronous and bounded by set_max_delay, so their delay is zero.
[[timing.port]]
name      = "*_rst_n"
input_ns  = [0.0, 0.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = "*_clk"
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped to scan flip-flops after the floorplan and stitched by location after global placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset ports, released through a two-flop reset_sync on each clock"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "test_mode routes the reset ports straight to the flip-flops so that scan controls them"

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_port.request_toggle", "u_register_port.answer_toggle"]
reason = "one toggle for each register access and one for each answer, each through a two-flop bit_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_register_port.held_write", "u_register_port.held_address", "u_register_port.held_wdata", "u_register_port.held_rdata"]
reason = "held on their own clock while their toggle is in flight and read only after the toggle has passed its bit_sync"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no writable register field lies above bit 15, and the register port keeps its 32-bit data width"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
mode     = "func"
workload = "test=workload,period_ns=10"

# Feeds at the west and east ends of the met5 straps, as the SoC reaches
# them. Straps under the keep-out end at its west side and are fed from the
# west alone. The points are the strap ends of the compact outline, as the
# power grid stage lists them in build/fold_resolver_compact/pnr/ir_sources.txt.
sources.VPWR = [
  ["met5", 1.600, 24.680], ["met5", 2160.490, 24.680], ["met5", 1.600, 79.880],
  ["met5", 2160.490, 79.880], ["met5", 1.600, 135.080], ["met5", 2160.490, 135.080],
  ["met5", 1.600, 190.280], ["met5", 2160.490, 190.280], ["met5", 1.600, 245.480],
  ["met5", 2160.490, 245.480], ["met5", 1.600, 300.680], ["met5", 2160.490, 300.680],
  ["met5", 1.600, 355.880], ["met5", 2160.490, 355.880], ["met5", 1.600, 411.080],
  ["met5", 2160.490, 411.080], ["met5", 1.600, 466.280], ["met5", 2160.490, 466.280],
  ["met5", 1.600, 521.480], ["met5", 2160.490, 521.480], ["met5", 1.600, 576.680],
  ["met5", 2160.490, 576.680], ["met5", 1.600, 631.880], ["met5", 2160.490, 631.880],
  ["met5", 1.600, 687.080], ["met5", 2160.490, 687.080], ["met5", 1.600, 742.280],
  ["met5", 2160.490, 742.280], ["met5", 1.600, 797.480], ["met5", 2160.490, 797.480],
  ["met5", 1.600, 852.680], ["met5", 2160.490, 852.680], ["met5", 1.600, 907.880],
  ["met5", 2160.490, 907.880], ["met5", 1.600, 963.080], ["met5", 2160.490, 963.080],
  ["met5", 1.600, 1018.280], ["met5", 2160.490, 1018.280], ["met5", 1.600, 1073.480],
  ["met5", 2160.490, 1073.480], ["met5", 1.600, 1128.680], ["met5", 2160.490, 1128.680],
  ["met5", 1.600, 1183.880], ["met5", 2160.490, 1183.880], ["met5", 1.600, 1239.080],
  ["met5", 2160.490, 1239.080], ["met5", 1.600, 1294.280], ["met5", 1.600, 1349.480],
  ["met5", 1.600, 1404.680], ["met5", 1.600, 1459.880], ["met5", 1.600, 1515.080],
]
sources.VGND = [
  ["met5", 1.600, 52.280], ["met5", 2160.490, 52.280], ["met5", 1.600, 107.480],
  ["met5", 2160.490, 107.480], ["met5", 1.600, 162.680], ["met5", 2160.490, 162.680],
  ["met5", 1.600, 217.880], ["met5", 2160.490, 217.880], ["met5", 1.600, 273.080],
  ["met5", 2160.490, 273.080], ["met5", 1.600, 328.280], ["met5", 2160.490, 328.280],
  ["met5", 1.600, 383.480], ["met5", 2160.490, 383.480], ["met5", 1.600, 438.680],
  ["met5", 2160.490, 438.680], ["met5", 1.600, 493.880], ["met5", 2160.490, 493.880],
  ["met5", 1.600, 549.080], ["met5", 2160.490, 549.080], ["met5", 1.600, 604.280],
  ["met5", 2160.490, 604.280], ["met5", 1.600, 659.480], ["met5", 2160.490, 659.480],
  ["met5", 1.600, 714.680], ["met5", 2160.490, 714.680], ["met5", 1.600, 769.880],
  ["met5", 2160.490, 769.880], ["met5", 1.600, 825.080], ["met5", 2160.490, 825.080],
  ["met5", 1.600, 880.280], ["met5", 2160.490, 880.280], ["met5", 1.600, 935.480],
  ["met5", 2160.490, 935.480], ["met5", 1.600, 990.680], ["met5", 2160.490, 990.680],
  ["met5", 1.600, 1045.880], ["met5", 2160.490, 1045.880], ["met5", 1.600, 1101.080],
  ["met5", 2160.490, 1101.080], ["met5", 1.600, 1156.280], ["met5", 2160.490, 1156.280],
  ["met5", 1.600, 1211.480], ["met5", 2160.490, 1211.480], ["met5", 1.600, 1266.680],
  ["met5", 2160.490, 1266.680], ["met5", 1.600, 1321.880], ["met5", 1.600, 1377.080],
  ["met5", 1.600, 1432.280], ["met5", 1.600, 1487.480],
]
