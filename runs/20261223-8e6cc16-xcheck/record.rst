Four-state reset run at 8e6cc16
===============================

``make xcheck`` was run in a clean clone of d194786, whose RTL is that of
8e6cc16, the release 1.2 RTL. Against 20ab2f1 the checker hands over block
reports instead of Gray counters, one count engine with distributed RAM
replaces the eight ``pattern_count`` units, and the generator window steps
four bits at a time. The probe table follows: the engine's visit, primed
and valid flags, its taken flag and the snapshot handshake in ``clk_core``,
the checker's lock, report and toggle in each ``clk_rx`` and the generator's
lag in ``clk_ctx``. The counts themselves sit in distributed RAM, which has
no reset and is read through the valid flag, so the RAM words are not
probed, only the flags that qualify them. Every one of the 1,532 control signals stayed
known from the moment its domain left reset, through every domain's reset
alone and the board reset.

.. code-block:: text

   gen_probes: 383 listed and 1149 found by name, 1532 in all
   run took 1059 s
   simulated 466.1 us
   1608 passed, 0 failed

The machine was shared with the four-seed place and route run, eight
full-length simulations and the pattern cases while this ran.
