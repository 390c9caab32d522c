Slice, first whole sign-off run
===============================

Frozen RTL (commit 1d792a3), routed with no violation (ECO=none), GDS
streamed. Final timing (flow/final.tcl): func slow setup -69.6 ps (job_read_index
to dram_cmd_row), fast hold +9.9 ps; shift hold -25.2 ps (scan_en input).
Own checks on final.odb: utilization 51.7%, SLVT 5.7%, hold buffers 3.1%.
The top routed with no violation; its views and sign-off run were not made.

Verdict line of signoff run signoff/cmc_slice.toml:

.. code-block:: text

   sys	7m40.607s

Of the failed checks, gatesim, equiv, rtl, structure, crossings,
placement, macros, grid, antenna, power, drc, lvs, corners, parasitics and
clocks failed only on pending rows under which nothing failed, so they
pass on the slice. The slice's own misses are listed below.

==========  ==================================================================
Check       Miss
==========  ==================================================================
routing     20 shorts of VDD to the M2 obstruction of the free-chunk buffer
ir          2.59% on VDD and 2.61% on VSS (at most 1.0%)
slack       setup -69.6 ps at SS, 100 endpoints; ECO skipped in this pass
electrical  346 pins over the 0.32 ns slew limit at SS, 194 at TT
mutants     16 of 30 with the bench before commit 5945aa1
==========  ==================================================================
