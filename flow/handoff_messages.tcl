# gtc_deframer read-back message check

# Run a reading step and fail on every warning or error that it gives
# A name that matches nothing is only a warning to a reader, which then drops what it names.
proc read_without_messages {log_path what body} {
    log_begin $log_path
    uplevel 1 $body
    log_end
    set log [open $log_path]
    set messages [regexp -all -inline -line {^\[?(?:WARNING|ERROR|Warning|Error).*$} [read $log]]
    close $log
    if {[llength $messages]} {
        error "$what gave [llength $messages] messages, first: [lindex $messages 0]"
    }
}
