Full-length cases at fcf961a
============================

All nine full-length cases ran with ``make sim-full FULL_JOBS=9`` in a
clean clone of fcf961a, the release 1.4 RTL and testbench, on the ``-O3``
build of ``tb/sim_full_opt.mk``. They started together beside the
four-seed place and route runs, the coverage run and the netlist run, and
``smoke_full`` finished last, 6,698 s (1 h 52 min) after it started,
against 13,795 s at 8e6cc16 on a busier machine. Every case passed.

.. code-block:: text

   PASS phase_search_host: 50 passed, 0 failed, exit 0 (435 s, 6001 us simulated, 13.8 us/s)
   PASS phase_rules_repeat: 38 passed, 0 failed, exit 0 (579 s, 8179 us simulated, 14.1 us/s)
   PASS phase_offset: 105 passed, 0 failed, exit 0 (662 s, 4857 us simulated, 7.3 us/s)
   PASS phase_search_lane_fault: 44 passed, 0 failed, exit 0 (812 s, 11938 us simulated, 14.7 us/s)
   PASS phase_relock_full: 173 passed, 0 failed, exit 0 (1992 s, 29143 us simulated, 14.6 us/s)
   PASS phase_timing_limits: 18 passed, 0 failed, exit 0 (2221 s, 30898 us simulated, 13.9 us/s)
   PASS agg_loss_full: 219 passed, 0 failed, exit 0 (2718 s, 19416 us simulated, 7.1 us/s)
   PASS group_full: 107 passed, 0 failed, exit 0 (5205 s, 42252 us simulated, 8.1 us/s)
   PASS smoke_full: 121 passed, 0 failed, exit 0 (6698 s, 42252 us simulated, 6.3 us/s)

``smoke_full`` steps link 2's source by 100 ppm at 7 ms at the real gains.
Link 2 settled 29,785.3 µs after the step (the loop model gives 30.5 ms),
and in the window that opens 33 ms after the step every link was within
0.807 UI of its source, with a latency of 6.122 to 6.183 µs, as at
8e6cc16.

.. code-block:: text

    42251503.000 ns NOTE  link 2: 8498277 bits tracked from the step, worst |e| 51.725 UI, last bit outside 2.0 UI at 36785.3 us, settle time 29785.3 us
    42251503.000 ns PASS  link2.settle settled 29785.3 us after the step, window at 33114.0 us

In ``group_full`` (links 0 and 1 in group 1 stepping by 100 ppm at 7 ms,
links 4 and 5 in group 2 on a steady clock, real gains) both groups stayed
within 0.500 UI of each other, every link within 0.997 UI of its source,
and no link raised an alarm after the clear at 40 ms.

.. code-block:: text

    42158003.000 ns PASS  group0_1.w1.skew 0.500 UI, limit 2 UI
    42158003.000 ns PASS  group4_5.w1.skew 0.500 UI, limit 2 UI

In ``agg_loss_full`` every link was idle 0.5 µs after the cut and relocked
139 to 363 µs after the restore. In ``phase_relock_full``, where the
restore also makes the receive phase search run at its reset dwell, every
link relocked 8,041 to 8,049 µs after the restore.
