Smoke case on the synthesized netlist at fcf961a
================================================

``make netlist-build NETLIST_JOBS=3`` and ``make netlist-smoke`` ran in a
clean clone of fcf961a, the release 1.4 RTL, at low priority beside the
full-length cases and the place and route runs. The netlist comes from
``synth_ecp5`` with the reset names kept, with the core reset's copies and
the registered pacing choice of this release. The performance monitor's
checks and the snapshot spacing check are left out, since both read
internal names. The case passed with 237 checks, as at 89c28e3, and every
output bit of every link was checked against its source as in the RTL run.

.. code-block:: text

   netlist: synthesis took 1025 s
   netlist: simulator build took 1696 s
   netlist: smoke took 1296 s
      112000.000 ns PASS  pattern.link7.first_snapshot PATTERN_STATUS 0x00000001, PATTERN_ERRORS 0, PATTERN_BITS 23424, 23558 sent
     2360752.000 ns NOTE  link 0 w1: 23999 bits, mean d 40261.100 ns, max |d - mean| 0.350 UI, latency 6.128 us
   237 passed, 0 failed
