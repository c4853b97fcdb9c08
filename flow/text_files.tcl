proc slurp {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc spit {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}
