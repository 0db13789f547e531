# rob_top_133 constraints; the sign-off modes and the flow's file source this one

# Core clock
# The speed grade's functional period. Shift mode sets clk_period to its own, while
# every crossing and reset bound below keeps the functional one.
set core_period 7.50
if {![info exists clk_period]} { set clk_period $core_period }
create_clock -name clk -period $clk_period [get_ports clk]

# APB clock, asynchronous to clk
if {![info exists pclk_period]} { set pclk_period 20.0 }
create_clock -name pclk -period $pclk_period [get_ports pclk]

# Uncertainty
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Channel streams and credits (south)
set channel_in [get_ports {ch_valid* ch_data* ch_tag* ch_offset* ch_last* ch_guard*}]
set_input_delay {*}$core -max 3.8 $channel_in
set_input_delay {*}$core -min 0 $channel_in
set_output_delay {*}$core -max 4.2 [get_ports {ch_ready* crd_valid*}]
set_output_delay {*}$core -min 0 [get_ports {ch_ready* crd_valid*}]

# Host stream and completions (north)
set_input_delay {*}$core -max 3.4 [get_ports {host_tready cpl_ready}]
set_input_delay {*}$core -min 0 [get_ports {host_tready cpl_ready}]
set host_out [get_ports {host_tvalid host_tdata* host_tlast host_tid* host_tuser* cpl_valid cpl_data*}]
set_output_delay {*}$core -max 3.4 $host_out
set_output_delay {*}$core -min 0 $host_out

# Passthrough bus
set_input_delay {*}$core -max 3.4 [get_ports pt_in*]
set_input_delay {*}$core -min 0 [get_ports pt_in*]
set_output_delay {*}$core -max 3.4 [get_ports pt_out*]
set_output_delay {*}$core -min 0 [get_ports pt_out*]

# APB on pclk
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 8.0 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 8.0 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# Scan and test (north)
# Chains 0 to 19 shift on clk and chain 20, the APB chain, on pclk.
set apb_scan_in [get_ports {scan_in[20]}]
set apb_scan_out [get_ports {scan_out[20]}]
set core_scan_in [delete_from_list [get_ports {scan_in[*]}] $apb_scan_in]
set core_scan_out [delete_from_list [get_ports {scan_out[*]}] $apb_scan_out]
set test_in [concat $core_scan_in [get_ports {scan_en test_mode}]]
set_input_delay {*}$core -max 3.4 $test_in
set_input_delay {*}$core -min 0 $test_in
set_output_delay {*}$core -max 3.4 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 3.4 $apb_scan_in
set_input_delay {*}$apb -min 0 $apb_scan_in
set_output_delay {*}$apb -max 3.4 $apb_scan_out
set_output_delay {*}$apb -min 0 $apb_scan_out

# Asynchronous resets
# rst_n and presetn are asserted at any time and released through a synchronizer in
# each domain, or reach the flops directly in test mode, so they carry no input delay.
set crossing_delay $core_period
set resets [get_ports {rst_n presetn}]
# Bounded to one core period like the clock crossings, so the reset tree stays short
set_max_delay $crossing_delay -ignore_clock_latency -from $resets
# Release is synchronized, so hold from an asynchronous pin has no meaning
set_false_path -hold -from $resets

# Crossings between clk and pclk
# Each path between the two clocks ends in a synchronizer's first stage or in a register
# that a synchronized handshake qualifies.
set synchronizers [get_pins {u_cmd_fifo.g_crossing*.u_*_sync.stage1*/D u_counter_cdc.u_*_sync.stage1*/D}]
# Gray pointers and handshake levels, bounded so that the bits of a pointer reach their synchronizers within one core cycle
set_max_delay $crossing_delay -ignore_clock_latency -to $synchronizers
# Unrelated edges, so hold into a first stage has no meaning
set_false_path -hold -to $synchronizers

set command_words [get_cells u_cmd_fifo.g_entry*.stored*]
# Queued command words, read on clk only after their write pointer has crossed, bounded to arrive first
set_max_delay $crossing_delay -ignore_clock_latency -from $command_words -to [get_clocks clk]
# The word is held while the read side can see it, so no hold check applies
set_false_path -hold -from $command_words -to [get_clocks clk]

set counter_select [get_cells u_apb_regs.select*]
# Counter select, held on pclk while its request crosses to clk, bounded to arrive first
set_max_delay $crossing_delay -ignore_clock_latency -from $counter_select -to [get_clocks clk]
# Held for the whole request, so no hold check applies
set_false_path -hold -from $counter_select -to [get_clocks clk]

set counter_word [get_cells u_counter_cdc.holding*]
# Counter value, held on clk while its acknowledge crosses to pclk, bounded to arrive first
set_max_delay $crossing_delay -ignore_clock_latency -from $counter_word -to [get_clocks pclk]
# Held until the next request, so no hold check applies
set_false_path -hold -from $counter_word -to [get_clocks pclk]

set counter_clear [get_cells u_apb_regs.clear*]
# Counter clear flag, held on pclk with the select while its request crosses to clk, bounded to arrive first
set_max_delay $crossing_delay -ignore_clock_latency -from $counter_clear -to [get_clocks clk]
# Held for the whole request, so no hold check applies
set_false_path -hold -from $counter_clear -to [get_clocks clk]
