Full-length simulation speed
============================

The full-length cases now run on their own simulator build,
``make sim-build-full`` (``build/sim/obj_full``), which is compiled by
``tb/sim_full_opt.mk`` at ``-O3``, with the four files over 4 MB at ``-O1``
instead of ``-O0``. ``make sim-full`` and ``tb/run_cases.py --full-build``
use it for the cases marked ``# full-length``. The CI build, its flags and
``make sim-ci`` are unchanged (``make -n sim-build`` prints the same
commands as at 87b2005, apart from the stamp's hash). The RTL, the models
and the case files are not touched.

Where the time goes
-------------------

We profiled the CI build (``-O2``, large files ``-O0``) with
``perf record -F 499`` on ``smoke_full`` over its first 800 µs, with
``+timeout_us=800`` put ahead of the case's plusargs on the command line.
The RTL's own logic is a small part. Most of the time is Verilator's
scheduling of the testbench's event controls. The active triggers fill
ten 64-bit words, and every word is recomputed at every pass of the active
region. Many of the expressions come from wait statements in testbench
tasks, which Verilator inlines at each call (``wait_reset_assert`` and
``wait_reset_release`` among them). The sources, sinks and channel models
make a new time slot every few hundred picoseconds, so this work is done
several thousand times per simulated microsecond.

.. list-table::
   :header-rows: 1

   * - Share of samples
     - ``-O2``/``-O0`` (CI build)
     - ``-O3``/``-O1`` (full build)
   * - trigger evaluation (``eval_triggers_vec__act``)
     - 22.0 %
     - 24.6 %
   * - active region dispatch (``eval_act``)
     - 20.3 %
     - 22.2 %
   * - ``VlTriggerScheduler`` (resuming awaited edges)
     - 15.5 %
     - 18.1 %
   * - testbench coroutines
     - 6.2 %
     - 6.8 %
   * - out-of-line library templates
     - 9.2 %
     - 2.4 %
   * - RTL, NBA region (``eval_nba`` and its functions)
     - 7.9 %
     - 8.5 %
   * - delay queue and ``timing_resume``
     - 6.2 %
     - 6.7 %

The second column is from a 500 µs window of the same case.

``--threads`` only spreads the NBA and combinational regions over
threads. The timing coroutines and the active region stay on the main
thread, so at most about 8 % can run in parallel. A ``--threads 2`` build
with the same compiler settings verilates and compiles with ``--timing``
and gave the same 21 log lines as the single-threaded build over a
200 µs window of ``group_full``, but it was slower on two cores
(26.9 s against 21.7 s, at a load average of about 30). Threads are not
used. Compiler PGO was started and stopped unfinished to give the time to
the checks below, so it was not measured. Real-number delay arithmetic and
``$display`` traffic do not show in the profile (``libm`` 0.07 %).

Speed
-----

Both builds ran side by side on the same window, one core each, on the
15-core machine with a load average of about 10 from other runs. The
windows ran on a build compiled by hand with the settings of
``tb/sim_full_opt.mk`` before ``make sim-build-full`` existed. The
``phase_offset`` pair and the CI cases below ran on the build of ``make
sim-build-full``. The
command was ``Vtb_top +verilator+quiet +timeout_us=1000 <plusargs of the
case>``, which stops the case with its time-limit error at 1,000 µs.

.. list-table::
   :header-rows: 1

   * - Case, window
     - CI build
     - full build
     - Gain
   * - ``smoke_full``, 1,000 µs
     - 172.3 s, 5.80 µs/s
     - 158.8 s, 6.30 µs/s
     - 8.5 %
   * - ``group_full``, 1,000 µs
     - 133.0 s, 7.52 µs/s
     - 117.0 s, 8.55 µs/s
     - 13.7 %
   * - ``phase_offset``, whole case
     - 720 s, 6.7 µs/s
     - 654 s, 7.4 µs/s
     - 10.1 %

Equality
--------

The logs of the two builds over both 1,000 µs windows are the same, line
for line, including the sinks' alignment figures
(``sink 6 aligned to source bit 56885, d = 279235.255 ns``). The whole
``phase_offset`` case, a full-length case that measures the design's
phase offset, passed on both builds (105 passed, 0 failed) with the same
184 log lines, timestamps, check lines and phase error figures included. The CI cases ``smoke``, ``resets`` and
``group`` were run on the full build with
``tb/run_cases.py --build build/fullci --jobs 3`` (``obj`` linked to
``obj_full``):

.. code-block:: text

   PASS resets: 121 passed, 0 failed, exit 0 (258 s, 1724 us simulated, 6.7 us/s)
   PASS group: 137 passed, 0 failed, exit 0 (262 s, 1939 us simulated, 7.4 us/s)
   PASS smoke: 240 passed, 0 failed, exit 0 (579 s, 3664 us simulated, 6.3 us/s)

Estimate for nine cases together
--------------------------------

The estimate scales the last loaded wall times (``smoke_full`` and
``group_full`` at 8e6cc16, the others at 89c28e3, both beside place and
route runs) by the gains above. ``phase_offset`` gets its own 10.1 %, and the
six cases without a measurement get 11 %, the mean of the two window
gains. None of these figures
comes from a run of all nine on the full build.

.. list-table::
   :header-rows: 1

   * - Case
     - Last loaded run
     - Estimate, full build
   * - ``smoke_full``
     - 13,795 s
     - 12,700 s (3.5 h)
   * - ``group_full``
     - 10,596 s
     - 9,300 s (2.6 h)
   * - ``agg_loss_full``
     - 5,663 s
     - 5,100 s
   * - ``phase_timing_limits``
     - 4,380 s
     - 3,900 s
   * - ``phase_relock_full``
     - 3,902 s
     - 3,500 s
   * - ``phase_search_lane_fault``
     - 1,527 s
     - 1,400 s
   * - ``phase_offset``
     - 1,295 s
     - 1,200 s
   * - ``phase_rules_repeat``
     - 1,138 s
     - 1,000 s
   * - ``phase_search_host``
     - 836 s
     - 750 s

``smoke_full`` still misses the three-hour aim by about half an hour. The
build gains only 9 % to 14 % because compiler options cannot reduce the
trigger work. A larger gain needs fewer event controls in the testbench,
for example one shared process per reset instead of waits inlined at
every call, and that was not done here.

Not run
-------

No full-length case except ``phase_offset`` was run to its end on the new
build, and nine were not run together. PGO was not measured, and the
threaded build only over one 200 µs window. ``make sim-build-full`` took
14 minutes at ``SIM_JOBS=2`` beside other runs, and it was not timed at
six jobs.
