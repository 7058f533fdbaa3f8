# Top level changes after placement

# No change is made to the placed top yet.
puts "eco: no change for fbc_top"
