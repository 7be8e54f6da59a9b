Four-state reset run at 46f97d2
===============================

``make xcheck`` was run on a clean export of commit 46f97d2, whose RTL adds
the lanes' hunt request from deskew and the registered line command in
``line_tx`` to that of ab80610. The card is elaborated by ``read_slang`` and
simulated under Icarus from power-up with every flop unknown, configured
over QSPI, run with traffic, and each clock domain is then reset alone in
mid-traffic before the board reset. The 1,365 control signals, 13 more
than at ab80610, must stay known from the moment their domain leaves
reset, and all did.

.. code-block:: text

   gen_probes: 306 listed and 1059 found by name, 1365 in all
   run took 571 s
   simulated 400.1 us
   1417 passed, 0 failed
