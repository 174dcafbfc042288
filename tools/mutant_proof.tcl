# Equivalence of a mutated RTL module with the RTL (gatesyn reference and netlist, eqcheck proof)

package require json
source [file join [file dirname [file normalize [info script]]] prove.tcl]

# Report a run that ended without a verdict
# Exit 1 means a proved difference, so every other end leaves with 2.
proc undecided {reason} {
    puts "mutant equivalence: UNDECIDED, $reason"
    exit 2
}

lassign $argv work_dir top liberty
set words [lrange $argv 3 end]
set split [lsearch -exact $words --]
if {$split < 1 || $split == [llength $words] - 1} {
    undecided "expected WORK_DIR TOP LIBERTY GOLDEN_FILES -- MUTANT_FILES"
}
set golden_files [lmap file [lrange $words 0 [expr {$split - 1}]] {file normalize $file}]
set mutant_files [lmap file [lrange $words [expr {$split + 1}] end] {file normalize $file}]
set liberty [file normalize $liberty]
set budget_s 600

if {[catch {
    # Work in the real folder, with the inputs one folder below
    # eqcheck refuses paths through a symbolic link and inputs in its own folder.
    file mkdir $work_dir
    set work_dir [exec realpath $work_dir]
    file delete -force $work_dir/in $work_dir/report.json $work_dir/difference.vcd
    file mkdir $work_dir/in

    # Write the reference of the unchanged module and synthesize the mutated one
    puts "writing the reference of $top"
    exec gatesyn ref --top $top --lib $liberty --findings $work_dir/in/ref.findings -o $work_dir/in/ref.v \
        {*}$golden_files >@ stdout 2>@ stderr
    puts "synthesizing the mutated $top"
    exec gatesyn --top $top --lib $liberty --threads 4 --same-polarity -o $work_dir/in/net.v {*}$mutant_files \
        >@ stdout 2>@ stderr

    # Job
    # The module's clock and reset are clk and rst_n. The run starts from four ticks of reset, after which the
    # reset is a free input.
    # scan_en is held low, as in functional mode.
    set job [open $work_dir/job.yaml w]
    puts $job "input_paths:"
    puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
    puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
    puts $job "verilog_design1_top: '$top'"
    puts $job "verilog_design2_top: '$top'"
    puts $job "liberty_files: \['$liberty'\]"
    puts $job "mode: replace"
    puts $job "golden_x: dont_care"
    puts $job "coarse_cells: true"
    puts $job "clock: \['clk'\]"
    puts $job "constants: {scan_en: 0}"
    puts $job "reset: {rst_n: 0}"
    puts $job "reset_cycles: 4"
    puts $job "threads: 4"
    puts $job "budget_wall_s: $budget_s"
    puts $job "budget_cert_gb: 2"
    puts $job "report_json: 'report.json'"
    puts $job "trace_vcd: 'difference.vcd'"
    puts $job "log_file: 'eqcheck.log'"
    close $job
} message]} {
    undecided "the proof could not be set up: $message"
}

# Prove
puts "proving the mutated $top against the RTL, at most $budget_s s"
cd $work_dir
lassign [prove_run $budget_s] tool_exit seconds

# Read the verdict and the counterexamples from the report
lassign [prove_report $tool_exit $seconds] verdict why kind witnesses trace_written

# Pass only on the prover's exit and report agreeing
if {$tool_exit == 0 && $verdict eq "EQUIVALENT"} {
    puts "mutant equivalence: EQUAL, proved in $seconds s"
    exit 0
}

# Count a difference only with an input sequence that shows it
if {$tool_exit == 1 && $verdict eq "NOT-EQUIVALENT" && $kind eq "refuted" && [llength $witnesses] > 0 && $trace_written} {
    foreach witness $witnesses {
        puts "counterexample: $witness, waves in [file join $work_dir difference.vcd]"
    }
    puts "mutant equivalence: DIFFERENT, proved in $seconds s"
    exit 1
}
undecided "exit $tool_exit after $seconds s, verdict $verdict, difference kind '$kind'"
