# spicebush_src, for placement, clock tree and repair

set clk_period 1111
set pclk_period 10000

# Sign-off times scan_en only in shift mode, at 5,000 ps with 40% of the period outside the block. Here
# it is timed at the core period, so it gets no outside delay, to avoid repair building a fast tree
# to 8,000 scan-enable pins for a signal that never switches at that rate.
set scan_enable_budget 0

# scan_en is left free. An ASAP7 clock gate whose test enable is held at 1 passes no edge in OpenSTA,
# so holding scan_en would hide the gated registers' shift hold paths from repair.

# Input ports get 6 ps of hold margin. Sign-off times each corner in a session of its own, and
# there an input port's hold read 5.2 ps worse at FF than in the flow's two-corner session: in
# sign-off run S4 on layout R5, scan_in[5] into its SI pin missed by 2.9 ps where the flow's routed
# report gave +2.3 ps. The mode files used for sign-off keep a minimum input delay of 0.
set input_min_delay -6

source [file join [file dirname [file normalize [info script]]] common.sdc]
