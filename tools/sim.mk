# simulator commands; the benches and checks name no simulator
SIM_FOURSTATE := poppy sim --timescale 1ns/1ps
SIM_GATES := poppy sim --timescale 1ns/1ps -nospecify
SIM_TOP_OPTION := --top
SIM_SEED_OPTION := --seed
SIM_THREADS_OPTION := --threads
SIM_VERSION_CMD := poppy --version
SIM_NO_TIMING := -nospecify
# random two-state start of every instance of a module: $(call SIM_RANDOM_START,SEED,MODULE)
SIM_RANDOM_START = --two-state=random:$(1) --two-state-module $(2)
