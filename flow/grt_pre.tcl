# Repair margins at global route

set ::env(SETUP_SLACK_MARGIN) $::env(SETUP_MARGIN_GRT)
set ::env(HOLD_SLACK_MARGIN) $::env(HOLD_MARGIN_GRT)
