# Checks at the end of a timing run

# The run under --no-guess ends on the checks named here: every end clocked and
# timed. Negative slack is a figure of the report, not a failure.
check_run {clocked timed}
