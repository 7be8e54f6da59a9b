Checks at 358a3b0
=================

The RTL of 358a3b0 is that of 95bede3, which mends three faults seen at the
card's ports: the blocks promised in a frame during which a link's receive
domain is reset carried the restarted stream's first words, one of them
twice; a centering window made smaller while a link centred left it in
centering until its 16-bit record count wrapped; and the CRC command's range
check wrapped at 2^25. Every run below was made in a clean clone of 358a3b0
(testbench of 358a3b0 unless named) on a machine shared with the four-seed
run and each other.

Cases of the three faults
-------------------------

The cases ``rx_reset_frame``, ``center_shrink`` and ``image_crc_range``
were written from the specification and the interface document and run on
the RTL of 337b67b, before the mends, and of 95bede3 (in CI of a17f7d2).

.. list-table::
   :header-rows: 1

   * - Case
     - 337b67b
     - 95bede3
   * - ``rx_reset_frame``
     - 113 passed, 10 failed: old words and restarted words in promised
       slots of holds 5 to 8
     - 119 passed
   * - ``center_shrink``
     - 45 passed, 20 failed: still centering 132 µs after the write,
       ``D_ACTIVE`` 0
     - 75 passed
   * - ``image_crc_range``
     - 10 passed, 8 failed: the four ranges ending at 2^25 taken and busy
     - 18 passed

``cases_before.txt`` and ``cases_after.txt`` have the lines.

Other checks
------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make formal``
     - 14 passed (``formal.txt``)
   * - ``make unit-fill-slope``
     - 13 passed
   * - ``make unit-network-loop``, ``-planted``
     - 11 passed, 15 planted faults caught
   * - ``make unit-report``
     - test pattern bar PASS (131.8 LUT4s and 133.0 flip-flops per link
       against 165.2 and 136.1), loopback row FAIL (4,604 LUT4s and 16 block
       RAMs against 3,000 and 8), as at b640ccc (``unit_report.txt``)
   * - ``make ooc`` of the changed units
     - ``client_mapper`` ``clk_rx`` 198.10 and ``clk_core`` 142.11 MHz at
       160, ``clock_recovery`` ``clk_core`` 162.42 MHz and ``image_ctrl``
       ``clk_host`` 111.53 MHz at 100, RTL of 95bede3 (``ooc.txt``)
   * - ``make xcheck``
     - 1,827 passed
   * - ``make -j2 xcheck-late-orders``
     - 1,957 passed in each order
   * - ``make netlist-smoke LOOPBACK=0``
     - 237 passed, on the netlist the image is built from
   * - ``make sim-full``
     - eight of ten passed (``full_cases.txt``): the five phase cases,
       ``agg_loss_full`` (idle 0.5 µs after the cut, relock 139 to 363 µs),
       ``phase_relock_full`` (8,041 to 8,049 µs) and ``group_full`` (both
       groups 0.500 UI apart, 11,578 s). ``smoke_full`` and
       ``loop_card_full`` had not finished after 3.2 h
   * - ``make coverage`` (90df01d)
     - stopped after seven cases, at about 1,500 s a case beside the other
       runs, to give CI the machine
   * - ``make sim-ci SIM_JOBS=3`` at 72eb470 (RTL of 95bede3)
     - all 74 CI cases passed, 0 known failures, in 143.5 min
   * - ``.ci/run``, clean clone of a17f7d2, empty ``HOME``
     - every check passed but the planted faults, five of which timed out at
       3,600 s at a load of up to 80 on 15 cores (M003 caught). Their
       compiles ran on after the time-out, which 6a1b55c stops. 13 of 14
       checks passed, the 74 cases among them, in 4,709 s
   * - ``make mutants`` in the same clone at 6a1b55c
     - all six planted faults caught (M001 ``farend``, M002 ``agg_loss``,
       M003 ``pins-check``, M004 ``pattern_checker``, M005 ``lane_slip``,
       M006 ``start_due_early``)

Not done
--------

Coverage with the new cases, the two longest full-length cases, and the
smoke case on the loopback netlist.
