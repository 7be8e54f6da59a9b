# Compiler settings of the Verilator model, read after the makefile that
# Verilator generates (make -f Vtb_top.mk -f tb/sim_opt.mk).
#
# Every file is compiled at -O2, except the files over 4 MB. Verilator
# inlines every task into the coroutine of the initial block that calls it
# (tasks that use module variables cannot stay functions), so the test
# sequence and each family of event cases in tb_top.sv become C++ functions
# of several MB. gcc 12 took 18 minutes to optimise the sequence at -O2
# when it was one function, and about ten at -O0 on a slower machine. The
# sequence mostly waits on events, so the simulation speed is set by the
# RTL and the models, which stay at -O2. Those files are also compiled
# without the precompiled header, which is built for -O2 and refused by
# gcc at -O0.
OPT_FAST   := -O2
OPT_SLOW   := -O2
OPT_GLOBAL := -O2

SIM_LARGE_OBJS := $(patsubst %.cpp,%.o,$(shell find . -maxdepth 1 -name '*.cpp' -size +4M -printf '%f\n'))

$(SIM_LARGE_OBJS): OPT_FAST := -O0
$(SIM_LARGE_OBJS): OPT_SLOW := -O0
$(SIM_LARGE_OBJS): VK_PCH_I_FAST :=
$(SIM_LARGE_OBJS): VK_PCH_I_SLOW :=
