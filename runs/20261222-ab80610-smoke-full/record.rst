smoke_full at ab80610
=====================

The full-length case ``smoke_full`` was run once on the simulator of commit
ab80610 (``make sim CASE=smoke_full`` on a clean export), to see the data
window running a cycle behind the pacing and the demapper's registered
enable at the real loop gains. Eight links run from -100 to +100 ppm at the
real gains, setpoint and centering window, with lane skew and a wandering
aggregate delay, and link 2's source steps by 100 ppm at 7 ms. The window
opens at 40 ms, 33 ms after the step, and holds 2 ms of traffic.

Every output bit of every link was bit-exact and within 2 UI of its source,
with the same figures as at 963a7b5: the stepped link 2 had the largest
error, 0.815 UI, the others stayed within 0.44 UI, and the latency was 6.12
to 6.18 µs. The case passed with 96 checks in 7,036 s of wall time for
42.3 ms simulated, on a machine shared with two place and route runs.

.. code-block:: text

   42251503.000 ns NOTE  link 2: phase error over all windows mean -0.317 UI, max |e| 0.815 UI, 0 of 480025 bits outside
   42251503.000 ns NOTE  link 5: phase error over all windows mean 0.158 UI, max |e| 0.439 UI, 0 of 480021 bits outside
   42158002.000 ns PASS  link6.w1.latency 6.183 us, limit 10 us
   PASS smoke_full: 96 passed, 0 failed, exit 0 (7036 s, 42252 us simulated, 6.0 us/s)
