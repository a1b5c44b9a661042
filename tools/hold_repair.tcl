# laypnr's hold repair also pads ends that meet the margin narrowly, for crosstalk and variation
# (RSZ-9495). Sign-off times with fixed derates and no crosstalk, and that padding was about 2,200 of
# release 1.4's 5,130 hold buffers, so only ends under the margin are repaired.
proc repair_hold_ends {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
