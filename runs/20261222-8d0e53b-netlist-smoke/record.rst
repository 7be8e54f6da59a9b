Smoke case on the synthesized netlist at 8d0e53b
================================================

``make netlist-smoke NETLIST_JOBS=2`` was run in a clean clone of 8d0e53b,
the release RTL. The netlist comes from ``synth_ecp5`` with the reset names
kept, and the testbench is built with the performance monitor's checks left
out, because they read internal names the netlist does not keep. The case
makes 119 checks against 95 at 46f97d2, from the checks the testbench has
gained since then. Synthesis, the Verilator build of the netlist and the smoke case
passed. Every output bit of every link was checked against its source as in
the RTL run, and the latency was 6.1 µs as there.

.. code-block:: text

   netlist: synthesis took 459 s
   netlist: simulator build took 4306 s
   netlist: smoke took 1346 s
   link 0 w1: 23999 bits, mean d 40261.100 ns, max |d - mean| 0.350 UI, latency 6.128 us
   link 0 w1: phase error mean -0.320 UI, min -0.641 UI, max 0.030 UI, 0 of 23999 bits outside
   simulated 2454.3 us
   119 passed, 0 failed

The machine was shared with five place and route runs and the full-length
simulations while this ran, which is most of the build's 72 minutes.
