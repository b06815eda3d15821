# laypnr settings beyond OpenROAD's

# Bound the skew of every tree, which laypnr otherwise spends on timing
set ::tool_options(clock_tree_synthesis) {-max_skew 0.25}

# laypnr's global router names the edges that exceed only the derated capacity and still have free tracks
set ::tool_patterns(derated_overflow) {exceed the adjusted capacity by (\d+) tracks; all have free tracks}
