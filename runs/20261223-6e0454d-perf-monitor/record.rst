Out-of-context timing of perf_monitor at 6e0454d
================================================

``make ooc UNIT=perf_monitor OOC_FREQ=100`` gave 98.55 MHz at 89c28e3. We
ran it again at 87b2005, whose RTL is that of 89c28e3, and got the same
figure. The worst path starts at ``slot``, runs through the 128-way select
of ``taken_view`` on ``slot_store`` and the ``taken_value`` step, and ends
at ``taken_hold``. It is eight LUTs deep, and 8.02 ns of its 10.15 ns are
routing, about 1 ns a hop, because the tallies are spread over every
link's area. Seeds 1 to 3 gave the same path with 10.5 to 10.9 ns. In the
mapped netlist a bit of ``slot`` drives at most 73 LUT inputs, so the depth
rather than the fan-out is the cause.

.. code-block:: text

   Info:   clk-to-q  0.46  0.46 Source slot_TRELLIS_FF_Q_3.Q
   Info:    routing  1.97  2.43 Net ram_read_address_LUT4_Z_10_D[1] (66,23) -> (46,13)
   Info:      setup  0.00  10.15 Source taken_hold_TRELLIS_FF_Q_1.M
   Info: 2.12 ns logic, 8.02 ns routing

The fix keeps ``slot_word``, a one-hot copy of ``slot_store`` loaded on the
same edges as ``slot``, and picks the slot's word as an AND-OR of
``slot_word`` with ``taken_view``. ``take_word`` uses the same register.
The deepest input of ``taken_hold`` is now six LUTs. No cycle moved. The
word is still taken in the host cycle of its slot and copied in the sweep
cycle that follows, so the specification is unchanged.
The unit has 120 more flip-flops and 127 fewer LUTs
(``TRELLIS_FF`` 3,184 to 3,304, ``TRELLIS_COMB`` 5,309 to 5,182).

The worst path of every seed now starts at a block RAM output and runs
through the read mux of the seven DP16KD into ``ram_hold``. Most of it is
the block RAM's clock-to-output time of 4.85 to 5.05 ns.

.. code-block:: text

   Info:   clk-to-q  5.05  5.05 Source store_ram.0.5.DOB10
   Info:      setup  0.00  8.54 Source ram_hold_TRELLIS_FF_Q_28.M
   Info: 5.67 ns logic, 2.87 ns routing

The default row is ``make ooc``, which passes no ``--seed``. The other
rows ran the nextpnr command of the ``ooc`` rule with ``--seed N`` on the
same netlist. nextpnr without ``--seed`` does not give the result of
``--seed 1``.

.. list-table:: Routed Fmax of perf_monitor alone at 100 MHz, MHz
   :header-rows: 1

   * - Seed
     - 87b2005 (RTL of 89c28e3)
     - 6e0454d
   * - default
     - 98.55
     - 117.04
   * - 1
     - 91.86
     - 114.06
   * - 2
     - 95.17
     - 113.39
   * - 3
     - 91.96
     - 114.35

The monitor cases passed on ``make sim-build SIM_JOBS=3`` at 6e0454d, run
with ``tb/run_cases.py --jobs 3``.

.. list-table:: Cases at 6e0454d
   :header-rows: 1

   * - Case
     - Checks passed
     - Failed
   * - ``perf_monitor``
     - 171
     - 0
   * - ``pm_rules_tick``
     - 46
     - 0
   * - ``pm_rules_rollover``
     - 57
     - 0
   * - ``los_timing``
     - 33
     - 0
   * - ``monitor_registers``
     - 107
     - 0
   * - ``recenter``
     - 35
     - 0
   * - ``alarms``
     - 147
     - 0
   * - ``radio_clock``
     - 123
     - 0

``make unit-fill-slope`` passed 13 checks of 13, and ``make lint`` passed
with no warning.

We also ran the old and new ``perf_monitor`` side by side in Verilator for
3,000,000 cycles on random inputs (``PM_TICK`` of 1,024 to 2,500, intervals
of one to three seconds, a reset in mid-run, host reads every few cycles),
comparing every output in every cycle. Verilator seeds 1 and 7 gave no
mismatch over 1,543 and 1,289 intervals and about 552,700 reads each. The
testbench was kept in the build folder and is not part of the repository.
It failed, as it must, on three faults planted in copies of the new RTL
(the same logic with one comment worded differently): ``slot_word``
advancing while the slot is held, ``take_word`` left unmasked in the
counter slots, and the one-hot decoded from ``slot`` instead of
``slot_next``. Two more planted faults passed and are equivalent. A reset
value of bit 1 for ``slot_word`` takes word 1 in the first cycle after
reset, when every tally is still zero, and dropping word 127 from the
AND-OR removes a word that is always zero.

Not run: the full design's place and route, the unit report, the coverage
run and the netlist smoke case. The README's known issue on this unit's
out-of-context figure is left for the next README update.
