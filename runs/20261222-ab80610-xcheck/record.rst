Four-state reset run at ab80610
===============================

``make xcheck`` was run on a clean export of commit ab80610, whose RTL
differs from 963a7b5 by the phase search's repeat, the demapper's registered
enable and ``line_tx``'s data window a cycle behind the pacing. The card is
elaborated by ``read_slang`` and simulated under Icarus from power-up with
every flop unknown, configured over QSPI, run with traffic, and each clock
domain is then reset alone in mid-traffic before the board reset. The 1,352
control signals must stay known from the moment their domain leaves reset,
and all did. The run shared the machine with a four-seed place and route
run and two simulations.

.. code-block:: text

   gen_probes: 306 listed and 1046 found by name, 1352 in all
   run took 455 s
   simulated 400.1 us
   1404 passed, 0 failed
