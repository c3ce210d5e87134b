# Times in ps and loads in fF, the units of the kit's Liberty.
# Sign-off sets DPC_MODE to func or shift for each of its modes; the layout flow sets layout.
set dpc_mode func
if {[info exists ::env(DPC_MODE)]} {
    set dpc_mode $::env(DPC_MODE)
}
if {$dpc_mode ni {func shift layout}} {
    error "DPC_MODE must be func, shift or layout, not $dpc_mode"
}

# CLOCKS

# Release 1.3 runs clk at 1000 ps and gives its period in DPC_CLK_PERIOD; the earlier releases keep 1111 ps.
if {$dpc_mode eq "shift"} {
    set clk_period 10000
} elseif {[info exists ::env(DPC_CLK_PERIOD)]} {
    set clk_period $::env(DPC_CLK_PERIOD)
    if {![string is double -strict $clk_period] || $clk_period < 500 || $clk_period > 1111} {
        error "DPC_CLK_PERIOD must be a period in ps from 500 to 1111, not $clk_period"
    }
} else {
    set clk_period 1111
}
set ring_period 10000

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays carry a wider derate.
foreach macro {fakeregfile_128x64 fakeram7_256x34} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# MODE CONTROL

if {$dpc_mode eq "shift"} {
    # Shift mode: every chain shifts and the reset synchronizers are bypassed.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_mode]
} else {
    # Functional mode and layout: the reset synchronizers are in use.
    set_case_analysis 0 [get_ports scan_mode]
}
if {$dpc_mode eq "func"} {
    # Functional mode: no chain shifts.
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

set station_inputs [get_ports {st*_req_valid st*_req_desc* st*_rel_valid st*_rel_desc*}]
set station_outputs [get_ports {st*_req_ready st*_rel_ready st*_grant_* st*_purge_*}]
set functional_inputs [get_ports {st*_req_valid st*_req_desc* st*_rel_valid st*_rel_desc* port_contain* cpl_ready
    ring_in_valid ring_in_frame*}]
set functional_outputs [get_ports {st*_req_ready st*_rel_ready st*_grant_* st*_purge_* port_block* cpl_valid cpl_desc*
    ring_out_valid ring_out_frame*}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

if {$dpc_mode ne "shift"} {
    set_input_delay {*}$core_outside -min 0 $station_inputs
    set_input_delay {*}$core_outside -max 500 $station_inputs
    set_output_delay {*}$core_outside -min 0 $station_outputs
    set_output_delay {*}$core_outside -max 550 $station_outputs

    set_input_delay {*}$core_outside -min 0 [get_ports port_contain*]
    set_input_delay {*}$core_outside -max 610 [get_ports port_contain*]
    set_output_delay {*}$core_outside -min 0 [get_ports port_block*]
    set_output_delay {*}$core_outside -max 550 [get_ports port_block*]

    set_input_delay {*}$core_outside -min 0 [get_ports cpl_ready]
    set_input_delay {*}$core_outside -max 500 [get_ports cpl_ready]
    set_output_delay {*}$core_outside -min 0 [get_ports {cpl_valid cpl_desc*}]
    set_output_delay {*}$core_outside -max 550 [get_ports {cpl_valid cpl_desc*}]

    set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_frame*}]
    set_input_delay {*}$ring_outside -max 4000 [get_ports {ring_in_valid ring_in_frame*}]
    set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_frame*}]
    set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_out_valid ring_out_frame*}]
} else {
    # While the chains shift, the functional ports carry nothing that is captured or launched; one shift
    # period bounds their paths in place of a budget, which the specification gives only in functional mode.
    set_max_delay -ignore_clock_latency -from $functional_inputs $clk_period
    # The functional inputs have no hold relation to the shift clock.
    set_false_path -hold -from $functional_inputs
    # As above, for the functional outputs.
    set_max_delay -ignore_clock_latency -to $functional_outputs $clk_period
    # The functional outputs have no hold relation to the shift clock.
    set_false_path -hold -to $functional_outputs
}

# Chains 0 to 6 are clocked by clk and chain 7 by ring_clk. Layout times them at the functional clocks.
if {$dpc_mode eq "func"} {
    # The chains do not shift in functional mode, so the scan ports carry no data; one period bounds their paths
    # in place of a budget, which the specification gives only in shift mode.
    set_max_delay -ignore_clock_latency -from [get_ports scan_in*] $clk_period
    # The scan inputs have no hold relation to clk in functional mode.
    set_false_path -hold -from [get_ports scan_in*]
    # As above, for the scan outputs.
    set_max_delay -ignore_clock_latency -to [get_ports scan_out*] $clk_period
    # The scan outputs have no hold relation to clk in functional mode.
    set_false_path -hold -to [get_ports scan_out*]
} else {
    if {$dpc_mode eq "shift"} {
        set scan_input_budget 4000
        set scan_output_budget 4000
    } else {
        set scan_input_budget 500
        set scan_output_budget 550
    }
    set_input_delay {*}$core_outside -min 0 $core_scan_inputs
    set_input_delay {*}$core_outside -max $scan_input_budget $core_scan_inputs
    set_output_delay {*}$core_outside -min 0 $core_scan_outputs
    set_output_delay {*}$core_outside -max $scan_output_budget $core_scan_outputs
    set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[7]}]
    set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[7]}]
    set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[7]}]
    set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[7]}]
}

# Layout leaves scan_en free so that both the functional and the shift paths are timed at the functional clock.
if {$dpc_mode eq "layout"} {
    set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
    set_input_delay {*}$core_outside -max 500 [get_ports scan_en]
}

# RESETS

# rst_n is asserted asynchronously and released through the core reset synchronizer, so only its latest arrival is bounded.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
# rst_n has no hold relation to clk because it is synchronized inside.
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is asserted asynchronously and released through the ring reset synchronizer, so only its latest arrival is bounded.
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_period
# ring_rst_n has no hold relation to ring_clk because it is synchronized inside.
set_false_path -hold -from [get_ports ring_rst_n]

# CLOCK DOMAIN CROSSINGS

# Signals from the core to the ring pass two-flop synchronizers or handshake-held registers; the bound keeps their skew within one core period.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $clk_period
# clk and ring_clk are asynchronous, so a hold check across them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Signals from the ring to the core pass two-flop synchronizers or handshake-held registers; the bound keeps their skew within one core period.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $clk_period
# ring_clk and clk are asynchronous, so a hold check across them has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
