# setup repair at placement, so that the placed slack is read after the repair the flow does later anyway
repair_timing -setup -setup_margin 0 -skip_pin_swap -max_passes 10
