# Simulator options of the project's own tests

# Registers and memories start unknown, because no start-state option is given
SIM_OPTIONS = --threads 1 --build-threads 2
SIM_TOP = --top
