Full-length cases at 89c28e3
============================

The full-length cases were run with ``make sim-build`` and
``python3 tb/run_cases.py --build build/sim --jobs 9`` in a clean clone of
89c28e3, the release 1.3 RTL, beside the four-seed place and route run,
the coverage and netlist runs and CI. Seven of the nine passed.
``smoke_full`` and ``group_full`` were stopped unfinished after 5,754 s of
wall time, to give a CI run the machine, and have no result here.

.. code-block:: text

   PASS phase_search_host: 50 passed, 0 failed, exit 0 (836 s, 6001 us simulated, 7.2 us/s)
   PASS phase_rules_repeat: 38 passed, 0 failed, exit 0 (1138 s, 8179 us simulated, 7.2 us/s)
   PASS phase_offset: 105 passed, 0 failed, exit 0 (1295 s, 4857 us simulated, 3.8 us/s)
   PASS phase_search_lane_fault: 44 passed, 0 failed, exit 0 (1527 s, 11938 us simulated, 7.8 us/s)
   PASS phase_relock_full: 173 passed, 0 failed, exit 0 (3902 s, 29143 us simulated, 7.5 us/s)
   PASS agg_loss_full: 219 passed, 0 failed, exit 0 (5663 s, 19416 us simulated, 3.4 us/s)
   PASS phase_timing_limits: 18 passed, 0 failed, exit 0 (4380 s, 30898 us simulated, 7.1 us/s)

``agg_loss_full`` went idle 0.5 µs after the cut and relocked 139 to
350 µs after the restore (139 to 363 µs at 8e6cc16).
``phase_relock_full`` relocked every link 8,041 to 8,049 µs after the
restore, with the receive phase search at its reset dwell (8,041 to
8,049 µs at 8e6cc16). The phase search cases found and kept the centre as
before. ``phase_offset`` measures the design's fixed phase offset and has
no pass bar beyond its checks.
