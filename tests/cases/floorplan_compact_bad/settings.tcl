# a core four sites too wide for the slot, and the south pins at five tracks
set core_size {239.868 160.38}
set south_pin_pitch 0.24
