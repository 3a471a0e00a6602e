# THRESHOLD SWAPS
# Logic cells on paths within this setup margin go to their SLVT twins after the ECO stage's
# router (flow/eco_vt.tcl), the margin of the ECO stage's own setup repair.
DS_ECO_VT_MARGIN = 10
