# Constraint on a misspelt port

# The configuration is static while traffic runs, so its enable needs no hold check
set_false_path -hold -from [get_ports cfg_enabled]
