# Compiler settings of the full-length build, read like tb/sim_opt.mk

# The model is -O3. The files over 4 MB (the test sequence and the event
# cases) are -O1 rather than -O0, because their coroutines resume at every
# awaited edge, and at -O0 the small library templates they call (iterators,
# shared pointers, std::forward) stay out of line. Those took 9 % of the
# time of smoke_full at -O0. Two of these files take about five minutes
# each at -O1.
OPT_FAST   := -O3
OPT_SLOW   := -O2
OPT_GLOBAL := -O3

SIM_LARGE_OBJS := $(patsubst %.cpp,%.o,$(shell find . -maxdepth 1 -name '*.cpp' -size +4M -printf '%f\n'))

$(SIM_LARGE_OBJS): OPT_FAST := -O1
$(SIM_LARGE_OBJS): OPT_SLOW := -O1
$(SIM_LARGE_OBJS): VK_PCH_I_FAST :=
$(SIM_LARGE_OBJS): VK_PCH_I_SLOW :=

# No -ffast-math and no -march here. The delays are computed in real
# numbers, and a contracted multiply-add would move edges by a few fs and
# make the logs differ from the CI build's.
