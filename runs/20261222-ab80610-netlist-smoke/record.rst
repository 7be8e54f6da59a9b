Smoke case on the synthesized netlist at ab80610
================================================

``make netlist-smoke NETLIST_JOBS=5`` was run on a clean export of commit
ab80610, the RTL of the four-seed run ``runs/20261222-ab80610``. The netlist
comes from ``synth_ecp5`` with the reset names kept, and the testbench is
built with the performance monitor's checks left out, because they read
internal names the netlist does not keep. Synthesis, the Verilator build of
the netlist and the smoke case all passed. Every output bit of every link
was checked against its source as in the RTL run, and the latency was
6.1 µs as there, so the data window running a cycle behind the pacing and
the demapper's registered enable behave the same in the netlist.

.. code-block:: text

   netlist: synthesis took 410 s
   netlist: simulator build took 2032 s
   netlist: smoke took 1092 s
   link 0 w1: 23999 bits, mean d 40261.125 ns, max |d - mean| 0.350 UI, latency 6.128 us
   link 0 w1: phase error mean -0.314 UI, min -0.637 UI, max 0.036 UI, 0 of 23999 bits outside
   simulated 2454.3 us
   95 passed, 0 failed

The machine was shared with the place and route run and other simulations
while this ran, which is why the build took longer than at 963a7b5.
