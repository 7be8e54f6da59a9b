Smoke case on the synthesized netlist at 89c28e3
================================================

``make netlist-build NETLIST_JOBS=3`` and ``make netlist-smoke`` were run
in a clean clone of 2e1ed2c, whose RTL is that of 89c28e3, the release 1.3
RTL. The netlist comes from ``synth_ecp5`` with the reset names kept, and
the testbench is built with the performance monitor's checks and the
snapshot spacing check left out, since both read internal names. The
core reset's DCCA is simulated with the primitive model of ``tb/prims``.
Synthesis, the Verilator build of the netlist and the case passed with 237
checks, as at ef0c2f9, so the registers without reset change no checked
output of the netlist. Every output bit of every link was checked against
its source as in the RTL run.

.. code-block:: text

   netlist: synthesis took 533 s
   netlist: simulator build took 2141 s
   netlist: smoke took 3071 s
   112000.000 ns PASS  pattern.link7.first_snapshot PATTERN_STATUS 0x00000001, PATTERN_ERRORS 0, PATTERN_BITS 23424, 23558 sent
   427550.000 ns PASS  pattern.link7.every_1000 PATTERN_STATUS 0x00000001, PATTERN_ERRORS 48, recorded 48, PATTERN_BITS 51328, 51365 sent
   2360752.000 ns NOTE  link 0 w1: 23999 bits, mean d 40261.100 ns, max |d - mean| 0.350 UI, latency 6.128 us
   237 passed, 0 failed

The machine was shared with the place and route runs, the full-length
cases and two CI runs while this ran.
