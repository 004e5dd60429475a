# A copy of the views whose LEF is 0.5 um wider than the die and has
# acc_tdata[0] on the west edge. The readback must fail on both.
set views $::env(VIEWS_DIR)
set bad $::env(BAD_DIR)
file delete -force $bad
file mkdir $bad
foreach path [glob $views/rtu*] {
  if { [file tail $path] != "rtu.lef" } {
    file link -symbolic $bad/[file tail $path] [file normalize $path]
  }
}

set stream [open $views/rtu.lef]
set text [read $stream]
close $stream
if { ![regsub {SIZE 167\.508 BY} $text {SIZE 168.008 BY} text] } {
  error "no SIZE 167.508 in $views/rtu.lef"
}
if { ![regsub {(PIN acc_tdata\[0\]\n(?:[^\n]*\n){4}\s*RECT)\s+\S+\s+(\S+)\s+\S+\s+(\S+)} $text {\1 0 \2 0.084 \3} text] } {
  error "no acc_tdata[0] shape in $views/rtu.lef"
}
set stream [open $bad/rtu.lef w]
puts -nonewline $stream $text
close $stream
