# laypnr hook for a crosstalk bound session of the flat timing. The session
# reports what misses under the bound, so the run ends on the design being
# timed, not on its slack or limits.
check_run timed

source $::env(FLOW_SCRIPT)
