Full-length cases at 8e6cc16
============================

All eight full-length cases were run with ``tb/run_cases.py`` in a clean
clone of 8e6cc16, the release 1.2 RTL, eight at a time beside the
place and route runs, the coverage run, the netlist run and two CI runs.
None of them uses the pattern registers, so they check that the redesigned
checker, count engine and register read path changed nothing else.

.. code-block:: text

   PASS phase_search_host: 49 passed, 0 failed, exit 0 (1406 s, 6001 us simulated)
   PASS phase_rules_repeat: 37 passed, 0 failed, exit 0 (1991 s, 8179 us simulated)
   PASS phase_search_lane_fault: 43 passed, 0 failed, exit 0 (2402 s, 11938 us simulated)
   PASS phase_relock_full: 172 passed, 0 failed, exit 0 (4326 s, 29143 us simulated)
   PASS phase_timing_limits: 17 passed, 0 failed, exit 0 (4676 s, 30898 us simulated)
   PASS agg_loss_full: 218 passed, 0 failed, exit 0 (5766 s, 19416 us simulated)
   PASS group_full: 106 passed, 0 failed, exit 0 (10596 s, 42252 us simulated)
   PASS smoke_full: 120 passed, 0 failed, exit 0 (13795 s, 42252 us simulated)

In ``group_full`` (links 0 and 1 in group 1 stepping by 100 ppm at 7 ms,
links 4 and 5 in group 2 on a steady clock, real gains) both groups stayed
within 0.500 UI of each other over 480,000 bits, every link within
0.997 UI of its source, and no link raised an alarm between the clear at
40 ms and the end of the run, as at 20ab2f1.

.. code-block:: text

   PASS  group0_1.w1.skew 0.500 UI, limit 2 UI
   PASS  group4_5.w1.skew 0.500 UI, limit 2 UI

In ``agg_loss_full`` every link was idle 0.5 µs after the cut and relocked
139 to 363 µs after the restore. In ``phase_relock_full``, where the
restore also makes the receive phase search run at its reset dwell, every
link relocked 8,041 to 8,049 µs after the restore, both with the real
gains.

``smoke_full`` steps link 2's source by 100 ppm at 7 ms at the real gains. Link 2 settled 29785.3 us after the step (the loop model gives 30.5 ms), and in the window that opens 33 ms after the step every link was within 0.807 UI of its source, with a latency of 6.12 to 6.18 µs, as at 20ab2f1.
