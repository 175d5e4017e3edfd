# 900 MHz grade, top settings
#
# The flow's own extraction reads the top's port paths some 12 ps better than sign-off's: tile 3's
# scan_in[15] from the port scan_in[69] kept +9.7 ps after the flow's routed repair and was -3.3 ps
# in sign-off's timing, a path of two buffers and 200 um of wire. The top repairs setup to 25 ps
# rather than 10, so that such paths keep their slack in sign-off's timing too.
set setup_margin 25
