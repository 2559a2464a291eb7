# gatesyn tools/synth_stages.tcl NETLIST REPORTS SDC RTL... STAGES
# the flow's synthesis, with the inner stages written for eqcheck; -stages leaves the
# netlist as the flow writes it
set stages [lindex $argv end]
set argv [lrange $argv 0 end-1]

rename synthesize synthesize_flow
proc synthesize {args} {
  synthesize_flow -stages $::stages {*}$args
}

source tools/synth.tcl
