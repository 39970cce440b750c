# Timing model settings of laypnr

# Time the inputs of a gate one by one, as the chip's timer and the flat check do.
# With set_joint_inputs at its default, laypnr times inputs that carry one signal as
# switching together, and write_timing_model, which traces each input port alone,
# then found axi_arvalid on A1 and B1 of one OAI22 and wrote its hold arc 6.6 ps
# above the session's own path report.
set_joint_inputs 0
