# gtc_deframer equivalence check (gatesyn reference, eqcheck proof)

package require json
source [file join [file dirname [file normalize [info script]]] prove.tcl]

# Report a run that ended without a verdict
# Exit 1 means a proved difference, so every other end leaves with 2.
proc undecided {reason} {
    puts "equivalence: UNDECIDED, $reason"
    exit 2
}

# Read the options, then the folders and files
set threads 8
set budget_s 3600
while {[string match -* [lindex $argv 0]]} {
    set argv [lassign $argv option value]
    switch -- $option {
        -threads { set threads $value }
        -budget { set budget_s $value }
        default { undecided "unknown option $option" }
    }
}
lassign $argv work_dir netlist stages_dir
set words [lrange $argv 3 end]
set split [lsearch -exact $words --]
set liberty_files [lmap file [lrange $words 0 [expr {$split - 1}]] {file normalize $file}]
set rtl_files [lmap file [lrange $words [expr {$split + 1}] end] {file normalize $file}]

if {[catch {
    # Work in the real folder, with the inputs one folder below
    # eqcheck refuses paths through a symbolic link and inputs in its own folder.
    file mkdir $work_dir
    set work_dir [exec realpath $work_dir]
    file delete -force $work_dir/in $work_dir/report.json $work_dir/difference.vcd
    file mkdir $work_dir/in
    file copy -force $stages_dir $work_dir/in/stages

    # Take the scan outputs off a copy of the netlist
    # The chains drive them only with scan_en high, which the proof holds low, and the RTL ties them low.
    puts "copying [file tail $netlist] without the scan outputs"
    set stream [open $netlist]
    set text [read $stream]
    close $stream
    regsub {,\s*scan_out\s*\)} $text {)} text
    regsub {\(\s*scan_out\s*,} $text {(} text
    regsub {,\s*scan_out\s*,} $text {,} text
    regsub {output\s+\[8:0\]\s+scan_out\s*;} $text {wire [8:0] scan_out;} text
    set stream [open $work_dir/in/net.v w]
    puts -nonewline $stream $text
    close $stream

    # Write the reference without the scan outputs
    puts "writing the reference from [llength $rtl_files] RTL files"
    set lib_options {}
    foreach file $liberty_files {
        lappend lib_options --lib $file
    }
    exec gatesyn ref --top gtc_deframer {*}$lib_options --remove-port scan_out \
        --findings $work_dir/in/ref.findings -o $work_dir/in/ref.v {*}$rtl_files >@ stdout 2>@ stderr

    # Let an x of the reference take any value where the RTL leaves one
    # Reads past the end of an array, undriven nets and case pragmas leave values open in the RTL, and the
    # netlist may hold any value there.
    set golden_x free
    set stream [open $work_dir/in/ref.findings]
    foreach line [split [read $stream] \n] {
        if {[lindex $line 0] in {x undriven full_case parallel_case}} {
            puts "reference leaves a value open: $line"
            set golden_x dont_care
        }
    }
    close $stream

    # Job
    # Two clocks need control_rule off, so glitches and crossings are left to the crossing check of sign-off.
    # scan_en is held low, as in functional mode, and the run starts from both resets, so that registers without
    # a reset are compared from a state that the RTL reaches.
    set job [open $work_dir/job.yaml w]
    puts $job "input_paths:"
    puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
    puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
    puts $job "verilog_design1_top: 'gtc_deframer'"
    puts $job "verilog_design2_top: 'gtc_deframer'"
    puts $job "liberty_files: \[[join [lmap file $liberty_files {string cat ' $file '}] {, }]\]"
    puts $job "mode: replace"
    puts $job "golden_x: $golden_x"
    puts $job "coarse_cells: true"
    puts $job "clock: \['clk_line', 'clk_reg'\]"
    puts $job "control_rule: off"
    puts $job "constants: {scan_en: 0}"
    puts $job "reset: {rst_line_n: 0, rst_reg_n: 0}"
    puts $job "reset_cycles: 4"
    puts $job "hints: \['in/stages'\]"
    puts $job "threads: $threads"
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
puts "proving [file tail $netlist] against the RTL, at most $budget_s s on $threads threads"
cd $work_dir
lassign [prove_run $budget_s] tool_exit seconds

# Read the verdict and the counterexamples from the report
lassign [prove_report $tool_exit $seconds] verdict why kind witnesses trace_written

# Pass only on the prover's exit and report agreeing
if {$tool_exit == 0 && $verdict eq "EQUIVALENT"} {
    puts "equivalence: PASS, proved equal in $seconds s"
    exit 0
}

# A difference counts only when the prover refuted equality and wrote the input sequence that shows it
# Any other kind of difference counts as no verdict, so that a new kind is looked at before a bad input passes.
if {$tool_exit == 1 && $verdict eq "NOT-EQUIVALENT" && $kind eq "refuted" && [llength $witnesses] > 0 && $trace_written} {
    foreach witness $witnesses {
        puts "counterexample: $witness, waves in [file join $work_dir difference.vcd]"
    }
    puts "equivalence: DIFFERENT, proved in $seconds s: $why"
    exit 1
}
undecided "exit $tool_exit after $seconds s, verdict $verdict, difference kind '$kind': $why"
