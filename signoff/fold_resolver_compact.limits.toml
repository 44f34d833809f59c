# ============================================================================
# fold_resolver_compact.limits.toml: limits of the compact derivative
# ============================================================================

kind  = "block"
kit   = "sky130hd"
cells = 76000   # twice the 38,000-cell estimate

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc   = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc   = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc   = "min"

# ---------------------------------------------------------------------------
# Power, layers
# ---------------------------------------------------------------------------

[limits]
ir_drop_pct = 3

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[timing]
max_delay_ns = 12.5

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 12.5
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name           = "reg_clk"
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [1.0, 1.0]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name           = "reg_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [1.0, 1.0]

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

[[timing.port]]
name      = "s_det_*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 6.25]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = "m_res_*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 6.25]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = "cfg_*"
modes     = ["func"]
input_ns  = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

# ---------------------------------------------------------------------------
# Throughput
# ---------------------------------------------------------------------------

[[goal]]
figure = "bench_pair_cycles"
max    = 11000

# ---------------------------------------------------------------------------
# Outline of the compact slot
# ---------------------------------------------------------------------------

# 2,162.09 x 1,544.35 um, 1.4:1 at 60% starting utilization
[[goal]]
figure = "die_area_um2"
min    = 3335000
max    = 3343000
