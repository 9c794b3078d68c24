lassign $argv source target pin

set channel [open $source]
set lines [split [read $channel] \n]
close $channel

set inside 0
set moved 0
set half_height 0
set out {}
foreach line $lines {
    if {[regexp {^\s+- (\S+) \+ NET} $line -> name]} { set inside [expr {$name eq $pin}] }
    if {$inside && [regexp {\+ LAYER \S+ \( -?\d+ (-?\d+) \)} $line -> low]} { set half_height [expr {abs($low)}] }
    if {$inside && [regexp {^(\s+\+ PLACED \( )(-?\d+) -?\d+( \) \S+ ;)$} $line -> head x tail]} {
        set line "$head$x $half_height$tail"
        set moved 1
        set inside 0
    }
    lappend out $line
}
if {!$moved} { error "pin $pin not found in $source" }

file mkdir [file dirname $target]
set channel [open $target w]
puts -nonewline $channel [join $out \n]
close $channel
puts "moved $pin to the south edge in $target"
