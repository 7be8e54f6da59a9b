# Fronthaul mapper card: lint, simulation, synthesis, place and route, pack
BUILD ?= build
export TMPDIR ?= /tmp

.PHONY: all
all: test

include flow/flow.mk
include flow/flash.mk
include tb/sim.mk
include ci.mk
include tb/xcheck.mk
include tb/netlist.mk
include tb/unit.mk
include tb/formal/formal.mk
