Four-state reset run at 89c28e3
===============================

``make xcheck`` was run in a clean clone of 2e1ed2c, whose RTL is that of
89c28e3, the release 1.3 RTL. Against 8e6cc16 the core reset leaves its
bridge through a DCCA (modelled as a gated buffer), and the data and
pipeline registers of ten units have no reset. The run is the check that a
removed reset is harmless: every control signal and output pin in the probe
table must be known from the moment its domain leaves reset, through every
domain's reset alone and the board reset. All were. The nine checks more
than at 8e6cc16 are record valid flags that the probe table picks up by
name.

.. code-block:: text

   gen_probes: 383 listed and 1158 found by name, 1541 in all
   run took 747 s
   simulated 466.1 us
   1617 passed, 0 failed

The same run with the reset of ``line_rx``'s ``word_seq`` removed failed
8 checks, one per link (run at 3886ba6, ``runs/20261223-3886ba6-resets``).
The machine was shared with the four-seed place and route run and the
full-length cases.
