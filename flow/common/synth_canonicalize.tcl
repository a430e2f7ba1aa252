# CLOCK GATE BINDING
# The wrapper's latch model is for simulation. Every elaborated copy of the
# wrapper (slang names them wfvbc_clock_gate$PATH) is replaced by a module that
# instantiates the kit's ICG, so the gates keep their wrapper names.
set gate_modules {}
foreach module [tee -q -s result.string select -list-mod =wfvbc_clock_gate*] {
  if {[regexp {^\\?wfvbc_clock_gate(\$.*)?$} $module]} {
    lappend gate_modules $module
  }
}
if {[llength $gate_modules] > 0} {
  read_verilog $::env(FLOW_DIR)/common/clock_gate_icg.v
  foreach module $gate_modules {
    delete =$module
    copy wfvbc_clock_gate_icg $module
  }
  delete =wfvbc_clock_gate_icg
  hierarchy -check -top $::env(DESIGN_NAME)
}
