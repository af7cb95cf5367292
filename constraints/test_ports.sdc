# ---------------------------------------------------------------
# test_ports.sdc  Tester budgets on every port against tclk
# ---------------------------------------------------------------

source constraints/environment.sdc

# ---------------------------------------------------------------
# Ports
# ---------------------------------------------------------------
# The functional clocks stop at their muxes and the two mode inputs are
# static, so neither group gets a budget.
source /opt/signoff/sdc.tcl

set tclk_outside  [at_mean_arrival tclk]
set test_inputs   [get_ports -filter "direction == input" \
                      {pipe_* tl_* ahb_* sample_* scan_in* mbist_* *_rst_n}]
set_input_delay  {*}$tclk_outside -max 16.0 $test_inputs
set_input_delay  {*}$tclk_outside -min  0.3 $test_inputs
set_output_delay {*}$tclk_outside -max 16.0 [all_outputs]
set_output_delay {*}$tclk_outside -min  0.0 [all_outputs]
