Full-length cases at 17c68ee, release 1.5
=========================================

All nine full-length cases ran with ``make sim-full FULL_JOBS=9`` in a
clean clone of 17c68ee on the ``-O3`` build, beside the four-seed place
and route run, the coverage run, the netlist run and two CI runs, so they
took longer than at fcf961a (``smoke_full`` 8,342 s against 6,698 s).
Every case passed, with the start word and own answer checks of every
link in every case.

.. code-block:: text

   PASS phase_search_host: 52 passed, 0 failed, exit 0 (742 s, 6001 us simulated, 8.1 us/s)
   PASS phase_rules_repeat: 38 passed, 0 failed, exit 0 (968 s, 8179 us simulated, 8.5 us/s)
   PASS phase_offset: 107 passed, 0 failed, exit 0 (1106 s, 4857 us simulated, 4.4 us/s)
   PASS phase_search_lane_fault: 44 passed, 0 failed, exit 0 (1377 s, 11938 us simulated, 8.7 us/s)
   PASS phase_relock_full: 175 passed, 0 failed, exit 0 (2773 s, 29143 us simulated, 10.5 us/s)
   PASS phase_timing_limits: 18 passed, 0 failed, exit 0 (2993 s, 30898 us simulated, 10.3 us/s)
   PASS agg_loss_full: 221 passed, 0 failed, exit 0 (3518 s, 19416 us simulated, 5.5 us/s)
   PASS group_full: 109 passed, 0 failed, exit 0 (7079 s, 42252 us simulated, 6.0 us/s)
   PASS smoke_full: 123 passed, 0 failed, exit 0 (8342 s, 42252 us simulated, 5.1 us/s)

The read path's four added cycles and the start's longer wait moved no
figure. ``smoke_full`` steps link 2's source by 100 ppm at 7 ms at the
real gains. Link 2 settled 29,785.3 µs after the step, and in the window
that opens 33 ms after the step every link was within 0.807 UI of its
source, with a latency of 6.122 to 6.183 µs, as at fcf961a. The latency
is measured from capture to the buffer write, which the read path does not
enter.

In ``group_full`` both groups stayed within 0.500 UI of each other,
every link within 0.997 UI of its source, and no link raised an alarm. In
``agg_loss_full`` every link was idle 0.5 µs after the cut and relocked
139 to 363 µs after the restore, and in ``phase_relock_full`` 8,041 to
8,049 µs after it.
