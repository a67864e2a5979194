# Tool command of the project's own checks

# Netlist simulation, given the bench top and the files
CHECK_SIM = tools/sim_check.sh
