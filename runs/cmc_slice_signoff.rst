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
