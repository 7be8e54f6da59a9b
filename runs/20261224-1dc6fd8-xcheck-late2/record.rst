Late-clock run in two orders with a late link restart, 1dc6fd8
==============================================================

The four-state late-clock run now has a second clock order and a link
restart in mid-run. In the reverse order (``make xcheck-late ORDER=reverse``)
every radio starts 1 µs after ``board_rst_n`` rises, before any link is
enabled, and the board clocks follow as ``arx_clk`` (gate opened at 2 µs),
``clk_core_in`` at 5 µs and ``clk_host_in`` at 12 µs. In both orders link 6
is then disabled and enabled again over the host port with ``rx_clk[6]``
stopped, and the clock starts 5 µs after the enable. ``make -j2
xcheck-late-orders`` runs both orders. The RTL is that of 17c68ee (release
1.5), which this work leaves unchanged. After the runs, 8d4bd80 made an
``ORDER`` other than ``forward`` or ``reverse`` stop make, which changes no
run. All runs used at most two cores of a
shared host.

Neither order nor the restart showed an unknown probe, so no register was
given a reset. The restart of link 6 released 140 edges after its clock
started in the forward order and 139 in the reverse one, and its word 0 came
at ``E + 34`` with sequence number 0 in both.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
     - Simulated
     - Run time
   * - ``make xcheck-late`` (release 1.5)
     - 17c68ee
     - 1,884 passed, 0 failed
     - not recorded
     - not recorded
   * - ``make xcheck-late``
     - 1dc6fd8
     - 1,893 passed, 0 failed
     - 505.1 µs
     - 487 s
   * - ``make xcheck-late ORDER=reverse``
     - 1dc6fd8
     - 1,893 passed, 0 failed
     - 515.0 µs
     - 541 s
   * - ``make -j2 xcheck-late-orders``
     - 1dc6fd8
     - 1,893 passed, 0 failed in each order, make exit 0
     - 505.1 and 515.0 µs
     - 583 and 561 s

The first row is from ``runs/20261224-17c68ee-checks``. The two single
runs were made side by side, and the two-order target was run again
afterwards. The run times vary by about 20 % with the load of the shared
host. The nine new checks of each order are the
three of the restart, its two ``LINK_CTRL`` writes, the release of its three
release flops and its word 0. The two orders count the same, because each
runs the same sequence of writes and releases and only the expected status
of the first host access differs.

.. code-block:: text

   $ make xcheck-late ORDER=reverse
   run took 541 s
   simulated 515.0 us
   1893 passed, 0 failed

       4010.0 ns NOTE  aggregate receive clock gate open
       7010.0 ns NOTE  clk_core_in starts
      11932.5 ns NOTE  ctx released on edge 3 after its reset input, 16 edges under reset
      14010.0 ns NOTE  clk_host_in starts
      14060.0 ns NOTE  host released on edge 3 after its reset input, 3 edges under reset
      14061.0 ns NOTE  write to LINK_CTRL of link 0 in the first clk_host cycle
      24356.4 ns NOTE  rx0 released on edge 3 after its reset input, 2562 edges under reset
      95133.5 ns NOTE  arx released on edge 3 after its reset input, 141 edges under reset
     245200.2 ns NOTE  aggregate up 1, demappers aligned 11111111, line_tx running 11111111
     298900.2 ns NOTE  link 6 clock stopped, link disabled and enabled
     313400.2 ns NOTE  link 6 clock starts
     314554.2 ns NOTE  rx6 released on edge 3 after its reset input, 139 edges under reset
     314600.2 ns NOTE  link 6 released 139 edges after its clock started
     314833.9 ns NOTE  link 6 word 0 written at E + 34, 0b9039609743738b

In the reverse order the radios ran 2,562 to 7,182 edges under reset before
the configuration enabled their links, and the first host write, 1 ns after
``rst_host_n`` rose with the core long out of reset, was served with status
0 and took effect (read back as ``0x5000``). The forward run gave the same
power-up lines as at 87b2005.

Link restart
------------

The specification lists "link disabled" and "commanded" as separate causes
of the ``clk_rx[i]`` reset. We took the disable and enable of ``LINK_CTRL``
as the link restart, because it also restarts the demapper's buffer sweep and
the loop, where ``DOMAIN_RESET`` bit 14 resets only the domain. With the
clock stopped the clock monitor declares the radio dead after 75
``clk_core`` cycles, so the domain stays in reset through the enable, and
after the clock starts the monitor needs 32 toggles of ``rx_clk[6] / 8``
before ``rx_run`` lets the bridge release.

.. code-block:: text

     289112.7 ns NOTE  link 6 clock stopped, link disabled and enabled
     303612.7 ns NOTE  link 6 clock starts
     304771.5 ns NOTE  rx6 released on edge 3 after its reset input, 140 edges under reset
     304812.7 ns NOTE  link 6 released 140 edges after its clock started
     305051.1 ns NOTE  link 6 word 0 written at E + 34, b89193656b5f7bc3

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Fault in the copy
     - Result
     - Run time
   * - ``make xcheck-late-fault ORDER=reverse``
     - reset of the ``clock_recovery`` state register deleted
       (``drop_reset.py``)
     - 1,562 passed, 331 failed, so the target passes
     - 440 s
   * - ``make xcheck-late-restart-fault``
     - ``clock_monitor`` keeps ``run`` when the clock times out
     - 1,892 passed, 1 failed, so the target passes
     - 534 s
   * - ``make xcheck-late-restart-fault ORDER=reverse``
     - the same
     - 1,892 passed, 1 failed, so the target passes
     - 598 s
   * - the late testbench of 2f80363, by hand, on the elaborated copy of
       the forward restart fault run
     - the same
     - 1,884 passed, 0 failed, the fault missed
     - 551 s

In the reverse fault run the first unknown is at 11,999.2 ns, as soon as
``clk_ctx`` is checked (``ctx link[7].clock_recovery.tx_ctl_valid = x``), as
in the forward one at 87b2005. Of its 331 failures 105 are ``clk_ctx``
probes, 33 ``clk_core`` and 193 signals found by name. It shows that the
reverse order catches a reset removed from a register that needs it. No
fault was found that only the reverse order catches.

With the clock monitor fault the restarted radio is taken as alive on its
first toggle, and the only failure in either order is the restart check:

.. code-block:: text

     302712.7 ns FAIL  link 6 released 13 edges after its clock started, expected 128 or more
     312400.2 ns FAIL  link 6 released 11 edges after its clock started, expected 128 or more

The late run as it stood before this change passes on the same fault, so
the restart is the only step of the run that catches it.

The same fault let link 5 leave reset 10 edges after its 3 µs clock stop
(``rx5 released on edge 3 after its reset input, 10 edges under reset``),
which no check of that step looks at.

Not checked
-----------

* In the reverse order ``arx_clk`` cannot run before ``clk_core_in``,
  because the aggregate is looped back from ``atx_clk``. Its gate opens
  first, and ``clk_arx`` starts with the transmit gearing.
* Only link 6 is restarted late, only by ``LINK_CTRL``. A ``DOMAIN_RESET``
  of a stopped radio and a restart in the reverse order with other links
  stopped are not run.
* The link 5 clock stop is not checked for its edges under reset, so the
  clock monitor fault passes that step.
* The restart's loop and playout after link 6 comes back (re-centering and
  acquisition) are not checked beyond the probes.
* Clocks that start late after the mid-run board reset are not run.
