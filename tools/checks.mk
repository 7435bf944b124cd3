CHECK_SIMULATOR := poppy

# sources, top, build folder, then plusargs and further options
# cells and macros run from their models without delays or timing checks, in four states
check_simulation = $(CHECK_SIMULATOR) sim $(1) -nospecify --top $(2) --timescale 1ns/1ps --threads $(CHECK_THREADS) \
  --build-threads $(CHECK_THREADS) --cache $(3)/cache $(4)

# every flop starts at 0 instead of unknown, for a bench that sets its own start state
zero_start := --x-initial 0

# switching activity as SAIF: file, instance, start time in ps
check_activity = --activity $(1) --activity-scope $(2) --activity-from $(3)
