# laypnr settings beyond OpenROAD's

# Bound the skew of every tree, which laypnr otherwise spends on timing
set ::tool_options(clock_tree_synthesis) {-max_skew 0.25}
