Unit sizes at 8d0e53b
=====================

``make unit-report`` was run in a clean clone of 8d0e53b, the release RTL,
in the same way as at 89b08f0: each module synthesized alone with
``synth_ecp5 -nowidelut`` and packed out of context, with nextpnr's
``TRELLIS_COMB`` count as the LUT figure. ``units.txt`` holds the table.

Against 89b08f0 the client line interface lost 12 LUTs per link and the
clock recovery gained 39, the aggregate units grew by 183 LUTs and the host
side lost 8. The card totals 51,166 LUTs against the table's 51,200 and 98
block RAMs against 110. The estimates remain estimates, and nothing was
padded or cut to meet them.
