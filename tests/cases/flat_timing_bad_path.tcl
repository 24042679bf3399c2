# Flat timing with a SPEF path that names no instance

# Read the last level's parasitics at an instance that does not exist
lset parasitics end 1 u_missing
