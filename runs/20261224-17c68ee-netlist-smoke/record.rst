Smoke case on the synthesized netlist at 17c68ee, release 1.5
=============================================================

``make netlist-build NETLIST_JOBS=3`` and ``make netlist-smoke`` ran in a
clean clone of 17c68ee beside the full-length cases and the place and route
runs. The netlist comes from ``synth_ecp5`` with the reset names kept, and
holds the buffer's DP16KD with their output registers, the read stages and
the release tree of this release. The checks that read internal names (the
performance monitor's, the snapshot spacing and the start word and own
answer checks) are left out. The case passed with 237 checks, as at
fcf961a, and every output bit of every link was checked against its source
as in the RTL run.

.. code-block:: text

   netlist: synthesis took 374 s
   netlist: simulator build took 1466 s
   netlist: smoke took 1229 s
     2360752.000 ns NOTE  link 0 w1: 23999 bits, mean d 40261.100 ns, max |d - mean| 0.350 UI, latency 6.128 us
   237 passed, 0 failed
