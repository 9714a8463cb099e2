# the derivation of releases 1.0 to 1.3: Pad and its extraction level 10 leave the
# stack with M8 and M9, and LayerCount drops to 7
s/^set removed_layers {M8 M9 V7 V8 V9}$/set removed_layers {M8 M9 V7 V8 V9 Pad}/
s/^set removed_levels {8 9}$/set removed_levels {8 9 10}/
s/^set renumbered_levels {10 8}$/set renumbered_levels {}/
s/^set level_count 8$/set level_count 7/
