# =============================================================================
# ossipee_148_func.sdc    Functional mode of the 148.5 MHz grade
# =============================================================================

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name core_clk -period 6.73 [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Hold scan_en low, as the interface requires in functional operation: every
# flop then loads its data input and every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

source constraints/ossipee_common.sdc

# -----------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival at the registers
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Raw input stream, west edge
set raw_inputs  [get_ports s_raw_* -filter "direction == input"]
set raw_outputs [get_ports s_raw_* -filter "direction == output"]
set_input_delay  {*}$outside -max 3.90 $raw_inputs
set_input_delay  {*}$outside -min 0.00 $raw_inputs
set_output_delay {*}$outside -max 3.90 $raw_outputs
set_output_delay {*}$outside -min 0.00 $raw_outputs

# Luma and chroma streams, east edge
set sink_inputs  [get_ports {m_luma_* m_chroma_*} -filter "direction == input"]
set sink_outputs [get_ports {m_luma_* m_chroma_*} -filter "direction == output"]
set_input_delay  {*}$outside -max 3.50 $sink_inputs
set_input_delay  {*}$outside -min 0.00 $sink_inputs
set_output_delay {*}$outside -max 3.50 $sink_outputs
set_output_delay {*}$outside -min 0.00 $sink_outputs

# Reset and scan, south edge
set control_inputs  [get_ports {core_rst_n scan_*} -filter "direction == input"]
set control_outputs [get_ports scan_* -filter "direction == output"]
set_input_delay  {*}$outside -max 4.35 $control_inputs
set_input_delay  {*}$outside -min 0.00 $control_inputs
set_output_delay {*}$outside -max 4.35 $control_outputs
set_output_delay {*}$outside -min 0.00 $control_outputs
