# Times in ps, capacitance in fF. SIGNOFF_MODE selects func or shift. The
# flow reads the file with no mode, which gives the functional clocks with
# scan_en left free, so that shift paths get hold repair too. The hand-off's
# timing views read it in mode view, which is the flow's with both clock ports
# undriven and the scan enable's setup checked.
if { [info exists ::SIGNOFF_MODE] } {
  set mode $::SIGNOFF_MODE
} elseif { [info exists ::env(SIGNOFF_MODE)] } {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

source /opt/signoff/sdc.tcl

# clocks
if { $mode eq "shift" } {
  set core_period 10000
  set ring_period 10000
} else {
  set core_period 1176
  set ring_period 5000
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 35 [get_clocks {clk_core clk_ring}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_ring}]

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

# The partitions tie simd_op_avail[15:12] low, because they hold 12 waves,
# and their timing model has no arc to those pins. The constant is stated
# here so that the four top ports behind each are not left unconstrained.
set unused_avail {}
foreach part {u_part0 u_part1 u_part2 u_part3} {
  foreach bit {12 13 14 15} {
    lappend unused_avail [get_pins "$part/simd_op_avail\[$bit\]"]
  }
}
set_case_analysis 0 $unused_avail

# on-chip variation; the cache SRAMs have only a typical view, so their
# delays are spread by 10% and their setup and hold checks grow by 10%
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34}]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells
set_timing_derate -cell_check -early 1.10 $sram_cells
set_timing_derate -cell_check -late 1.10 $sram_cells

# port drivers and loads. write_timing_model adds a clock port's driving cell
# to every arc, so the views leave clk_core and clk_ring undriven.
if { $mode eq "view" } {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

set pick_in [get_ports {simd*_pick[*] simd*_op_ready}]
set op_out [get_ports {simd*_op_avail[*] simd*_op_valid simd*_op_wave[*] simd*_op_data[*]}]
set live_out [get_ports {simd*_live}]
set redirect_in [get_ports {simd*_redirect_valid simd*_redirect_wave[*] simd*_redirect_pc[*]}]
set l2_in [get_ports {l2_req_ready l2_ret_valid l2_ret_data[*]}]
set l2_out [get_ports {l2_req_valid l2_req_addr[*] l2_ret_ready l2_live}]
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set core_chains {}
for { set i 0 } { $i < 35 } { incr i } {
  lappend core_chains $i
}
set core_scan_in [get_ports [lmap i $core_chains { format {scan_in[%d]} $i }]]
set core_scan_out [get_ports [lmap i $core_chains { format {scan_out[%d]} $i }]]
set ring_scan_in [get_ports {scan_in[35]}]
set ring_scan_out [get_ports {scan_out[35]}]
set scan_enable [get_ports scan_en]

set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

proc port_budget { direction clock max ports } {
  set_${direction}_delay {*}$clock -max $max $ports
  set_${direction}_delay {*}$clock -min 0 $ports
}

if { $mode eq "shift" } {
  # scan shift: every port at a quarter of the period of its domain
  set core_quarter [expr { $core_period / 4.0 }]
  set ring_quarter [expr { $ring_period / 4.0 }]
  port_budget input $core $core_quarter [list $pick_in $redirect_in $l2_in $core_scan_in $scan_enable]
  port_budget output $core $core_quarter [list $op_out $live_out $l2_out $core_scan_out]
  port_budget input $ring $ring_quarter [list $ring_in $ring_scan_in]
  port_budget output $ring $ring_quarter [list $ring_out $ring_scan_out]
} else {
  # SIMD: the scheduler picks late in the same cycle
  port_budget input $core 765 $pick_in
  port_budget output $core 765 [list $op_out $live_out]
  port_budget input $core 470 $redirect_in

  # L2
  port_budget input $core 530 $l2_in
  port_budget output $core 590 $l2_out

  # register ring
  port_budget input $ring 2500 $ring_in
  port_budget output $ring 2500 $ring_out

  # scan ports at a quarter of the period of their chain's clock
  port_budget input $core 294 [list $core_scan_in $scan_enable]
  port_budget output $core 294 $core_scan_out
  port_budget input $ring 1250 $ring_scan_in
  port_budget output $ring 1250 $ring_scan_out
}

# The flow times shift paths with the functional clocks, so that they get
# hold repair. The scan enable's setup is left to the shift mode, because at
# the functional period it reaches every flop 240 ps late (top run 10) and
# setup repair spent itself on its tree.
if { $mode eq "flow" } {
  set_false_path -setup -from $scan_enable
}

# clock domain crossings: clk_core and clk_ring are asynchronous. Every path
# between them ends on the first stage of an ifu_sync or on a register that
# loads held data under a synchronized request, so it is bounded by one core
# period, within which the held data settle before the request is seen, and
# has no hold check
set_max_delay -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring] $core_period
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# reset pins are asynchronous and reach only the first stage of their
# ifu_reset_sync, which must see them within one period of its own clock
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] $core_period
set_max_delay -ignore_clock_latency -from [get_ports rst_ring_n] $ring_period
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]
