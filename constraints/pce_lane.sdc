# Lane partition constraints, mode from SIGNOFF_MODE
source [file join [file dirname [info script]] pce_clock.tcl]

# Lane data ports, registered on both sides of the boundary
set data_inputs [ports {in_valid in_sof in_data[*] cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] err_shift err_in}]
set data_outputs [ports {res_valid res_sof res_data[*] rb_valid rb_data[*] err_out err_flag}]

# Reset and test ports, not registered at the boundary
set reset_input [ports {rst_n}]
set test_inputs [ports {scan_en test_mode scan_in[*]}]
set test_outputs [ports {scan_out[*]}]

# Budgets
# The minimum input delay of 0.3 ns is what the top guarantees after the mean clock arrival, so hold is met on the top side
if {$mode ne "shift"} {
    set_input_delay {*}$outside -max 6.0 $data_inputs
    set_input_delay {*}$outside -min 0.3 $data_inputs
    set_output_delay {*}$outside -max 6.0 $data_outputs
    set_output_delay {*}$outside -min 0.0 $data_outputs
    set_input_delay {*}$outside -max 4.0 $reset_input
    set_input_delay {*}$outside -min 0.3 $reset_input
    set_input_delay {*}$outside -max 6.0 $test_inputs
    set_input_delay {*}$outside -min 0.3 $test_inputs
    set_output_delay {*}$outside -max 6.0 $test_outputs
    set_output_delay {*}$outside -min 0.0 $test_outputs
} else {
    set inputs [concat $data_inputs $reset_input $test_inputs]
    set outputs [concat $data_outputs $test_outputs]
    set_input_delay {*}$outside -max [expr {0.45 * $period}] $inputs
    set_input_delay {*}$outside -min 0.3 $inputs
    set_output_delay {*}$outside -max [expr {0.40 * $period}] $outputs
    set_output_delay {*}$outside -min 0.0 $outputs
}
