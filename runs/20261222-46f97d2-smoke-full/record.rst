smoke_full at 46f97d2
=====================

The full-length case ``smoke_full`` was run once on the simulator of commit
46f97d2 (``python3 tb/run_cases.py smoke_full`` on a clean export). Eight
links run from -100 to +100 ppm at the real gains, setpoint and centering
window, with lane skew and a wandering aggregate delay, and link 2's source
steps by 100 ppm at 7 ms. The window opens at 40 ms, 33 ms after the step,
and holds 2 ms of traffic.

Every output bit of every link was bit-exact and within 2 UI of its source.
The stepped link 2 had the largest error, 0.807 UI, the others stayed
within 0.45 UI, and the latency was 6.12 to 6.18 µs. The case passed with
96 checks in 6,330 s of wall time for 42.3 ms simulated, on a machine
shared with two place and route runs.

.. code-block:: text

   42251503.000 ns NOTE  link 2: phase error over all windows mean -0.310 UI, max |e| 0.807 UI, 0 of 480025 bits outside
   42251503.000 ns NOTE  link 5: phase error over all windows mean 0.161 UI, max |e| 0.442 UI, 0 of 480021 bits outside
   PASS smoke_full: 96 passed, 0 failed, exit 0 (6330 s, 42252 us simulated, 6.7 us/s)
