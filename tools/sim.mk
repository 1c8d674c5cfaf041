# Simulator options of the project's own tests

# Registers and memories start unknown, because no start-state option is given
SIM_OPTIONS = --threads 1 --build-threads 2
SIM_TOP = --top

# Macro definition for a build, $(call SIM_DEFINE,NAME,VALUE)
SIM_DEFINE = -D $(1)=$(2)
