# Layout settings of a release: the outline and the macro positions.
#
# These are release 1.0's values, the defaults. A release that builds its own
# layout names a settings file of its own in FLOW_SETTINGS; that file is read
# after this one and sets only what differs.

# Core outline in um. The core holds 1.0's frozen netlist as it enters
# placement (24,341 scan flip-flops, 277 clock gates, 60,673 other cells,
# 9,823 taps and the 20 macros, 37,918 um2 together) at 56%, in a die 1.6
# times as tall as it is wide with a 1.08 um margin, rounded up to whole
# sites and rows. The derivation is in the plan's floorplan section.
set core_margin 1.08
set core_width 205.308
set core_height 329.94

# Macro positions (flow/macro_place.tcl): channels narrower than
# macro_min_channel get rows without taps and stop the run; the gap between
# each TLB bank's tag and descriptor macros; the aimed width of the gap in the
# ownership band that carries the south pins; the channel between the two
# walk-cache ways; the channel between the two fault-queue macros.
set macro_min_channel 14.0
set macro_tlb_gap 1.0
set macro_pin_gap 25.0
set macro_walk_channel 16.0
set macro_fault_channel 14.0

if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}
