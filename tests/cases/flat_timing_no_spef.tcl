# Flat timing with a level's parasitics left out

# Drop the last SPEF, so that its level's nets keep no parasitics
set parasitics [lrange $parasitics 0 end-1]
