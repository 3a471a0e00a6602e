# THRESHOLD SWAPS
# Logic cells on paths within this setup margin go to their SLVT twins after the ECO stage's
# router (flow/eco_vt.tcl), the margin of the ECO stage's own setup repair.
DS_ECO_VT_MARGIN = 10

# Hold paths within this margin at the fast corner, timed alone, get their LVT cells' RVT twins
# (flow/eco_hold.tcl). On the tenth pass the LVT buffers of the 48 mesh input paths within it
# took the worst from -1.8 to +0.1 ps and their capture flops to +1.5 ps; RVT is the slowest
# flavour that the platform has, so more margin needs a delay cell and routing.
DS_ECO_HOLD_VT_MARGIN = 3

# Slew and capacitance are repaired on the routed block's own extraction to this many percent
# below their limits (flow/eco_slew.tcl). On the eleventh pass's block sign-off read the worst
# pin's slew at FF 8% above the flow's extraction (331 against 306 ps), so the margin is wider
# than the ECO stage's 10.
DS_ECO_SLEW_FIX_MARGIN = 15
