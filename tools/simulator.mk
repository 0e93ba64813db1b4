# The simulator compiles and runs in one step, and exits with 1 on $error,
# $fatal or a failed assertion.
#   $(call sim_run,TOP,INCLUDE_DIRS,SOURCES_AND_PLUSARGS)
sim_run = poppy sim --top $(1) $(addprefix -I,$(2)) $(3)
