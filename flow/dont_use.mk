# The platform bars scan flops and clock gates, and maps flops to DFFHQx4,
# which has no scan twin. DONT_USE_CELLS must be given on the command line
# because the platform assigns it. SLVT stays out of synthesis.
FLOW_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
SYNTH_DONT_USE := $(FLOW_DONT_USE) *_ASAP7_75t_SL
