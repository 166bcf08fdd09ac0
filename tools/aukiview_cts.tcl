# Chip clock tree settings of the layout tool

# Bound the skew of each tree below the trunk
# laypnr's tree builder spends skew on timing unless -max_skew bounds it;
# the trees are balanced against each other afterwards, by buffers ahead of
# their taps.
set clock_tree_options {-max_skew 0.2}
