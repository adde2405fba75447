# core clock period of the 1 GHz grade, in ps
# The one-cycle bounds on the crossings, the resets and the scan outputs follow it in both modes.
set core_period 1000
