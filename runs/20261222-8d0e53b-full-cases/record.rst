Full-length cases at 8d0e53b
============================

All eight full-length cases pass. The eight full-length cases were run with ``tb/run_cases.py`` in a clean
clone of 8d0e53b, the release RTL, eight at a time beside the four-seed
place and route, the coverage run and the netlist build. The wall times are
about twice those at c9609b6 for that reason and because the machine was
slower.

.. code-block:: text

   PASS phase_search_host: 49 passed, 0 failed, exit 0 (657 s, 6001 us simulated, 9.1 us/s)
   PASS phase_rules_repeat: 37 passed, 0 failed, exit 0 (871 s, 8179 us simulated, 9.4 us/s)
   PASS phase_search_lane_fault: 43 passed, 0 failed, exit 0 (1216 s, 11938 us simulated, 9.8 us/s)
   PASS phase_relock_full: 172 passed, 0 failed, exit 0 (2633 s, 29140 us simulated, 11.1 us/s)
   PASS phase_timing_limits: 17 passed, 0 failed, exit 0 (2920 s, 30898 us simulated, 10.6 us/s)
   PASS agg_loss_full: 218 passed, 0 failed, exit 0 (3530 s, 19416 us simulated, 5.5 us/s)
   PASS group_full: 106 passed, 0 failed, exit 0 (6701 s, 42252 us simulated, 6.3 us/s)
   PASS smoke_full: 120 passed, 0 failed, exit 0 (8827 s, 42252 us simulated, 4.8 us/s)

In ``agg_loss_full`` every link was idle 0.5 µs after the cut and relocked
8,041.0 to 8,046.0 µs after the restore, with the phase search at its reset
dwell and the real gains.

In ``group_full`` (links 0 and 1 in group 1 stepping by 100 ppm at 7 ms,
links 4 and 5 in group 2 on a steady clock, real gains) both groups stayed
within 0.500 UI of each other over 480,000 bits, every link within
0.997 UI of its source, and no link raised an alarm between the clear at
40 ms and the end of the run. At 29815c3 the same case gave 0.500 UI with
95 checks.

.. code-block:: text

   PASS  group0_1.w1.skew 0.500 UI, limit 2 UI
   PASS  group4_5.w1.skew 0.500 UI, limit 2 UI
   NOTE  link 1: phase error over all windows mean -0.514 UI, max |e| 0.997 UI, 0 of 480064 bits outside
   PASS  link1.alarms ALARMS 0x00000000, allowed 0x00000000
   PASS  link5.alarms ALARMS 0x00000000, allowed 0x00000000

``smoke_full`` runs every link at the real gains, setpoint and centering
window, and steps link 2's source by 100 ppm at 7 ms. From 6.8 ms on every
output bit is compared with ``D`` plus the design offset, which gives the
settle time: link 2's last bit outside 2 UI came 29,785.3 µs after the step
(the loop model gives 30.5 ms), with 51.7 UI at worst during the pull-in.
The other links never left 2 UI. In the window that opens 33 ms after the
step every link was within 0.807 UI of its source, with a latency of 6.12
to 6.18 µs.

.. code-block:: text

   NOTE  link 2: 8498277 bits tracked from the step, worst |e| 51.725 UI, last bit outside 2.0 UI at 36785.3 us, settle time 29785.3 us
   NOTE  link 2: phase error over all windows mean -0.310 UI, max |e| 0.807 UI, 0 of 480025 bits outside
