Smoke case on the synthesized netlist at 46f97d2
================================================

``make netlist-smoke NETLIST_JOBS=4`` was run on a clean export of commit
46f97d2, the RTL of the four-seed run ``runs/20261222-46f97d2``. The netlist
comes from ``synth_ecp5`` with the reset names kept, and the testbench is
built with the performance monitor's checks left out, because they read
internal names the netlist does not keep. Synthesis, the Verilator build of
the netlist and the smoke case all passed. Every output bit of every link
was checked against its source as in the RTL run, and the latency was
6.1 µs as there.

.. code-block:: text

   netlist: synthesis took 377 s
   netlist: simulator build took 2480 s
   netlist: smoke took 1016 s
   link 0 w1: 23999 bits, mean d 40261.100 ns, max |d - mean| 0.350 UI, latency 6.128 us
   link 0 w1: phase error mean -0.320 UI, min -0.641 UI, max 0.030 UI, 0 of 23999 bits outside
   simulated 2454.3 us
   95 passed, 0 failed

The machine was shared with two place and route runs and other simulations
while this ran.
