#!/usr/bin/env tclsh
# ==============================================================================
# prove_mutant.tcl: sequential miter of one surviving mutant
# ==============================================================================

lassign $argv name work_dir
set script_dir [file dirname [file normalize [info script]]]
set rtl_dir    [file normalize [file join $script_dir .. .. rtl]]
# A patched copy of a later release is proved from its own folder.
if {[info exists env(MUTANT_RTL_DIR)] && $env(MUTANT_RTL_DIR) ne ""} {
    set rtl_dir [file normalize $env(MUTANT_RTL_DIR)]
}

# ------------------------------------------------------------------------------
# Mutants
# ------------------------------------------------------------------------------

# A new pair starts only after the trailer of the last one, when every
# detection has left the engine. Mutant 16 rests on that protocol, which is
# assumed at start. The engine then stays idle while the moduli are divided,
# and triple_a may differ only in that time.
set start_protocol {
  wire engine_idle = (ready_state == READY_EMPTY) && !sweep_active && !issue_valid_q && !pair_valid
                     && !pipe_busy && !launch_delayed && (final_pointer == write_pointer);

  always @(*) begin
    if (start)
      assume ((prep_state == PREP_IDLE) && engine_idle);
    if (prep_state == PREP_PAIR)
      assert (engine_idle);
  end

  (* keep *) wire [9:0] triple_a_settled = (prep_state == PREP_PAIR) ? 10'd0 : triple_a;
}

# Mutant 102 loads plus_power in the gaps between groups of fine bins while
# take_plus is set. The stale power outlives the next valid bin only when
# that bin and every later one is a new peak, so it reaches the back end
# only with the peak at bin 15, where offset_zero drops the offset. A core
# reset clears take_plus but not plus_power, and the first bin after it is
# bin 0, a new peak. The invariants state this across the two copies and
# are asserted beside the compared registers, so the induction proves them
# with the rest.
set edge_peak_invariants {
  wire        take_plus, record_ready, offset_zero;
  wire        power_valid_1, power_valid_2, power_valid_3;
  wire [3:0]  fine_index, fine_1, fine_2, fine_3, peak_index, back_step;
  wire [35:0] gold_plus_power, gate_plus_power;
  wire [37:0] gold_remainder, gate_remainder;
  wire [36:0] gold_divisor, gate_divisor;
  wire [11:0] gold_fraction, gate_fraction;
  wire [10:0] gold_scaled_fraction, gate_scaled_fraction;
  wire        gold_offset_down, gate_offset_down;
  wire [21:0] gold_fraction_product, gate_fraction_product;

  wire        stale_plus    = (gold_plus_power != gate_plus_power);
  wire [3:0]  next_fine     = power_valid_3 ? fine_3 : power_valid_2 ? fine_2
                            : power_valid_1 ? fine_1 : fine_index;
  wire [11:0] fraction_done = (12'd1 << (back_step - 4'd1)) - 12'd1;
  wire        borrow_fraction_product = !offset_zero && (back_step == 4'd13);

  always @(*) begin
    // stale plus power
    if (stale_plus)
      assert (take_plus || (next_fine == 4'd0));
    if (stale_plus && record_ready)
      assert (take_plus);
    if (record_ready && take_plus)
      assert (peak_index == 4'd15);

    // divider and offset
    if (!offset_zero) begin
      assert (gold_remainder == gate_remainder);
      assert (gold_divisor == gate_divisor);
      assert (gold_offset_down == gate_offset_down);
    end
    if (!offset_zero && (back_step != 4'd0) && (back_step <= 4'd13))
      assert (((gold_fraction ^ gate_fraction) & fraction_done) == 12'd0);
    if (!offset_zero && (back_step == 4'd14)) begin
      assert (gold_fraction == gate_fraction);
      assert (gold_scaled_fraction == gate_scaled_fraction);
    end
  end
}

# The back end's divider copies differ while offset_zero is set, and the
# solver can't prove the two copies of fraction_product equal from equal
# fractions in any useful time. The mutant copy therefore takes the
# reference product while the invariants hold its fraction equal (back
# step 13 with offset_zero clear), which changes no reachable state.
set edge_peak_proof [dict create \
    module      peak_interpolator \
    differ      {plus_power divisor remainder fraction scaled_fraction offset_down} \
    compared    {} \
    environment "" \
    invariants  $edge_peak_invariants \
    shared      {take_plus record_ready offset_zero power_valid_1 power_valid_2 power_valid_3
                 fine_index fine_1 fine_2 fine_3 peak_index back_step} \
    paired      {plus_power remainder divisor fraction scaled_fraction offset_down} \
    borrowed    {fraction_product} \
    engine      "smtbmc z3"]

# Mutant lp11 of release 1.3 holds the register file's unit gate open. Every
# register behind it has a load enable of its own inside gate_enable, so the
# open gate changes no state; lp_control drops the result term from the
# enable and must fail. Both read the release 1.3 copy (MUTANT_RTL_DIR).
# Each edit must match the RTL exactly once. The registers under differ are
# not compared, and the wires under compared are compared beside the outputs.
# Invariants read the registers under shared from the reference copy and
# those under paired from both, as gold_NAME and gate_NAME. A wire under
# borrowed takes the reference value in the mutant copy while borrow_NAME
# is high. The edge control loads plus_power while take_plus is clear,
# which the first invariant rejects within a few cycles.
set mutants [dict create \
  16 [dict create \
        module      association_engine \
        from        "      prep_state <= PREP_PAIR;\n" \
        to          "      prep_state <= PREP_PAIR;\n      triple_a\[0\] <= 1'b1;\n" \
        differ      {triple_a} \
        compared    {triple_a_settled} \
        environment $start_protocol \
        expect      PASS] \
  21 [dict create \
        module      association_engine \
        from        "      final_overflow <= 1'b0;\n" \
        to          "" \
        differ      {final_overflow} \
        compared    {} \
        environment "" \
        expect      PASS] \
  22 [dict create \
        module      association_engine \
        from        "      pair_index <= 9'd0;\n" \
        to          "" \
        differ      {pair_index} \
        compared    {} \
        environment "" \
        expect      PASS] \
  102 [dict merge $edge_peak_proof [dict create \
        from        "      end else if (take_plus) begin\n        plus_power <= power;\n      end\n    end\n" \
        to          "      end\n    end\n    if (!new_peak && take_plus)\n      plus_power <= power;\n" \
        expect      PASS]] \
  lp11 [dict create \
        module      register_file \
        from        "  wire gate_enable  = ~reset_n | write_strobe | pair_start | pair_done | result_queued;\n" \
        to          "  wire gate_enable  = 1'b1;\n" \
        differ      {} \
        compared    {} \
        environment "" \
        expect      PASS] \
  lp_control [dict create \
        module      register_file \
        from        "  wire gate_enable  = ~reset_n | write_strobe | pair_start | pair_done | result_queued;\n" \
        to          "  wire gate_enable  = ~reset_n | write_strobe | pair_start | pair_done;\n" \
        differ      {} \
        compared    {} \
        environment "" \
        expect      FAIL] \
  control [dict create \
        module      association_engine \
        from        "assign detection_valid = (read_pointer != final_pointer);" \
        to          "assign detection_valid = (read_pointer == final_pointer);" \
        differ      {} \
        compared    {} \
        environment "" \
        expect      FAIL] \
  edge_control [dict merge $edge_peak_proof [dict create \
        from        "      end else if (take_plus) begin\n        plus_power <= power;\n      end\n    end\n" \
        to          "      end\n    end\n    if (!new_peak && !take_plus)\n      plus_power <= power;\n" \
        expect      FAIL]] \
]

if {![dict exists $mutants $name] || $work_dir eq ""} {
    puts stderr "usage: tclsh prove_mutant.tcl [join [dict keys $mutants] |] WORK_DIR"
    exit 2
}
set mutant [dict get $mutants $name]

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# The proof steps every register once a cycle, so the gated clock becomes a
# load enable. The gating cell samples its enable before the rising edge,
# and a register behind it loads exactly in the cycles in which gate_enable
# or scan_enable is high. An asynchronous reset keeps acting alone.
proc enable_form {text environment} {
    set lines {}
    set reset_indent ""
    set waiting 0
    foreach line [split $text \n] {
        if {[regexp {^(\s*)always @\(posedge gated_clock\) begin$} $line -> indent]} {
            set line "${indent}always @(posedge clock) if (gate_open) begin"
        } elseif {[regexp {^(\s*)always @\(posedge gated_clock or negedge reset_n\) begin$} $line -> indent]} {
            set line "${indent}always @(posedge clock or negedge reset_n) begin"
            set waiting 1
        } elseif {$waiting == 1 && [regexp {^(\s*)if \(!reset_n\) begin$} $line -> reset_indent]} {
            set waiting 2
        } elseif {$waiting == 2 && [regexp "^${reset_indent}end else" $line]} {
            lappend lines "${reset_indent}end else if (!gate_open) begin"
            set waiting 0
        }
        lappend lines $line
    }
    set text [join $lines \n]
    if {$waiting || [string first "posedge gated_clock" $text] >= 0} {
        puts stderr "prove_mutant: a register block has an unexpected form"
        exit 1
    }
    set ending "\n  wire gate_open = gate_enable | scan_enable;\n$environment\nendmodule"
    return [string map [list "\nendmodule" $ending] $text]
}

# ------------------------------------------------------------------------------
# Reference and mutant
# ------------------------------------------------------------------------------

file delete -force $work_dir
file mkdir $work_dir
set work_dir [file normalize $work_dir]

set module   [dict get $mutant module]
set original [read_file $rtl_dir/$module.v]
set from [dict get $mutant from]
set first [string first $from $original]
if {$first < 0 || [string first $from $original [expr {$first + 1}]] >= 0} {
    puts stderr "prove_mutant: the edit of mutant $name does not match exactly one place"
    exit 1
}
set changed [string replace $original $first [expr {$first + [string length $from] - 1}] [dict get $mutant to]]
regsub "module $module \\(" $changed "module ${module}_mutant (" changed
regsub "module $module #\\(" $changed "module ${module}_mutant #(" changed

set environment [dict get $mutant environment]
write_file $work_dir/reference.v [enable_form $original $environment]
write_file $work_dir/mutant.v [enable_form $changed $environment]
file copy $rtl_dir/clock_gate.v $script_dir/gating_cell.v $work_dir

# ------------------------------------------------------------------------------
# Miter job
# ------------------------------------------------------------------------------

# Every register is compared beside the outputs, so that induction holds
# from any pair of equal states. Both copies start at zero, as in the
# sign-off mutant check.
proc both {names} {
    set selection {}
    foreach name $names {
        append selection " $::module/w:$name ${::module}_mutant/w:$name"
    }
    return [expr {$selection eq "" ? "none" : [string trim $selection]}]
}

set depth [expr {[info exists env(MUTANT_DEPTH)] ? $env(MUTANT_DEPTH) : 8}]
set engine [expr {[dict exists $mutant engine] ? [dict get $mutant engine] : "smtbmc yices"}]
set compared [dict get $mutant compared]
set expose_wires [expr {[llength $compared] ? "expose [both $compared]" : ""}]

# Invariants sit in a wrapper around the miter, which brings the registers
# they read out as ports. The miter's own inputs stay open and are free.
set top miter
set invariant_steps ""
set invariant_files ""
if {[dict exists $mutant invariants]} {
    set ports {}
    set connections {}
    foreach register [dict get $mutant shared] {
        lappend ports miter/w:gold.$register
        lappend connections "    .\\gold.$register ($register)"
    }
    foreach register [dict get $mutant paired] {
        lappend ports miter/w:gold.$register miter/w:gate.$register
        lappend connections "    .\\gold.$register (gold_$register)" "    .\\gate.$register (gate_$register)"
    }
    set cuts {}
    foreach wire [dict get $mutant borrowed] {
        lappend ports miter/w:gold.$wire
        lappend cuts miter/w:gate.$wire
        lappend connections "    .\\gold.$wire (gold_$wire)" "    .\\gate.$wire (gate_$wire)" \
            "    .\\gate.$wire.i (borrow_$wire ? gold_$wire : gate_$wire)"
    }
    write_file $work_dir/invariants.v "module proof;\n[dict get $mutant invariants]
  miter pair (
[join $connections ",\n"]
  );

endmodule
"
    set top proof
    set invariant_steps "opt_clean\nexpose $ports\n"
    if {[llength $cuts]} {
        append invariant_steps "expose -cut $cuts\n"
    }
    append invariant_steps "read_verilog -formal invariants.v\nproc\n"
    set invariant_files "invariants.v\n"
}

write_file $work_dir/miter.sby "\[options\]
mode prove
depth $depth

\[engines\]
$engine

\[script\]
read_verilog -formal reference.v
read_verilog -formal mutant.v
read_verilog clock_gate.v gating_cell.v
hierarchy -check
proc
memory
flatten $module ${module}_mutant
opt_clean
select -set registers $module/w:* ${module}_mutant/w:*
select -set differ [both [dict get $mutant differ]]
expose -dff @registers @differ %d
$expose_wires
miter -equiv -flatten -make_assert $module ${module}_mutant miter
${invariant_steps}hierarchy -top $top
flatten
setundef -init -zero

\[files\]
reference.v
mutant.v
clock_gate.v
gating_cell.v
$invariant_files"

# ------------------------------------------------------------------------------
# Run and verdict
# ------------------------------------------------------------------------------

# Only the expected verdict passes: PASS for a proof, FAIL for the control.
cd $work_dir
catch {exec sby -f miter.sby > sby.log 2>@1}
set status ERROR
if {[file exists sby.log]} {
    regexp {DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)} [read_file sby.log] -> status
}
set expect [dict get $mutant expect]
puts [format "mutant %-12s %-8s expected %-5s depth %d" $name $status $expect $depth]
exit [expr {$status eq $expect ? 0 : 1}]
