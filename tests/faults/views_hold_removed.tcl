# Views fault: one pin without its hold group
rename write_timing_model writer_timing_model
proc write_timing_model {args} {
    writer_timing_model {*}$args
    set file [lindex $args end]
    set channel [open $file]
    set text [read $channel]
    close $channel
    set pin [string first {pin("lkq_ready")} $text]
    set first [string first "      timing() \{" $text $pin]
    set second [string first "      timing() \{" $text $first+1]
    set text [string replace $text $first $second-1]
    puts "fault: removed the hold group of lkq_ready from $file"
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}
source flow/lib/views.tcl
