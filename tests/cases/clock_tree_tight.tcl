# Limits that no built tree meets: every clock must fail its insertion and
# skew rows, and the SRAM advance must fail too.
set insertion_limit 100.0
set skew_limit 1.0
set pair_skew_limit 1.0
set sram_advance_limit -100.0
