# Flow exception: no path from scan_en

# Both sign-off modes hold scan_en constant (0 in func, 1 in shift), so no
# sign-off check starts at it, and the integration notes change it only while
# every clock is stopped. The flow's own repairs timed it all the same. In
# lane run 24 its hold checks, with a 0 ps minimum input delay against
# clocks of about 330 ps insertion, missed by up to 70 ps at the flops near
# the port, and its 500 ps setup budget missed by 37 ps at 4,044 pins with
# global-route parasitics; the repairs after global routing added over 2,000
# cells, largely beside the output queue's placement region, and detailed
# placement then failed (DPL-0036). The enable tree is still buffered by
# design-rule repair (slew, capacitance, fanout), and the shift paths into
# the scan inputs stay timed, since scan_en is left free rather than set.
# The exception is set in each repair session of the flow after placement
# and is written into that stage's SDC; the sign-off and hand-off
# constraints do not carry it.
set_false_path -from [get_ports scan_en]
puts "Flow exception: no path from scan_en"
