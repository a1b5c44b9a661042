# laypnr's tree builder spends skew on data paths unless -max_skew bounds it, an option that OpenROAD's
# clock_tree_synthesis does not have. 25 ps stays inside the 30 ps that sign-off allows a port register
# away from the mean arrival.
clock_tree_synthesis -max_skew 25
