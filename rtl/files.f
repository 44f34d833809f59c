// ==========================================================================
// files.f: RTL sources in dependency order, from the repository root
// ==========================================================================

// Wrappers
rtl/clock_gate.v
rtl/reset_sync.v
rtl/bit_sync.v
rtl/sram_256x32.v
rtl/sram_512x32.v

// Shared generator
rtl/sine_cosine.v

// Units
rtl/list_writer.v
rtl/association_engine.v
rtl/phase_compensator.v
rtl/zoom_lane.v
rtl/peak_interpolator.v
rtl/result_output.v
rtl/register_file.v
rtl/register_port.v

// Top
rtl/fold_resolver.v
