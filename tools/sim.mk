# Simulator command lines

# $(call simulate_four_state,TOP,FILES,PLUSARGS) compiles and runs at once, in four states, on one thread.
simulate_four_state = $(POPPY) sim --threads 1 --build-threads 1 --top $(1) $(2) $(3)

# $(call simulate_random_start,TOP,FILES,PLUSARGS,SEED,MODULE) starts every register of MODULE at random.
simulate_random_start = $(POPPY) sim --threads 1 --build-threads 1 --two-state=random:$(4) --two-state-module $(5) --top $(1) $(2) $(3)
