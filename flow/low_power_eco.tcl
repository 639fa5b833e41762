# Release 1.5's settings for the ECO stage alone (FLOW_ECO_SETTINGS in
# flow/low_power.mk), read after the release's other settings.

# A driver that misses its slew or capacitance limit gets the drive buffer
# and its loads get none of their own, and no antenna diode is buffered, so
# that no drive buffer ends up driving a buffer for each of its loads.
set eco_mend_at_driver 1
