yosys -import

set out $::env(XSTATE_OUT)
set top $::env(XSTATE_TOP)

# Modules that wrap vendor cells stay black boxes, because Yosys has no
# simulation model of most of those cells. Icarus compiles their simulation
# branch from the source instead, the same models that the testbench runs.
set wrappers {}
set wrapper_file [open $::env(XSTATE_WRAPPERS)]
while {[gets $wrapper_file line] >= 0} {
  if {[llength $line] == 2} {
    lappend wrappers $line
  }
}
close $wrapper_file

set options {--keep-hierarchy}
foreach wrapper $wrappers {
  lappend options --blackboxed-module [lindex $wrapper 0]
}

read_slang {*}$options -f $out/sources.f --top $top

# A black-box instance carries every localparam and genvar of its module,
# which Icarus refuses as overrides, so only the module's own parameters stay.
foreach wrapper $wrappers {
  lassign $wrapper module path
  set source_file [open $path]
  set text [read $source_file]
  close $source_file
  set names {}
  foreach {match name} [regexp -all -inline {\m(?:localparam|genvar)\M[^=;]*?\m([A-Za-z_][A-Za-z0-9_]*)\s*=} $text] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$module
  }
}

# write_verilog has no expression for a bitwise mux cell
bwmuxmap

tee -q -o $out/cells.txt stat
write_verilog -noattr $out/$top.v
