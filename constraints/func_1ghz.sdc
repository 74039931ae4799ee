# ==================================================================
# func_1ghz.sdc
# Functional mode constraints of the 1 GHz grade
# ==================================================================

# The grade differs from 850 MHz in the core clock period alone: the
# port budgets stay in picoseconds, since the paths outside the block
# do not shrink with its clock
set ::core_period 1000

source [file join [file dirname [info script]] func.sdc]
