# Prints the cells and area of each module, from the statistics that synthesis writes.
set areas {}
set channel [open [lindex $argv 0]]
set module ""
while {[gets $channel line] >= 0} {
    if {[regexp {^=== (\S+) ===} $line -> name]} {
        set module [lindex [split $name $] 0]
        if {$module eq "design"} { break }
        continue
    }
    if {$module eq ""} continue
    if {[regexp {^\s+(\d+)\s+\S+\s+cells$} $line -> count]} {
        dict incr instances $module
        dict incr cells $module $count
    }
    if {[regexp {^\s+Chip area for module '[^']*': (\S+)} $line -> area]} {
        if {![dict exists $areas $module]} { dict set areas $module 0.0 }
        dict set areas $module [expr {[dict get $areas $module] + $area}]
        set module ""
    }
}
close $channel

set total_cells 0
set total_area 0.0
puts [format "%-18s %9s %9s %12s" module instances cells area_um2]
foreach module [lsort [dict keys $cells]] {
    set count [dict get $cells $module]
    set area [dict get $areas $module]
    puts [format "%-18s %9d %9d %12.0f" $module [dict get $instances $module] $count $area]
    incr total_cells $count
    set total_area [expr {$total_area + $area}]
}
puts [format "%-18s %9s %9d %12.0f" total "" $total_cells $total_area]
