Smoke case on the synthesized netlist at ef0c2f9
================================================

``make netlist-build NETLIST_JOBS=4`` and ``make netlist-smoke`` were run in a
clean clone of ef0c2f9, whose RTL is that of 8e6cc16, the release 1.2 RTL.
The netlist comes from ``synth_ecp5`` with the reset names kept, and the
testbench is built with the performance monitor's checks left out, as
before. The netlist has no ``line_rx`` block record to read, so the pattern
checks of link 7 hold ``PATTERN_BITS`` to whole blocks of 128 and to the
bits sent within one block, and ``PATTERN_ERRORS`` to the radio's record
exactly. Synthesis, the Verilator build of the netlist and the case passed
with 237 checks. Every output bit of every link was checked against its
source as in the RTL run.

.. code-block:: text

   netlist: synthesis took 566 s
   netlist: simulator build took 1856 s
   netlist: smoke took 2075 s
   112000.000 ns PASS  pattern.link7.first_snapshot PATTERN_STATUS 0x00000001, PATTERN_ERRORS 0, PATTERN_BITS 23424, 23558 sent
   427550.000 ns PASS  pattern.link7.every_1000 PATTERN_STATUS 0x00000001, PATTERN_ERRORS 48, recorded 48, PATTERN_BITS 51328, 51365 sent
   2360752.000 ns NOTE  link 0 w1: 23999 bits, mean d 40261.100 ns, max |d - mean| 0.350 UI, latency 6.128 us
   2408003.000 ns PASS  pattern.link0.generator_start PRBS-31 locked -0.77 us after the write, 0 boundary faults, 0 errors
   237 passed, 0 failed

The machine was shared with two place and route runs, the coverage run
and two full-length simulations while this ran.
