# Setup repair after detailed placement

# Repair setup at both corners against the placement estimate. Hold waits for
# the tree, since the clocks are still ideal.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PLACE) -repair_tns 100

# Legalise the resized and new cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
