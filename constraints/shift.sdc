# Scan shift mode at 100 MHz

# Clocks
create_clock -name core_clk -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_pclk]
source constraints/common.sdc

# Output loads
set_load 8 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# Core ports and chains 0 to 7
# scan_en is left free here, because an ICG whose test enable is held at 1
# passes no clock edge in the timer and would leave the gated registers untimed.
set core_inputs [get_ports {pix_tdata[*] pix_tvalid pix_tlast bev_tready tile_end_valid scan_en \
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {pix_tready bev_tdata[*] bev_tvalid bev_tlast tile_end_ready \
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# APB ports and chain 8
# scan_en also enables the chain on apb_clk, so it is timed against that clock too.
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] scan_in[8]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[8]}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_input_delay {*}$apb_outside -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_outside -min 0 -add_delay [get_ports scan_en]
# Each clock's budget for scan_en holds at that clock's registers only.
# apb_clk and core_clk are asynchronous in both modes, so the apb_clk budget
# says nothing about the phase of a scan_en edge at a core_clk register, nor
# the core_clk budget at an apb_clk register (run R3 read 483 hold misses of
# up to 317 ps from the apb_clk budget at core_clk registers).
# Only hold is waived: setup stays bounded by the 10 ns period of both clocks.
set_false_path -hold -from [get_clocks apb_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks apb_clk]
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

source constraints/crossings.sdc
