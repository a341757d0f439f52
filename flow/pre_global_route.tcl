# M2 and M3 are held back more than the platform's 25%. The detailed
# router's first pass leaves most of its violations on M2 in the densely
# placed central gap. With 60% and 45% here it had 38% fewer violations at
# 60% of that pass, in the same time (run R4, probe D1).
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.45

# M6 keeps 15% back instead of the platform's 25%. R10's route ended with
# its whole overflow on M6 (277) at bank 2's write rows while M7 carried 6%
# of its tracks; at 15% the same tree had 7 gcells over after five rounds
# and none at the end (G18).
set_global_routing_layer_adjustment M6 0.15

# The clock trunk's rule keeps double spacing but the default width on M5
# to M7. A double-width M5 wire meets its vias in a notch that breaks the
# layer's rectangle-only rule (probe D11: 24 such violations on the trunk's
# nets and no other), and on M6 and M7 the deck bars any width that is an
# even multiple of the minimum (M7.W.3 on the trunk in R12's DRC run).
set trunk_rule [[ord::get_db_block] findNonDefaultRule CLK_2W2S]
foreach name {M5 M6 M7} {
  set layer [[[ord::get_db] getTech] findLayer $name]
  [$trunk_rule getLayerRule $layer] setWidth [$layer getWidth]
}
