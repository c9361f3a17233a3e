source [file dirname [info script]]/setup.tcl
load_stage $build/4_3_setup.odb func 1

# the builder's clock nets take no wide rule: with it on every net above the leaves, on the 371 branching
# nets or on the 52 that span more than 40 um, global routing ended each series of rounds with overflow
# left, dropped the rule from one congested clock net and began another series

# signals on M2 to M7; the clock nets above the leaves (the layer range of -clock applies to those only)
# on M6 and M7, as the physical plan asks for at least 90% of non-leaf clock wire there; M8 and M9
# belong to the top
set_routing_layers -signal M2-M7 -clock M6-M7
# The fishbone's express line (CLOCK_TREE=fishbone), whose repeaters stand up to 105 um apart, takes a wide
# rule on M6 and M7. On the trial (runs fish_t5c, fish_t5d) the rule on the 14 trunk segments as well left
# overflow after 20 rounds, and the global route began to drop it, first at the west end; on the express
# nets alone it routed with no overflow. The builder's tree has no such nets.
# Width: three times the minimum. The kit's DRC deck (M6.W.3, M7.W.3) forbids a width that is an even
# multiple of the minimum on any piece shorter than 0.641 um, and with twice the minimum the detailed route
# left ten such pieces where the lines drop to their loads and at one turn (run clean_9, M6.W.3 6 and
# M7.W.3 4). An odd multiple is legal at any length, and the lower resistance lowers the lines' transition.
# Spacing: twice the minimum. A wire wider than 0.033 um keeps 0.072 um from its neighbours by the
# layer's spacing table, so the 0.096 um wire takes its own track and two on each side in the detailed
# route, where the global route charges an NDR net by its width and the rule's spacing alone: two tracks
# (at twice the width it took three). With four times the spacing, charged four tracks, the global route
# kept 164 M6 and 103 M7 gcells over against 47 and 74, dropped the rule from clk_core's second express
# net and took that net 40 um down and back (trial of run clean_10's first global route).
# clk_reg's line out and back takes the rule too: its long runs cross the core's middle over the
# memories in the north, where M6 has free tracks (flow/clock_tree.tcl). Without the rule and on rows four
# below its trunk, both of its long pieces went 40 um down and up around M6 that the signals filled
# (trial of run clean_10), and with the rule on those rows clk_core's second express net lost the rule
# (GRT-0273) and detoured 48 um.
if {$::clock_tree eq "fishbone"} {
  create_ndr -name clock_ndr -spacing {M6:M7 *2} -width {M6:M7 *3}
  set ndr_nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^clknet_fb_clk_(core|reg)_express_} [$net getName]]} {
      assign_ndr -ndr clock_ndr -net [$net getName]
      incr ndr_nets
    }
  }
  puts "clock rule: $ndr_nets nets"
}
set_global_routing_layer_adjustment M2-M7 0.25
# M6 keeps 15% of its tracks from the global route, the other layers 25%. At 25% the global route filled M6
# to its capacity over the core between x 106 and 209 um from y 0 to 63 um, kept 29 M6 and 97 M7 gcells
# over after its extra rounds, dropped the wide rule from clk_core's second express net (GRT-0273) and took
# that net from y 0.6 to 47.9 um; at 15% on M6 it ended its first round with no overflow on any layer, and
# every express net kept the rule and its straight course (trials of run clean_10 on one placement).
set_global_routing_layer_adjustment M6 0.15
# the overflow left after 20 rounds goes to the detailed router: in the first full pass 30 rounds did not
# clear the last segments, and a second series of 30 began with the wide rule dropped from clock nets
global_route -congestion_iterations 20 -allow_congestion -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_1_0_global_route
save_stage 5_1_0_global_route
