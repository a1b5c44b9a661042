# laypnr's tree builder spends skew on data paths unless -max_skew bounds it, an option that OpenROAD's
# clock_tree_synthesis does not have. 25 ps stays well inside the 41.6 ps (5% of the grade's period) by
# which sign-off lets a register on a port path stand off the mean arrival.
clock_tree_synthesis -max_skew 25
