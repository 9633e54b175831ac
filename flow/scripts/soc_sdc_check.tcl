# SoC SDC in a plain sta session: it must load alone and give the closure SDC's port slacks

proc fail { message } {
  puts "FAIL $message"
  exit 1
}

foreach name {LIBS NETLIST PARASITICS SOC_SDC SLACKS TOLERANCE} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    fail "soc_sdc_check.tcl needs $name"
  }
}
foreach path [concat $::env(LIBS) $::env(NETLIST) $::env(PARASITICS) $::env(SOC_SDC) $::env(SLACKS)] {
  if { ![file readable $path] } {
    fail "cannot read $path"
  }
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design porrima_svs
read_spef $::env(PARASITICS)
read_sdc $::env(SOC_SDC)

# Nothing of the sign-off kit may be needed or present
set file [open $::env(SOC_SDC)]
set text [read $file]
close $file
if { [regexp -line {^\s*source\s} $text] || [string match "*signoff*" $text] } {
  fail "$::env(SOC_SDC) sources a file or names the sign-off kit"
}
if { [info commands at_mean_arrival] != "" } {
  fail "at_mean_arrival is defined in this session"
}

# Port slacks
set file [open $::env(SLACKS)]
set expected [split [string trim [read $file]] "\n"]
close $file
set tolerance $::env(TOLERANCE)
set compared 0
set unconstrained 0
set worst 0.0
set worst_port ""
set misses 0
foreach entry $expected {
  if { [string match "#*" $entry] } {
    continue
  }
  lassign $entry port setup hold
  set object [get_ports -quiet $port]
  if { $object == "" } {
    fail "port $port of the closure session is missing"
  }
  foreach side {max min} closure [list $setup $hold] {
    set slack [get_property $object slack_$side]
    if { $closure == "INF" || $slack == "INF" } {
      if { $closure != $slack } {
        puts "MISS $port $side: closure $closure, SoC $slack"
        incr misses
      }
      incr unconstrained
      continue
    }
    set difference [expr { abs($slack - $closure) }]
    if { $difference > $worst } {
      set worst $difference
      set worst_port "$port $side"
    }
    if { $difference > $tolerance } {
      puts [format "MISS %s %s: closure %.4f, SoC %.4f" $port $side $closure $slack]
      incr misses
    }
    incr compared
  }
}
if { [llength [get_ports *]] != [llength $expected] - 1 } {
  fail "the netlist has [llength [get_ports *]] ports, the closure session [expr { [llength $expected] - 1 }]"
}
if { $compared == 0 } {
  fail "no port slack was compared"
}
if { $misses > 0 } {
  fail "$misses port slacks differ from the closure SDC's by more than $tolerance ns"
}
puts [format "PASS %s: %d port slacks within %.4f ns of the closure SDC's, largest difference %.4f ns (%s), %d unconstrained in both" \
  [file tail $::env(SOC_SDC)] $compared $tolerance $worst $worst_port $unconstrained]
