# =============================================================================
# ossipee_shift.sdc    Scan shift mode at 25 MHz
# =============================================================================

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

source constraints/ossipee_common.sdc

# -----------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival at the registers
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# scan_en is one of these inputs and is left free. Each clock gate's test
# enable is then checked against the gate's own clock pin, and the gates near
# the root get that edge about 1.7 ns (slow corner) before the registers that
# the input delay counts from, so they end the worst paths from scan_en.
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay  {*}$outside -max 4.35 $inputs
set_input_delay  {*}$outside -min 0.00 $inputs
set_output_delay {*}$outside -max 4.35 $outputs
set_output_delay {*}$outside -min 0.00 $outputs
