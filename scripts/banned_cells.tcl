proc fail {message} {
    puts $message
    puts "banned_cells: FAIL"
    exit 1
}

foreach variable {DATABASE BANNED} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} { fail "$variable is not set" }
}
set database $::env(DATABASE)
set banned_list $::env(BANNED)
foreach file [list $database $banned_list] {
    if {![file isfile $file]} { fail "missing $file" }
    if {[file size $file] == 0} { fail "empty $file" }
}

# banned masters
set channel [open $banned_list]
set lines [split [string trim [read $channel]] \n]
close $channel
set banned [dict create]
foreach line $lines {
    set line [string trim $line]
    if {![regexp {^sky130_fd_sc_hd__\w+$} $line]} { fail "unreadable line in $banned_list: '$line'" }
    dict set banned $line 0
}
if {[dict size $banned] == 0} { fail "no masters in $banned_list" }

if {[catch { read_db $database } message]} { fail $message }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no block in $database" }

# instances of banned masters
set instances 0
set found 0
foreach inst [$block getInsts] {
    incr instances
    set master [[$inst getMaster] getName]
    if {[dict exists $banned $master]} {
        dict incr banned $master
        incr found
    }
}
if {$instances == 0} { fail "no instances in $database" }

set used [dict filter $banned value {[1-9]*}]
if {$found > 0} {
    puts [format "%-36s %9s" master instances]
    foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $used] {
        puts [format "%-36s %9d" $master $count]
    }
    fail "$found of $instances instances use [dict size $used] of the [dict size $banned] banned masters"
}
puts "banned_cells: PASS, none of the [dict size $banned] banned masters among $instances instances of $database"
