# Shared procs of the project's own checks

proc fail {message} {
    puts "$::report_prefix: FAIL $message"
    exit 1
}

proc note {message} {
    puts "$::report_prefix: $message"
    flush stdout
}

# Read a setting from the environment; an empty value is an error
proc setting {name default} {
    if {![info exists ::env($name)]} {
        return $default
    }
    if {$::env($name) eq ""} {
        fail "$name is set but empty"
    }
    return $::env($name)
}

# Write a summary file and print it
proc write_summary {path lines} {
    set channel [open $path w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
    note "wrote $path"
}
