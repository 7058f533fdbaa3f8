# Top level clock tree

# The top's tree is not built yet. When it is, the root buffer goes in the centre
# band, and the crossbar registers are delayed by about a root gate plus an engine's
# own insertion delay (from the engine's Liberty view), so the engine port budgets
# hold in all four placements.
puts "clock: fbc_top has no clock tree settings yet"
