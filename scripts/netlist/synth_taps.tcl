yosys -import

# the flow's own script, with its synth_ecp5 split after flattening. There
# every net that the testbench reads inside the design is tied to a new output
# port, because abc9 leaves the old names of the nets it remaps on dead copies
set script [open scripts/synth/synth.tcl]
set body [read $script]
close $script

set taps [open scripts/netlist/taps.txt]
set tap_lines [split [read $taps] "\n"]
close $taps

foreach line [split $body "\n"] {
  if {[string match "yosys -import*" $line]} continue
  if {![regexp {^\s*synth_ecp5\s} $line]} {
    eval $line
    continue
  }

  regsub -- {-json\s+\S+} $line {} front
  eval "$front -run :coarse"
  yosys proc
  flatten

  yosys cd fib_top
  foreach tap $tap_lines {
    set fields [regexp -all -inline {\S+} [lindex [split $tap "#"] 0]]
    if {[llength $fields] != 3} continue
    lassign $fields port width net
    add -output tap_$port $width
    connect -set tap_$port "\\$net"
  }
  yosys cd

  eval "$line -run coarse:"
}
