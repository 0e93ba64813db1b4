# The simulator compiles and runs in one step, and exits with 1 on $error,
# $fatal or a failed assertion.
#   $(call sim_run,TOP,INCLUDE_DIRS,SOURCES_AND_PLUSARGS)
sim_run = poppy sim --top $(1) $(addprefix -I,$(2)) $(3)

# Gate-level netlists with the kit's cell models, at zero delay:
#   $(GATE_SIM) TOP FILELIST START [PLUSARGS]
# START is x for a four-state start, or a seed for random register values.
GATE_SIM = env SIM_THREADS=$(THREADS) tools/gate_sim.sh

# Own test benches, with registers starting at 0 as in the sign-off bench's
# two-state run:
#   $(SIM_TEST) --top TOP -f FILELIST PLUSARGS
SIM_TEST = poppy sim --threads $(THREADS) --build-threads $(THREADS) --x-initial 0 --timescale 1ns/1ps
