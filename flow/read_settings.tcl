# Settings reader

# Set the variables of one settings file of the part, by default from the folder that make exports
# in FLOW_SETTINGS, in the caller's scope. A settings file holds only comments, blank lines and
# plain assignments, so that the Python scripts read the same values as the flow. Anything else
# stops the reader with the file and line.
proc read_settings {name {folder ""}} {
    if {$folder eq ""} {
        if {![info exists ::env(FLOW_SETTINGS)]} {
            error "FLOW_SETTINGS names no settings folder"
        }
        set folder $::env(FLOW_SETTINGS)
    }
    set path [file join $folder $name.tcl]
    if {![file isfile $path]} {
        error "$path: no such settings file"
    }
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel

    set count [llength $lines]
    for {set index 0} {$index < $count} {incr index} {
        set number [expr {$index + 1}]
        set line [lindex $lines $index]
        set text [string trim $line]

        # Comments and blank lines
        if {$text eq "" || [string index $text 0] eq "#"} {
            if {[string index $text end] eq "\\"} {
                error "$path:$number: a comment that runs on to the next line"
            }
            continue
        }

        if {![regexp {^\s*set\s+([A-Za-z_][A-Za-z0-9_]*)\s+(.*)$} $line -> variable value]} {
            error "$path:$number: not a plain 'set NAME VALUE': $text"
        }

        # One braced word, which may run over several lines
        if {[string index $value 0] eq "\{"} {
            set first $number
            while {![info complete $value]} {
                incr index
                if {$index >= $count} {
                    error "$path:$first: the braces of $variable are not closed"
                }
                append value \n [lindex $lines $index]
            }
            set value [string trimright $value]
            if {[regexp {\\\n} $value]} {
                error "$path:$first: $variable runs on with a backslash"
            }
            if {[catch {llength $value} length] || $length != 1} {
                error "$path:$first: $variable is not one braced word"
            }
            uplevel 1 [list set $variable [lindex $value 0]]
            continue
        }

        # One bare word
        set value [string trimright $value]
        if {![regexp {^[^\s$\[\]\\\";{}]+$} $value]} {
            error "$path:$number: $variable is not one braced or plain word: $value"
        }
        uplevel 1 [list set $variable $value]
    }
    return $path
}
