# ---------------------------------------------------------------
# func.sdc  Functional mode of nooksack_dll
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------
create_clock -name cclk -period 7.2727 [get_ports cclk]
create_clock -name lclk -period 8.0    [get_ports lclk]
create_clock -name sclk -period 10.0   [get_ports sclk]

set_clock_uncertainty -setup 0.2182 [get_clocks cclk]
set_clock_uncertainty -setup 0.24   [get_clocks lclk]
set_clock_uncertainty -setup 0.30   [get_clocks sclk]
set_clock_uncertainty -hold  0.05   [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------
# Mode
# ---------------------------------------------------------------
# test_mode low makes the three clock muxes pass cclk, lclk and sclk and
# puts the reset synchronizers in the reset path, so tclk reaches nothing.
set_case_analysis 0 [get_ports test_mode]
# scan_en low selects the functional data input of every scan flop and
# leaves the clock gates to their own enables.
set_case_analysis 0 [get_ports scan_en]

source constraints/environment.sdc

# ---------------------------------------------------------------
# Interfaces
# ---------------------------------------------------------------
# Budgets count from the mean clock arrival at the registers once the tree
# is built, so this part follows the clocks, case analysis and loads.
source /opt/signoff/sdc.tcl

# PIPE, lclk
set lclk_outside  [at_mean_arrival lclk]
set pipe_inputs   [get_ports -filter "direction == input"  pipe_*]
set pipe_outputs  [get_ports -filter "direction == output" pipe_*]
set_input_delay  {*}$lclk_outside -max  3.6 $pipe_inputs
set_input_delay  {*}$lclk_outside -min  0.3 $pipe_inputs
set_output_delay {*}$lclk_outside -max  3.6 $pipe_outputs
set_output_delay {*}$lclk_outside -min -0.2 $pipe_outputs

# Transaction stream, cclk
set cclk_outside  [at_mean_arrival cclk]
set tl_inputs     [get_ports -filter "direction == input"  tl_*]
set tl_outputs    [get_ports -filter "direction == output" tl_*]
set_input_delay  {*}$cclk_outside -max  2.9 $tl_inputs
set_input_delay  {*}$cclk_outside -min  0.3 $tl_inputs
set_output_delay {*}$cclk_outside -max  2.9 $tl_outputs
set_output_delay {*}$cclk_outside -min  0.0 $tl_outputs

# AHB-Lite, cclk
set ahb_inputs    [get_ports -filter "direction == input"  ahb_*]
set ahb_outputs   [get_ports -filter "direction == output" ahb_*]
set_input_delay  {*}$cclk_outside -max  3.6 $ahb_inputs
set_input_delay  {*}$cclk_outside -min  0.0 $ahb_inputs
set_output_delay {*}$cclk_outside -max  3.6 $ahb_outputs
set_output_delay {*}$cclk_outside -min  0.0 $ahb_outputs

# Sample bus, sclk
set sclk_outside  [at_mean_arrival sclk]
set_input_delay  {*}$sclk_outside -max  4.0 [get_ports sample_in*]
set_input_delay  {*}$sclk_outside -min  0.3 [get_ports sample_in*]
set_output_delay {*}$sclk_outside -max  4.0 [get_ports sample_out*]
set_output_delay {*}$sclk_outside -min  0.0 [get_ports sample_out*]

# ---------------------------------------------------------------
# Resets
# ---------------------------------------------------------------
# Each reset input is asserted asynchronously and reaches only the clear
# pins of its reset_sync while test_mode is low. The path is bounded by one
# period of its own clock, and hold is not checked because the synchronizer
# retimes the release.
set_max_delay -ignore_clock_latency 7.2727 -from [get_ports cclk_rst_n]
set_max_delay -ignore_clock_latency 8.0    -from [get_ports lclk_rst_n]
set_max_delay -ignore_clock_latency 10.0   -from [get_ports sclk_rst_n]
set_false_path -hold                       -from [get_ports {cclk_rst_n lclk_rst_n sclk_rst_n}]

# cclk_rst_n also reaches the first stage of a sync_2ff on lclk in u_mbist,
# which samples it as a start condition of the memory test. The input delay
# on lclk keeps OpenSTA from counting that stage as unconstrained, and the
# bound above replaces its setup check.
set_input_delay -clock lclk 0.0 [get_ports cclk_rst_n]

# ---------------------------------------------------------------
# Crossings between cclk and lclk
# ---------------------------------------------------------------
# cclk and lclk are asynchronous. Every path between them ends on a sync_2ff
# first stage or on data that a synchronized handshake or Gray pointer
# qualifies. The bound of one cclk period, the faster clock of the pair,
# keeps the skew between the bits of a pointer or word below one period of
# either clock. Hold is not checked because the capture is asynchronous.
set_max_delay -ignore_clock_latency 7.2727 -from [get_clocks cclk] -to [get_clocks lclk]
set_max_delay -ignore_clock_latency 7.2727 -from [get_clocks lclk] -to [get_clocks cclk]
set_false_path -hold                       -from [get_clocks cclk] -to [get_clocks lclk]
set_false_path -hold                       -from [get_clocks lclk] -to [get_clocks cclk]

# sclk drives only the sample stages and shares no path with cclk or lclk,
# so it needs no bound.

# ---------------------------------------------------------------
# Scan
# ---------------------------------------------------------------
# scan_en is low, so scan_in reaches only scan data pins that the flops
# ignore, and scan_out shows the last register of its chain to nobody. Both
# are timed on tclk in shift and capture. Here they are only bounded, by one
# cclk period, and hold is not checked because no functional data crosses
# them.
set_max_delay -ignore_clock_latency 7.2727 -from [get_ports scan_in*]
set_max_delay -ignore_clock_latency 7.2727 -to   [get_ports scan_out*]
set_false_path -hold                       -from [get_ports scan_in*]
set_false_path -hold                       -to   [get_ports scan_out*]

# Each scan input also takes the clock of its chain, because OpenSTA counts
# a chain head that only an unclocked port reaches as unconstrained. The
# bound above still replaces the setup check.
set_input_delay -clock lclk 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay -clock cclk 0.0 [get_ports {scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay -clock sclk 0.0 [get_ports {scan_in[7]}]

# ---------------------------------------------------------------
# Memory test
# ---------------------------------------------------------------
# mbist_run is asynchronous to every clock and reaches only the first stage
# of its sync_2ff in u_mbist. The path is bounded by one lclk period, and
# hold is not checked because the synchronizer retimes it. The input delay
# on lclk keeps OpenSTA from counting that first stage as unconstrained,
# and the bound replaces its setup check.
set_input_delay -clock lclk 0.0 [get_ports mbist_run]
set_max_delay -ignore_clock_latency 8.0 -from [get_ports mbist_run]
set_false_path -hold                    -from [get_ports mbist_run]

# mbist_done and mbist_fail are lclk registers that change only when a test
# ends or mbist_run falls. The chip samples mbist_done through a synchronizer
# and reads mbist_fail only after it, so both are bounded by one lclk period
# and hold is not checked.
set_max_delay -ignore_clock_latency 8.0 -to [get_ports {mbist_done mbist_fail*}]
set_false_path -hold                    -to [get_ports {mbist_done mbist_fail*}]
