# ============================================================================
# settings.tcl: layout settings by stage
# ============================================================================

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set design_name      fold_resolver
set netlist_file     [env_or FLOW_NETLIST  build/synth/fold_resolver.v]
set sdc_file         [env_or FLOW_SDC      constraints/func.sdc]
set kit_dir          [env_or FLOW_KIT      build/kit]
set out_dir          [env_or FLOW_OUT      build/pnr]
set thread_count     [env_or FLOW_THREADS  8]

set pdk_ref          $::env(PDK_ROOT)/sky130A/libs.ref
set tech_lef         $pdk_ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set cell_gds         $pdk_ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
set sram_gds_dir     $pdk_ref/sky130_sram_macros/gds
set rcx_dir          $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set klayout_tech     [env_or FLOW_HOME /opt/orfs/flow]/platforms/sky130hd/sky130hd.lyt

# Corner name, Liberty corner, extraction rules
set corners {
  slow  ss_100C_1v60  max
  typ   tt_025C_1v80  nom
  fast  ff_n40C_1v95  min
}

set site_name        unithd
set tap_master       sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master       sky130_fd_sc_hd__conb_1
set diode_master     sky130_fd_sc_hd__diode_2
set antenna_buffer   sky130_fd_sc_hd__buf_8
set filler_masters   {sky130_fd_sc_hd__fill_*}
set header_master    sky130_sram_1kbyte_1rw1r_32x256_8
set snapshot_master  sky130_sram_2kbyte_1rw1r_32x512_8
set sram_pattern     sky130_sram_*
set free_ports       {scan_en test_mode}
set test_inputs      {scan_en test_mode scan_in[*]}
set test_outputs     {scan_out[*]}

# Cells the tools must never pick, on top of the approved kit. The lpflow
# cells carry their own supply pins (KAPWR) that the grid does not serve.
set flow_dont_use    {sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set start_util       0.46
set die_aspect       1.4

# Outline frozen at RTL freeze: the height that the frozen netlist's 46% solve
# gave (die 2,465.645 x 1,761.175 um). Empty lets the floorplan solve again.
set frozen_die_height 1761.175
set core_margin      10.0
set keepout_share    0.125
# Port 1 pins face the die edge, and every pin edge needs 60 um, so the
# 50 um that the plan gives the port 1 edge is raised to match.
set port1_channel    60.0
set pin_channel      60.0
set macro_halo       2.0
set port0_band       10.0
set row_min_width    14.0
set tap_distance     14.0
set sram_top_pitch   6.9
set sram_top_offset  0.8
set pin_hor_layer    met3
set pin_ver_layer    met2
set pin_corner_gap   20.0

# Floorplan DEF whose pins are copied as they are, for a layout of the same
# slot. Empty lets the pin placer choose.
set pin_source       [env_or FLOW_PIN_SOURCE ""]

# A level on an outline of its own: area added to the netlist's for the
# outline solve, its own macro places (role, orientation, x of the west
# edge, top or bottom, bound of the edge in um), the widest gap that counts
# as a routing channel, and new pin places for each edge (first pin's
# coordinate, largest gap). Empty keeps the release arrangement above.
set solve_extra_area 0.0
set macro_places     {}
set channel_reach    70.0
set pin_places       {}
# Narrowest channel that a macro's west, east or port 0 edge may face. Port
# 1 edges facing the die edge keep 60 um in every arrangement.
set macro_channel_least 60.0

# Layer, x offset, x pitch, y offset, y pitch
set track_grid {
  li1   0.23  0.46  0.17  0.34
  met1  0.17  0.34  0.17  0.34
  met2  0.23  0.46  0.23  0.46
  met3  0.34  0.68  0.34  0.68
  met4  0.46  0.92  0.46  0.92
  met5  1.70  3.40  1.70  3.40
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width       0.48
set met4_width       1.6
set met4_pitch       55.2
set met4_offset      13.8
set met5_width       3.2
set met5_pitch       55.2
set met5_offset      13.8
set macro_grid_halo  {2.0 2.0 2.0 2.0}

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------

set place_density    0.50
set conb_padding     1

# npc.2 broke where and2_0 abutted o21ai_0 or a21boi_0 in the first sign-off
# run, so and2_0 gets the tie cell's padding too.
set padded_masters   {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}
set hub_anchors      0
set core_chains      8
set reg_chains       1
set scan_buffer      sky130_fd_sc_hd__buf_2

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Placement starts from the power grid, or from the spare stage where a level
# carries spare cells.
set place_start      [env_or FLOW_PLACE_START pdn]

# Cells of one group
set spare_mix {
  sky130_fd_sc_hd__sdfrtp_1  2
  sky130_fd_sc_hd__nand2_1   2
  sky130_fd_sc_hd__nor2_1    2
  sky130_fd_sc_hd__inv_2     2
  sky130_fd_sc_hd__a21oi_1   1
  sky130_fd_sc_hd__o21ai_1   1
  sky130_fd_sc_hd__mux2_1    1
  sky130_fd_sc_hd__xor2_1    1
  sky130_fd_sc_hd__buf_4     1
  sky130_fd_sc_hd__conb_1    1
}

# The low tie would carry 24 inputs against the SDC's fanout limit of 20, so
# NAND and inverter inputs take the high tie.
set spare_tie_high   {sky130_fd_sc_hd__nand2_1 sky130_fd_sc_hd__inv_2}

# Largest lattice pitch, the reach that every row point must get, and the
# sampling of row points. Sampled every 6 um on every second row, a cover of
# 192 um keeps every cell centre within the 200 um reach.
set spare_pitch      180.0
set spare_cover      192.0
set spare_sample     6.0
set spare_sample_rows 2
# A group packs into two rows within spare_span, and is searched for in
# steps of spare_step up to spare_search from its node.
set spare_span       30.0
set spare_step       5.0
set spare_search     60.0
set spare_reg_groups 2
# Where a trial placement is given, groups are added for its logic cells
# within spare_groups_most groups.
set spare_groups_most    107
# Density groups ahead of the strip groups, so that reach is topped up
# where the density groups leave it short
set spare_density_first  0
set spare_density_reserve 0

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

set cts_buffers      {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set cts_root_buffer  sky130_fd_sc_hd__clkbuf_8
# Spare flip-flops within spare_join_reach of their unit's other sinks join
# the unit's register branch. The rest form spare branches, north and south
# of the hub for each unit, built with the larger clock buffer alone.
set spare_join_reach 50.0
set spare_split      1
set spare_cts_buffers {sky130_fd_sc_hd__clkbuf_8}
set spare_cts_root_buffer sky130_fd_sc_hd__clkbuf_8
set cts_max_skew     0.25
set trunk_buffer     sky130_fd_sc_hd__clkbuf_8
set trunk_step       700.0
set trunk_inset      15.0
set hub_gate_cell    sky130_fd_sc_hd__sdlclkp_4
# Unit and lane gates stand at the hub. Every other gate is a macro port
# gate, placed beside its macro's clock pin, or a bank gate behind a hub
# gate, placed among its bank.
set hub_gate_pattern *.u_clock_gate.u_cell
set macro_gate_gap   2.0
set branch_gate_cell sky130_fd_sc_hd__sdlclkp_2
# A bank gate takes its clock from its hub buffer through a tree of its own
# (tree) or over a plain wire (wire).
set bank_gate_feed   tree

# A clkbuf_2 pad in front of a branch root adds about 0.2 ns at the slow
# corner with placement estimates, which sets the rounding of the balance.
set pad_buffer       sky130_fd_sc_hd__clkbuf_2
set pad_delay        0.20
set pad_rounds       4
# Branches measured again on a global route, and padded on it
set balance_on_routes 0
# Pads shared by every branch behind a unit gate go ahead of the gate
set pads_ahead_of_gates 0

set setup_margin     0.05
set hold_margin      0.15
set slew_margin      20
set cap_margin       20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers    met1-met4
set bottom_layer     met1
set top_layer        met4
set layer_adjust {
  met1  0.45
  met2  0.35
  met3  0.10
  met4  0.10
}
set antenna_margin   30
# Slew repair on the routed wires, in the detailed route stage
set routed_repair    0
set antenna_rounds   5

# ----------------------------------------------------------------------------
# Wire estimates
# ----------------------------------------------------------------------------

set signal_rc_layer  met2
set clock_rc_layer   met4
set setup_rules      $rcx_dir/rules.openrcx.sky130A.max.calibre
set hold_rules       $rcx_dir/rules.openrcx.sky130A.min.calibre

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------

# A speed grade's own file sets the values in which it differs from the
# release, so the release keeps every setting above.
set grade_file       [env_or FLOW_GRADE ""]
if {$grade_file ne ""} {
  source $grade_file
}

# ----------------------------------------------------------------------------
# Tool hooks
# ----------------------------------------------------------------------------

# FLOW_HOOKS names a Tcl file with what the layout tool offers beyond
# OpenROAD. Each proc hook_NAME in it runs at its step and may return extra
# options for that step's command.
set hook_file        [env_or FLOW_HOOKS ""]
if {$hook_file ne ""} {
  source $hook_file
}

proc hook {name args} {
  if {[info procs ::hook_$name] eq ""} { return {} }
  return [::hook_$name {*}$args]
}

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

proc kit_files {pattern} {
  set files [lsort [glob -nocomplain -directory $::kit_dir $pattern]]
  if {$files eq ""} {
    error "no file $pattern in $::kit_dir"
  }
  return $files
}

proc read_kit {} {
  read_lef $::tech_lef
  foreach lef [kit_files sky130_fd_sc_hd*.lef] { read_lef $lef }
  foreach lef [kit_files $::sram_pattern.lef] { read_lef $lef }
  define_corners {*}[lmap {corner lib_corner rc} $::corners { set corner }]
  foreach {corner lib_corner rc} $::corners {
    foreach lib [kit_files *__$lib_corner*.lib] { read_liberty -corner $corner $lib }
    foreach lib [kit_files $::sram_pattern.lib] { read_liberty -corner $corner $lib }
  }
}

# Scan enable and test mode are left free in the layout even where the SDC
# holds them by case analysis, so that shift paths are timed and get hold
# repair. The budgets of the test ports belong to the 40 ns shift clock and
# fail against core_clk by up to 10 ns, so only their hold is kept here.
# Sign-off times both modes.
proc read_timing {} {
  read_sdc $::sdc_file
  unset_case_analysis [get_ports $::free_ports]
  set_false_path -setup -from [get_ports $::test_inputs]
  set_false_path -setup -to   [get_ports $::test_outputs]
  set_wire_rc -signal -layer $::signal_rc_layer
  set_wire_rc -clock  -layer $::clock_rc_layer
  hook estimates setup
  set_dont_use $::flow_dont_use
}

proc open_stage {stage} {
  set_thread_count $::thread_count
  read_kit
  read_db $::out_dir/$stage.odb
  read_timing
}

proc save_stage {stage} {
  global_connect
  file mkdir $::out_dir
  write_db  $::out_dir/$stage.odb
  write_def $::out_dir/$stage.def
}

# Mean place of the core_clk registers in um, where the clock hub stands
# Macro clock pin that a gate drives, or nothing
proc macro_gate_pin {gate} {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  return ""
}

# Spot just outside the macro edge nearest to the gate's clock pin, in DBU
proc macro_gate_spot {gate} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pin [macro_gate_pin $gate]
  set pin_box [$pin getBBox]
  set macro_box [[$pin getInst] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set step [expr {round(($::macro_halo + $::macro_gate_gap) * $dbu)}]
  set edges [list \
    [expr {$x - [$macro_box xMin]}] [list [expr {[$macro_box xMin] - $step - [[$gate getMaster] getWidth]}] $y] \
    [expr {[$macro_box xMax] - $x}] [list [expr {[$macro_box xMax] + $step}] $y] \
    [expr {$y - [$macro_box yMin]}] [list $x [expr {[$macro_box yMin] - $step - [[$gate getMaster] getHeight]}]] \
    [expr {[$macro_box yMax] - $y}] [list $x [expr {[$macro_box yMax] + $step}]]]
  set best ""
  foreach {distance spot} $edges {
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $spot
    }
  }
  return $nearest
}

proc register_centroid {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  set registers [all_registers -clock [get_clocks core_clk] -clock_pins]
  foreach pin $registers {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $registers] / $dbu}] [expr {$sum_y / [llength $registers] / $dbu}]]
}

proc pad_tie_cells {} {
  set_placement_padding -masters $::padded_masters -left $::conb_padding -right $::conb_padding
}
