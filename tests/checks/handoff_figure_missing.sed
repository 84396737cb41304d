# Sign-off's setup figure of the functional mode at SS is gone.
/^  "setup_slack_func_SS_ns": /d
