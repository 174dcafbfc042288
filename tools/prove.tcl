# Running eqcheck and reading its report

# Run eqcheck on job.yaml in the current folder and return its exit code and the seconds taken
# eqcheck exits 0 for equal, 1 for different and 2 to 5 for no answer, a refused input or a failed start. It is
# stopped two minutes after its own budget, in case it overruns that. The caller's undecided ends the run.
proc prove_run {budget_s} {
    set start [clock seconds]
    set tool_exit 0
    set deadline_s [expr {$budget_s + 120}]
    if {[catch {exec timeout --kill-after=30 $deadline_s eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]} {
        set error_code [dict get $options -errorcode]
        if {[lindex $error_code 0] ne "CHILDSTATUS"} {
            undecided "the prover ended abnormally: $message"
        }
        set tool_exit [lindex $error_code 2]
    }
    list $tool_exit [expr {[clock seconds] - $start}]
}

# Read report.json of the current folder: verdict, the reason, the difference kind and the counterexamples
# A counterexample names an output that differs in a frame of at least one, with the input sequence that shows it.
proc prove_report {tool_exit seconds} {
    if {[catch {
        set stream [open report.json]
        set report [json::json2dict [read $stream]]
        close $stream
        set verdict [dict get $report verdict]
        set why [dict get $report why]
        set comparison [dict get $report comparison]
        set kind [dict get $comparison difference_kind]
        set witnesses [lmap difference [dict get $comparison differences] {
            if {[dict get $difference frames] < 1 || [dict size [dict get $difference witness]] == 0} continue
            string cat [dict get $difference golden] " differs in frame " [dict get $difference frames]
        }]
    } message]} {
        undecided "exit $tool_exit after $seconds s, no readable report ($message)"
    }
    set trace_written [expr {[file exists difference.vcd] && [file size difference.vcd] > 0}]
    list $verdict $why $kind $witnesses $trace_written
}
