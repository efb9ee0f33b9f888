# Flow exception: no hold check from scan_en

# Both sign-off modes hold scan_en constant (0 in func, 1 in shift), so no
# sign-off check starts at it, and the integration notes change it only while
# every clock is stopped. The flow times it so that the enable tree is
# buffered to its setup budget, and that stays. Its hold checks, with a 0 ps
# minimum input delay against clocks of about 330 ps insertion, missed by up
# to 70 ps at the flops near the port, and hold repair after global routing
# of lane run 24 inserted over 1,500 buffers, largely on the enable tree in
# the output queue's placement region, where detailed placement then failed
# (DPL-0036). The exception is set in each repair session of the flow and is
# written into that stage's SDC; the sign-off and hand-off constraints do not
# carry it.
set_false_path -hold -from [get_ports scan_en]
puts "Flow exception: no hold check from scan_en"
