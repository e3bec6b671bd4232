# Limits that no routed design meets: both the cell share and the slack rows
# must fail.
set share_limit -1.0
set slack_limit 1000.0
