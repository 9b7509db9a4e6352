# Inputs of the equivalence check, one step chosen by EQ_STEP
#   stages   gatesyn: the flow's synthesis once more, keeping its inner stages
#            in EQ_STAGES as hints; argv as for tools/synth.tcl
#   netlist  laypnr: EQ_DEF of a layout stage written out as Verilog to EQ_NETLIST

switch -- $::env(EQ_STEP) {
  stages {
    rename synthesize flow_synthesize
    proc synthesize {args} {
      flow_synthesize {*}$args -stages $::env(EQ_STAGES)
    }
    source tools/synth.tcl
  }
  netlist {
    source flow/setup.tcl
    read_def $::env(EQ_DEF)
    write_verilog $::env(EQ_NETLIST)
  }
  default {
    error "eqcheck.tcl: unknown step $::env(EQ_STEP)"
  }
}
