Four-state reset run at 8d0e53b
===============================

``make xcheck`` was run in a clean clone of 8d0e53b, the release RTL. Against
46f97d2 the RTL registers each link's read word in ``host_regs``, fixes the
group compare after a master restart, judges a hit data header by a good
frame's ``Cn``, builds with ``RX_DELAY_PRESET`` 100 and ``VERSION``
0x0001_0000, and registers ``line_tx``'s drop and start decisions. The card
is elaborated by ``read_slang``, simulated under Icarus from power-up with
every flop unknown, configured over QSPI, run with traffic, and each clock
domain is reset alone in mid-traffic before the board reset. The same 1,365
control signals as at 46f97d2 stayed known from the moment their domain left
reset.

.. code-block:: text

   gen_probes: 306 listed and 1059 found by name, 1365 in all
   run took 618 s
   simulated 400.1 us
   1417 passed, 0 failed

The machine was shared with five place and route runs and eight full-length
simulations while this ran.
