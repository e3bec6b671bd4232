# HOLD REPAIR
# laypnr's hold repair also pads ends that already meet the margin, for the
# wires to come. Each round here runs on wires at least as good as the last, and
# the padding doubled the hold cells, so only ends under the margin are mended.
proc hold_repair_options {} {
  return {-hold_missed_only}
}
