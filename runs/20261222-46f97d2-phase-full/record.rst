Full-length phase search cases at 46f97d2
=========================================

``phase_search_host`` and ``phase_relock_full`` were run once each on the
simulator of commit 46f97d2 (``python3 tb/run_cases.py <case>`` on a clean
export), the RTL in which deskew asks a lane to hunt again after 2,048
``clk_core`` cycles of block lock without frame lock.

``phase_search_host`` starts a receive phase search with the aggregate up,
first from the host and then by a ``clk_arx`` reset, with one link carrying
traffic. Before the hunt request, the host search lost lane 4 while it
watched the centre, because the lane had kept block lock one bit off, and
its retry ran a second search (review row 27). Now each trigger runs exactly
one search of 1,930 µs at the 64 µs dwell, with the expected map, centre
and visits, the aggregate back within 31 µs and the output playing within
110 µs of the end. The case passed with 48 checks in 487 s for 6.0 ms
simulated.

``phase_relock_full`` runs the real loop gains and the reset dwell of
256 µs, with the aggregate cut for 500 µs once every loop tracks. Every link
was back in tracking 8.04 to 8.05 ms after the restore, as at 963a7b5, and
the case passed with 164 checks in 2,314 s for 29.1 ms simulated.

.. code-block:: text

   3217500.000 ns PASS  phase.host_up.one_search PHASE_STATUS bit 5 rose 1 and fell 1 times
   3220250.000 ns PASS  phase.host_up.result PHASE_STATUS 0x060f1fc6, PLL at 6; expected map 0xf1f, a window, centre 6, position 6
   3223000.000 ns PASS  phase.host_up.length 1930.5 us from the trigger to the end, one search of 15 pairs at 64 us takes 1920 us and two 3840 us
   5716003.000 ns PASS  phase.reset_up.length 1931.7 us from the trigger to the end, one search of 15 pairs at 64 us takes 1920 us and two 3840 us
   PASS phase_search_host: 48 passed, 0 failed, exit 0 (487 s, 6001 us simulated, 12.3 us/s)
   23944753.000 ns PASS  agg_loss.link0.relock 8041.0 us after restore
   23949753.000 ns PASS  agg_loss.link7.relock 8046.0 us after restore
   PASS phase_relock_full: 164 passed, 0 failed, exit 0 (2314 s, 29140 us simulated, 12.6 us/s)
