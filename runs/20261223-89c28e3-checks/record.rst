Formal proof and fill-slope unit test at 89c28e3
================================================

``make formal`` and ``make unit-fill-slope`` ran in clean clones of
407079b and of 89c28e3, the release 1.3 RTL, with the same results. The
figures below are those of 89c28e3. Neither ``pattern_count`` nor the loop's
fill-slope threshold changed in this release, but ``clock_recovery`` lost
the resets of its data registers, so both were run again at the release
commit.

``make formal`` passed its 14 rows in 22 s: the proof with two and three
links, the cover, the two stimulus limits (requests two cycles apart,
report held four cycles) failing as they must, and the eight planted
faults each caught.

.. code-block:: text

   PASS  proof, two links: PASS, expected pass, 9 s
   PASS  proof, three links: PASS, expected pass, 26 s
   PASS  requests two cycles apart: FAIL at read_port_errors, ... expected fail
   PASS  planted, snapshot done a cycle early: FAIL at snapshot_latency, expected fail
   PASS formal

``make unit-fill-slope`` passed 13 checks of 13.
