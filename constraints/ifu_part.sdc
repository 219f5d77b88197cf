# Times in ps, capacitance in fF. SIGNOFF_MODE selects func or shift. The
# flow reads the file with no mode, which gives the functional clock with
# scan_en left free, so that shift paths get hold repair too. The timing
# views read it in mode view, which is the flow's with clk_core undriven.
if { [info exists ::SIGNOFF_MODE] } {
  set mode $::SIGNOFF_MODE
} elseif { [info exists ::env(SIGNOFF_MODE)] } {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

source /opt/signoff/sdc.tcl

# core clock
if { $mode eq "shift" } {
  set period 10000
} else {
  set period 1176
}
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# test mode
if { $mode eq "func" } {
  # functional mode holds the scan enable off
  set_case_analysis 0 [get_ports scan_en]
}
# Shift mode leaves the scan enable free and times it as an input at a
# quarter of the shift period, like the scan data. Held at 1, it would hold
# the SE pin of every clock gate at 1 too, and the timer then drops the gate's
# only rising clock arc, so no register behind a gate would be clocked and the
# flop after each of them in a chain would be an unconstrained endpoint. Free,
# every register is clocked, scan_en is timed to every SE pin of the flops and
# the gates, and the flops' SI and D inputs are both timed at the shift
# period, which also covers a capture cycle at that period.

# on-chip variation; the fakeregfiles have a typical view only and take 10%
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -cell_check -early 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -cell_check -late 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]

# port drivers and loads. write_timing_model adds the clock port's driving
# cell to every arc, so the views leave clk_core undriven.
if { $mode eq "view" } {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# The flow's repair splits every net of more than 32 loads: a placement
# buffer that drove 63 align loads over 20 by 35 um met the slew limit on its
# estimate and routed to 0.366 ns against 0.32 (partition run 9, 55 pins)
if { $mode eq "flow" } {
  set_max_fanout 32 [current_design]
}

set pick_in [get_ports {simd_pick[*] simd_op_ready}]
set op_out [get_ports {simd_op_avail[*] simd_op_valid simd_op_wave[*] simd_op_data[*]}]
set redirect_in [get_ports {simd_redirect_valid simd_redirect_wave[*] simd_redirect_pc[*]}]
set return_in [get_ports {fill_ret_valid fill_ret_tag[*] fill_ret_data[*]}]
set request_out [get_ports {fill_req_valid fill_req_addr[*] fill_req_tag[*]}]
set credit_in [get_ports fill_req_ready]
set config_in [get_ports {cfg_depth[*] cfg_invalidate}]
set status_out [get_ports {stat_ops[*] stat_bad_picks[*]}]
set reset_in [get_ports rst_core_n]
set test_in [get_ports {scan_en scan_in[*]}]
set test_out [get_ports {scan_out[*]}]

set outside [at_mean_arrival clk_core]

# scan shift: every port at a quarter of the period
if { $mode eq "shift" } {
  set quarter [expr { $period / 4.0 }]
  set data_in [list $pick_in $redirect_in $return_in $credit_in $config_in $reset_in $test_in]
  set data_out [list $op_out $request_out $status_out $test_out]
  set_input_delay {*}$outside -max $quarter $data_in
  set_input_delay {*}$outside -min 0 $data_in
  set_output_delay {*}$outside -max $quarter $data_out
  set_output_delay {*}$outside -min 0 $data_out
} else {
  # SIMD: the scheduler's budgets plus 30 ps for the top's port buffers and wire.
  # The pick and redirect inputs reach this block from the top's ports through
  # a port buffer only, and at FF the top's tree clocks this block's registers
  # after its own mean (top run 15: 74 ps for u_part1, 33 ps for u_part3, where
  # these inputs missed hold by up to 50.9 ps), so they hold from before this
  # block's mean: 40 ps where the same input has long paths in this block, 70 ps
  # where it only loads a register
  # The flow repairs the pick inputs against 825 ps, 30 ps past the
  # scheduler's budget: the top reads simd_op_ready on the views about 14 ps
  # worse than the block's own slack and counts it from the mean of its own
  # registers (top run 21f: -13.9 ps into u_part0 where this block kept
  # +16.5 ps against 795). Sign-off and the views keep 795.
  if { $mode eq "flow" } {
    set_input_delay {*}$outside -max 825 $pick_in
  } else {
    set_input_delay {*}$outside -max 795 $pick_in
  }
  set_input_delay {*}$outside -min -40 $pick_in
  set_output_delay {*}$outside -max 795 $op_out
  set_output_delay {*}$outside -min 0 $op_out
  set_input_delay {*}$outside -max 500 $redirect_in
  set_input_delay {*}$outside -min -40 [get_ports {simd_redirect_valid simd_redirect_wave[*]}]
  set_input_delay {*}$outside -min -70 [get_ports {simd_redirect_pc[*]}]

  # refill, configuration and status: the top's side of each path, which
  # starts or ends at its own registers along the band north of the partitions
  set_input_delay {*}$outside -max 500 [concat $return_in $credit_in $config_in]
  set_input_delay {*}$outside -min 0 [concat $return_in $credit_in $config_in]
  set_output_delay {*}$outside -max 600 [concat $request_out $status_out]
  set_output_delay {*}$outside -min 0 [concat $request_out $status_out]

  # the reset comes from the top's reset flops without a register and drives
  # the SIMD outputs here without one. It keeps a least delay of 0, because
  # hold delay on its tree would lengthen that path, the tightest of the
  # block (one top hold miss at FF in top run 15, u_part1)
  set_input_delay {*}$outside -max 250 $reset_in
  set_input_delay {*}$outside -min 0 $reset_in

  # scan ports at a quarter of the period in every mode
  set_input_delay {*}$outside -max 294 $test_in
  set_input_delay {*}$outside -min 0 $test_in
  set_output_delay {*}$outside -max 294 $test_out
  set_output_delay {*}$outside -min 0 $test_out
}
