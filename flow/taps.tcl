# taps
# The kit's rule asks for a tap within 30 um along each well, so taps go every 25 um, and the
# rows stop one halo short of each macro.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo
