Full-length cases at 4b72b40
============================

``make sim-build-full`` and ``make sim-full FULL_JOBS=10`` ran in a clean
clone of 4b72b40, whose RTL has both loopbacks with the framer choosing the
block source (4120f1b later moved that choice in front of the framer,
without changing any cycle). Seven of the ten cases passed. The other
three, ``smoke_full``, ``group_full`` and ``loop_card_full``, were stopped
after 4,940 s by a command that ended every simulator process on the
machine, meant for another run. They did not fail, but they give no
figure, and there was no time to run them again.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
     - Figures
   * - ``agg_loss_full``
     - pass, 221 checks, 4,758 s
     - idle 0.5 µs after the cut, relock 139 to 363 µs after restore
   * - ``phase_relock_full``
     - pass, 175 checks, 3,903 s
     - relock 8,041 to 8,049 µs with the phase search at its reset dwell
   * - ``phase_timing_limits``
     - pass, 18 checks, 4,178 s
     -
   * - ``phase_search_lane_fault``
     - pass, 44 checks, 1,691 s
     -
   * - ``phase_offset``
     - pass, 107 checks, 1,385 s
     -
   * - ``phase_rules_repeat``
     - pass, 38 checks, 1,275 s
     -
   * - ``phase_search_host``
     - pass, 52 checks, 987 s
     -
   * - ``smoke_full``, ``group_full``, ``loop_card_full``
     - stopped, no result
     - latency, settling, group skew and the card loopback's settling after
       a 100 ppm step are therefore not measured with the loopbacks
