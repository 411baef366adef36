# Top constraints, mode from SIGNOFF_MODE
source [file join [file dirname [info script]] pce_clock.tcl]

# West pixel inputs
set pixel_inputs [ports {pix_valid[*] pix_sof[*] pix_data[*] pix_cfg}]

# East output stream
set ready_input [ports {out_ready}]
set stream_outputs [ports {out_valid out_last out_data[*]}]

# Reset and test ports
set other_inputs [ports {rst_n scan_en test_mode scan_in[*]}]
set other_outputs [ports {scan_out[*]}]

# Budgets
if {$mode ne "shift"} {
    set_input_delay {*}$outside -max 3.9 $pixel_inputs
    set_input_delay {*}$outside -min 0.0 $pixel_inputs
    set_input_delay {*}$outside -max 4.3 $ready_input
    set_input_delay {*}$outside -min 0.0 $ready_input
    set_output_delay {*}$outside -max 3.5 $stream_outputs
    set_output_delay {*}$outside -min 0.0 $stream_outputs
    set_input_delay {*}$outside -max 3.9 $other_inputs
    set_input_delay {*}$outside -min 0.0 $other_inputs
    set_output_delay {*}$outside -max 3.5 $other_outputs
    set_output_delay {*}$outside -min 0.0 $other_outputs
} else {
    set inputs [concat $pixel_inputs $ready_input $other_inputs]
    set outputs [concat $stream_outputs $other_outputs]
    set_input_delay {*}$outside -max [expr {0.45 * $period}] $inputs
    set_input_delay {*}$outside -min 0.0 $inputs
    set_output_delay {*}$outside -max [expr {0.40 * $period}] $outputs
    set_output_delay {*}$outside -min 0.0 $outputs
}
