# repair margins of the stage's own repairs
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_MARGIN)
set ::env(SKIP_VT_SWAP) $::env(REPAIR_SKIP_VT_SWAP)
