# laypnr hook for report sessions on a routed top, which load both corners.
# The run is judged on being timed; the slack is left to the session's own
# report.
check_run -allow STA-1556 timed

source $::env(FLOW_SCRIPT)
