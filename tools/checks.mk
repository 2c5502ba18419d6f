# Simulator and layout command lines of the project's own checks

# $(call simulate_netlist,TOP,FILES,PLUSARGS) runs gate netlists in four states from unknown, with the cells'
# timing paths and checks off.
simulate_netlist = $(POPPY) sim --threads 1 --build-threads 1 -nospecify --top $(1) $(2) $(3)

# $(call check_session,THREADS) starts a layout session command, to which the caller adds the log file and the
# script.
check_session = $(LAYPNR) -exit -no_splash -threads $(1) -log
