# bifpn_neck constraints for the modes func, shift, capture and mbist

# The layout flow reads this file with no mode set. It then gets the functional
# clocks with scan_en left free, so that shift paths get hold repair as well.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {flow func shift capture mbist}} {
  error "bifpn_neck.sdc: unknown mode $mode"
}
set test_clocks [expr {$mode in {shift capture}}]

# Clocks
if {$test_clocks} {
  set core_period 40.0
  set reg_period 40.0
} else {
  set core_period 7.692
  set reg_period 20.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode pins
# test_mode and mbist_en are strapped by the tester for a whole run, so each mode
# holds them at its own value. test_mode selects the clock mux and the reset bypass.
switch $mode {
  shift {
    set test_mode_value 1
    set mbist_en_value 0
  }
  capture {
    set test_mode_value 1
    set mbist_en_value 0
  }
  mbist {
    set test_mode_value 0
    set mbist_en_value 1
  }
  default {
    set test_mode_value 0
    set mbist_en_value 0
  }
}
set_case_analysis $test_mode_value [get_ports test_mode]
set_case_analysis $mbist_en_value [get_ports mbist_en]

# scan_en is held by the tester for the whole of a shift or capture sequence, and low
# outside test. The layout flow leaves it free to time both the shift and the data paths.
switch $mode {
  shift {
    set_case_analysis 1 [get_ports scan_en]
  }
  flow {}
  default {
    set_case_analysis 0 [get_ports scan_en]
  }
}

# Port electrical environment
set data_outputs [get_ports {fin_tready wgt_tready fout_tdata* fout_tvalid fout_tlast fout_tuser* reg_ack reg_rdata* scan_out* mbist_done mbist_fail}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# The flow repairs to a slew well inside the Liberty limits, so that long wires
# are buffered before a detour at routing makes them slow.
if {$mode eq "flow"} {
  set_max_transition 1.2 [current_design]
}

source /opt/signoff/sdc.tcl

if {!$test_clocks} {
  # Stream ports
  set core_outside [at_mean_arrival clk_core]
  set fin_inputs [get_ports {fin_tdata* fin_tvalid fin_tlast fin_tuser*}]
  set_input_delay {*}$core_outside -min 0.0 $fin_inputs
  set_input_delay {*}$core_outside -max 3.1 $fin_inputs
  set_output_delay {*}$core_outside -min 0.0 [get_ports fin_tready]
  set_output_delay {*}$core_outside -max 3.1 [get_ports fin_tready]

  set wgt_inputs [get_ports {wgt_tdata* wgt_tvalid wgt_tlast wgt_tuser}]
  set_input_delay {*}$core_outside -min 0.0 $wgt_inputs
  set_input_delay {*}$core_outside -max 3.8 $wgt_inputs
  set_output_delay {*}$core_outside -min 0.0 [get_ports wgt_tready]
  set_output_delay {*}$core_outside -max 3.8 [get_ports wgt_tready]

  set fout_outputs [get_ports {fout_tdata* fout_tvalid fout_tlast fout_tuser*}]
  set_input_delay {*}$core_outside -min 0.0 [get_ports fout_tready]
  set_input_delay {*}$core_outside -max 3.5 [get_ports fout_tready]
  set_output_delay {*}$core_outside -min 0.0 $fout_outputs
  set_output_delay {*}$core_outside -max 3.5 $fout_outputs

  set mbist_outputs [get_ports {mbist_done mbist_fail}]
  set_output_delay {*}$core_outside -min 0.0 $mbist_outputs
  set_output_delay {*}$core_outside -max 3.5 $mbist_outputs

  # Register port
  set reg_outside [at_mean_arrival clk_reg]
  set reg_inputs [get_ports {reg_req reg_wr reg_addr* reg_wdata*}]
  set reg_outputs [get_ports {reg_ack reg_rdata*}]
  set_input_delay {*}$reg_outside -min 0.0 $reg_inputs
  set_input_delay {*}$reg_outside -max 8.0 $reg_inputs
  set_output_delay {*}$reg_outside -min 0.0 $reg_outputs
  set_output_delay {*}$reg_outside -max 8.0 $reg_outputs

  # Resets
  # Both resets are asserted asynchronously and released through a two-stage
  # synchronizer, so only a bound on the wire to the first stages is kept.
  set resets [get_ports {rst_core_n rst_reg_n}]
  set_max_delay -ignore_clock_latency -from $resets 5.0
  if {$mode eq "flow"} {
    # In shift and capture the tester drives the resets at the scan timing, at the
    # mean clock arrival, and the rst_reg_n synchronizer's clock comes 0.10 ns later
    # at the fast corner, with the port wired straight to its first stage (runs/12).
    # Keeping 0.6 ns on both resets to their first stages lets hold repair cover
    # the removal checks of the test modes.
    set_min_delay -ignore_clock_latency -from $resets 0.6
  } else {
    set_false_path -hold -from $resets
  }

  # Register handshake between the two clocks
  # Every transfer is a four-phase handshake through two-flop synchronizers, and the
  # address and data are held stable from before the request until the acknowledge
  # returns. The bound of one core period keeps the data ahead of the synchronized request.
  set_max_delay -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core] $core_period
  set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
  set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg] $core_period
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
}

# Scan pins outside test
# The chip leaves them idle outside test, and they get the feature-out budget so
# that every port is timed.
if {!$test_clocks} {
  set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]
  set_input_delay {*}$core_outside -max 3.5 [get_ports scan_in*]
  set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]
  set_output_delay {*}$core_outside -max 3.5 [get_ports scan_out*]
}

# The layout flow leaves scan_en free. It holds still through a whole shift or capture
# sequence, so its tree only has to settle within one core cycle.
if {$mode eq "flow"} {
  set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
  set_input_delay {*}$core_outside -max 0.0 [get_ports scan_en]
}

if {$test_clocks} {
  # Test pins
  # In shift and capture the tester drives and strobes every pin at the scan timing,
  # and the register port runs on clk_core through the clock mux.
  set test_outside [at_mean_arrival clk_core]
  set test_inputs [get_ports -filter "direction == input" {fin_* wgt_* fout_* reg_* scan_en scan_in* rst_core_n rst_reg_n}]
  set_input_delay {*}$test_outside -min 0.0 $test_inputs
  set_input_delay {*}$test_outside -max 20.0 $test_inputs
  set_output_delay {*}$test_outside -min 0.0 $data_outputs
  set_output_delay {*}$test_outside -max 20.0 $data_outputs
}
