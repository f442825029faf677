# spicebush_src, for placement, clock tree and repair

set clk_period 1111
set pclk_period 10000

# scan_en is left free. An ASAP7 clock gate whose test enable is held at 1 passes no edge in OpenSTA,
# so holding scan_en would hide the gated registers' shift hold paths from repair.

source [file join [file dirname [file normalize [info script]]] common.sdc]
