# ----------------------------------------------------------------------
# ports.sdc   Port budgets by interface for every mode
# ----------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers, so this
# file is read after the clock, the case analysis and the loads.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------
# Reference port, north edge
# ----------------------------------------------------------------------

set ref_inputs  [get_ports -filter "direction == input" ref_*]
set ref_outputs [get_ports -filter "direction == output" ref_*]

set_input_delay  {*}$outside -max 500 $ref_inputs
set_input_delay  {*}$outside -min   0 $ref_inputs
set_output_delay {*}$outside -max 500 $ref_outputs
set_output_delay {*}$outside -min   0 $ref_outputs

# ----------------------------------------------------------------------
# Source and candidate ports, west edge
# ----------------------------------------------------------------------

set west_inputs  [get_ports -filter "direction == input" {src_* cand_*}]
set west_outputs [get_ports -filter "direction == output" {src_* cand_*}]

set_input_delay  {*}$outside -max 400 $west_inputs
set_input_delay  {*}$outside -min   0 $west_inputs
set_output_delay {*}$outside -max 400 $west_outputs
set_output_delay {*}$outside -min   0 $west_outputs

# ----------------------------------------------------------------------
# Result port, east edge
# ----------------------------------------------------------------------

set res_inputs  [get_ports -filter "direction == input" res_*]
set res_outputs [get_ports -filter "direction == output" res_*]

set_input_delay  {*}$outside -max 450 $res_inputs
set_input_delay  {*}$outside -min   0 $res_inputs
set_output_delay {*}$outside -max 450 $res_outputs
set_output_delay {*}$outside -min   0 $res_outputs

# ----------------------------------------------------------------------
# Reset and test ports, southwest corner
# ----------------------------------------------------------------------

# The synchronous reset comes from a register of the SoC's reset
# synchronizer beside the southwest corner and only loads the first
# reset stage beside its pin, so it has the budget of the west inputs
# in the functional modes and the test pins' 2 ns in shift.
set_input_delay  {*}$outside -max $test_budget [get_ports rst_n]
set_input_delay  {*}$outside -min 0            [get_ports rst_n]

# The tester or the SoC's test controller drives these from registers
# near the corner. The mode file sets their budget: 400 ps outside at
# the functional period, as on the west ports, and 2 ns in shift, which
# leaves 3 ns for the scan enable's tree to every scan flop and clock
# gate.
set test_inputs [get_ports {test_mode scan_en scan_in*}]

set_input_delay  {*}$outside -max $test_budget $test_inputs
set_input_delay  {*}$outside -min 0            $test_inputs
set_output_delay {*}$outside -max $test_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0            [get_ports scan_out*]
