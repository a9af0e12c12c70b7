# Hook of the ECO steps, sourced after laypnr's detailed route: the count of
# wiring faults (opens, dead ends, rings, joints by metal alone)
check_wiring
