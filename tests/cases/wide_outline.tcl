# The die of the placed tile is made half as wide again, about 2:1 at four
# inputs per buffer, so the outline check must fail on its ratio.
set stream [open $::env(PLACED_DEF)]
set def [read $stream]
close $stream
if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $def line x0 y0 x1 y1]} {
    error "no DIEAREA in $::env(PLACED_DEF)"
}
set x1 [expr {$x0 + ($x1 - $x0) * 3 / 2}]
set def [string map [list $line "DIEAREA ( $x0 $y0 ) ( $x1 $y1 ) ;"] $def]
set stream [open $::env(BAD_DEF) w]
puts -nonewline $stream $def
close $stream
